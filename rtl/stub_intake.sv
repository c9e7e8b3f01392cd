// Stub intake of one layer

module stub_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        released,

  input  logic        stub_valid,
  output logic        stub_ready,
  input  logic        stub_last,
  input  logic [47:0] stub_data,

  input  logic        update_read,
  input  logic [7:0]  update_address,
  input  logic        screen_read,
  input  logic [7:0]  screen_address,
  output logic [47:0] read_data,

  output logic        head_valid,
  output logic [7:0]  head_event,
  output logic [1:0]  head_region,
  output logic [7:0]  head_base,
  output logic [7:0]  head_count,
  input  logic        head_pop,
  input  logic [3:0]  release_region,

  output logic        stub_drop
);

  // pin registers
  logic        pin_valid;
  logic        pin_last;
  logic [47:0] pin_data;
  logic        ready_seen;

  always_ff @(posedge clk) begin
    pin_valid <= stub_valid;
    pin_last <= stub_last;
    pin_data <= stub_data;
  end

  // skid buffer
  logic [48:0] skid [2];
  logic [1:0]  skid_count;
  logic        skid_read;
  logic        skid_write;
  logic        beat_in;
  logic        beat_valid;
  logic        beat_last;
  logic [47:0] beat_data;
  logic        beat_pop;
  logic        skid_push;
  logic [1:0]  skid_count_next;

  assign beat_in = pin_valid && ready_seen;
  assign beat_valid = (skid_count != 2'd0) || beat_in;
  assign {beat_last, beat_data} = (skid_count != 2'd0) ? skid[skid_read] : {pin_last, pin_data};
  assign skid_push = beat_in && !(skid_count == 2'd0 && beat_pop);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, beat_pop && skid_count != 2'd0};

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_write] <= {pin_last, pin_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      stub_ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (beat_pop && skid_count != 2'd0) begin
        skid_read <= !skid_read;
      end
      // Drop the ready an edge before the internal reset, since a beat taken at that edge would be lost
      stub_ready <= released && ({1'b0, skid_count_next} + {2'b0, stub_ready}) <= 3'd1;
      ready_seen <= stub_ready;
    end
  end

  // event filling state
  logic       resync;
  logic       filling;
  logic [1:0] fill_region;
  logic [7:0] fill_base;
  logic [7:0] fill_count;
  logic [1:0] use_region;
  logic [7:0] use_base;
  logic [7:0] use_count;
  logic       have_region;
  logic       store;
  logic       write_stub;
  logic       write_free;

  // regions of the bank, allocated in turn
  logic [3:0] region_held;
  logic [7:0] region_size [4];
  logic [2:0] region_total;
  logic [1:0] region_next;
  logic [1:0] region_tail;
  logic [8:0] write_pointer;
  logic [8:0] free_pointer;
  logic       space;
  logic       reclaim;
  logic       allocate;

  // event list
  logic [25:0] list [2];
  logic [1:0]  list_count;
  logic        list_read;
  logic        list_write;
  logic        list_push;

  assign use_region = filling ? fill_region : region_next;
  assign use_base = filling ? fill_base : write_pointer[7:0];
  assign use_count = filling ? fill_count : 8'd0;
  assign have_region = filling || (region_total != 3'd4 && list_count != 2'd2);
  assign space = !(write_pointer[7:0] == free_pointer[7:0] && write_pointer[8] != free_pointer[8]);
  assign store = !beat_last && !use_count[7];
  assign write_free = !update_read && !screen_read && space;
  assign beat_pop = beat_valid && (resync || (have_region && (!store || write_free)));
  assign write_stub = beat_pop && !resync && store;
  assign allocate = beat_pop && !resync && !filling;
  assign reclaim = region_total != 3'd0 && !region_held[region_tail];

  // push at the delimiter
  assign list_push = beat_pop && !resync && beat_last;
  assign head_valid = list_count != 2'd0;
  assign {head_event, head_region, head_base, head_count} = list[list_read];

  always_ff @(posedge clk) begin
    if (list_push) begin
      list[list_write] <= {beat_data[7:0], use_region, use_base, use_count};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resync <= 1'b1;
      filling <= 1'b0;
      fill_count <= 8'd0;
      region_held <= 4'h0;
      region_total <= 3'd0;
      region_next <= 2'd0;
      region_tail <= 2'd0;
      write_pointer <= 9'd0;
      free_pointer <= 9'd0;
      list_count <= 2'd0;
      list_read <= 1'b0;
      list_write <= 1'b0;
      stub_drop <= 1'b0;
    end else begin
      stub_drop <= beat_pop && !resync && !beat_last && use_count[7];

      // drop beats up to the first delimiter
      if (beat_pop && resync && beat_last) begin
        resync <= 1'b0;
      end

      // fill the event's region
      if (beat_pop && !resync) begin
        filling <= !beat_last;
        fill_count <= beat_last ? 8'd0 : use_count + {7'd0, store};
      end
      if (write_stub) begin
        write_pointer <= write_pointer + 9'd1;
      end

      // allocate regions at the first beat, release them in any order and reclaim their space in turn
      region_held <= (region_held | (allocate ? 4'b0001 << region_next : 4'h0)) & ~release_region;
      if (allocate) begin
        region_next <= region_next + 2'd1;
      end
      if (reclaim) begin
        region_tail <= region_tail + 2'd1;
        free_pointer <= free_pointer + {1'b0, region_size[region_tail]};
      end
      region_total <= region_total + {2'd0, allocate} - {2'd0, reclaim};

      // head list
      if (list_push) begin
        list_write <= !list_write;
      end
      if (head_pop) begin
        list_read <= !list_read;
      end
      list_count <= list_count + {1'b0, list_push} - {1'b0, head_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      fill_region <= region_next;
      fill_base <= write_pointer[7:0];
    end
    if (list_push) begin
      region_size[use_region] <= use_count;
    end
  end

  region_released_once: assert property (@(posedge clk) disable iff (rst)
    (release_region & ~region_held) == 4'h0);
  bank_never_overfilled: assert property (@(posedge clk) disable iff (rst)
    write_pointer - free_pointer <= 9'd256);

  // stub bank
  logic        bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_read;

  assign bank_write = write_stub;
  assign bank_enable = update_read || screen_read || write_stub;
  assign bank_address = update_read ? update_address : (screen_read ? screen_address : write_pointer[7:0]);
  assign read_data = bank_read[47:0];

  sram_256x64 u_bank (
    .clk(clk),
    .ce_in(bank_enable),
    .we_in(bank_write),
    .addr_in(bank_address),
    .wd_in({16'd0, beat_data}),
    .rd_out(bank_read)
  );

endmodule
