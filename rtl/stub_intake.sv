// Stub intake of one layer

module stub_intake (
  input  logic        clk,
  input  logic        rst,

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
  output logic        head_half,
  output logic [7:0]  head_count,
  input  logic        head_pop,
  input  logic [1:0]  release_half,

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
      stub_ready <= ({1'b0, skid_count_next} + {2'b0, stub_ready}) <= 3'd1;
      ready_seen <= stub_ready;
    end
  end

  // event filling state
  logic       resync;
  logic       filling;
  logic       fill_half;
  logic [7:0] fill_count;
  logic [1:0] half_busy;
  logic       free_half;
  logic       use_half;
  logic [7:0] use_count;
  logic       have_half;
  logic       store;
  logic       write_stub;
  logic       write_free;

  assign free_half = half_busy[0];
  assign use_half = filling ? fill_half : free_half;
  assign use_count = filling ? fill_count : 8'd0;
  assign have_half = filling || half_busy != 2'b11;
  assign store = !beat_last && !use_count[7];
  assign write_free = !update_read && !screen_read;
  assign beat_pop = beat_valid && (resync || (have_half && (!store || write_free)));
  assign write_stub = beat_pop && !resync && store;

  // event list
  logic [16:0] list [2];
  logic [1:0]  list_count;
  logic        list_read;
  logic        list_write;
  logic        list_push;

  assign list_push = beat_pop && !resync && beat_last;
  assign head_valid = list_count != 2'd0;
  assign {head_event, head_half, head_count} = list[list_read];

  always_ff @(posedge clk) begin
    if (list_push) begin
      list[list_write] <= {beat_data[7:0], use_half, use_count};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resync <= 1'b1;
      filling <= 1'b0;
      fill_count <= 8'd0;
      half_busy <= 2'b00;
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

      // fill the event's half
      if (beat_pop && !resync) begin
        filling <= !beat_last;
        fill_count <= beat_last ? 8'd0 : use_count + {7'd0, store};
      end

      // allocate and release halves
      half_busy <= (half_busy | ((beat_pop && !resync && !filling) ? (2'b01 << free_half) : 2'b00)) & ~release_half;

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
    if (beat_pop && !resync && !filling) begin
      fill_half <= free_half;
    end
  end

  // stub bank
  logic        bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_read;

  assign bank_write = write_stub;
  assign bank_enable = update_read || screen_read || write_stub;
  assign bank_address = update_read ? update_address : (screen_read ? screen_address : {use_half, use_count[6:0]});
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
