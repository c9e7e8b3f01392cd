// Seed intake and seed queue

module seed_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         released,

  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic         seed_last,
  input  logic [111:0] seed_data,

  input  logic         screen_read,
  input  logic [7:0]   screen_address,
  input  logic [8:0]   oldest,
  output logic [111:0] read_data,

  output logic         head_valid,
  output logic [7:0]   head_event,
  output logic [7:0]   head_count,
  output logic [8:0]   head_start,
  input  logic         head_pop,

  output logic         seed_drop
);

  // pin registers
  logic         pin_valid;
  logic         pin_last;
  logic [111:0] pin_data;
  logic         ready_seen;

  always_ff @(posedge clk) begin
    pin_valid <= seed_valid;
    pin_last <= seed_last;
    pin_data <= seed_data;
  end

  // skid buffer
  logic [112:0] skid [2];
  logic [1:0]   skid_count;
  logic         skid_read;
  logic         skid_write;
  logic         beat_in;
  logic         beat_valid;
  logic         beat_last;
  logic [111:0] beat_data;
  logic         beat_pop;
  logic         skid_push;
  logic [1:0]   skid_count_next;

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
      seed_ready <= 1'b0;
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
      seed_ready <= released && ({1'b0, skid_count_next} + {2'b0, seed_ready}) <= 3'd1;
      ready_seen <= seed_ready;
    end
  end

  // ring and event list state
  logic        resync;
  logic [7:0]  fill_count;
  logic [8:0]  write_pointer;
  logic [8:0]  head_pointer;
  logic [15:0] list [4];
  logic [2:0]  list_count;
  logic [1:0]  list_read;
  logic [1:0]  list_write;
  logic        ring_full;
  logic        store;
  logic        write_seed;
  logic        list_push;

  assign ring_full = write_pointer[7:0] == oldest[7:0] && write_pointer[8] != oldest[8];
  assign store = !beat_last && !fill_count[7];
  assign beat_pop = beat_valid && (resync || (beat_last ? !list_count[2] : (!store || (!ring_full && !screen_read))));
  assign write_seed = beat_pop && !resync && store;
  assign list_push = beat_pop && !resync && beat_last;

  assign head_valid = list_count != 3'd0;
  assign {head_event, head_count} = list[list_read];
  assign head_start = head_pointer;

  always_ff @(posedge clk) begin
    if (list_push) begin
      list[list_write] <= {beat_data[7:0], fill_count};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resync <= 1'b1;
      fill_count <= 8'd0;
      write_pointer <= 9'd0;
      head_pointer <= 9'd0;
      list_count <= 3'd0;
      list_read <= 2'd0;
      list_write <= 2'd0;
      seed_drop <= 1'b0;
    end else begin
      seed_drop <= beat_pop && !resync && !beat_last && fill_count[7];

      // drop beats up to the first delimiter
      if (beat_pop && resync && beat_last) begin
        resync <= 1'b0;
      end

      // count the event's seeds
      if (beat_pop && !resync) begin
        fill_count <= beat_last ? 8'd0 : fill_count + {7'd0, store};
      end
      if (write_seed) begin
        write_pointer <= write_pointer + 9'd1;
      end

      // event list
      if (list_push) begin
        list_write <= list_write + 2'd1;
      end
      if (head_pop) begin
        list_read <= list_read + 2'd1;
        head_pointer <= head_pointer + {1'b0, head_count};
      end
      list_count <= list_count + {2'd0, list_push} - {2'd0, head_pop};
    end
  end

  // seed queue, where screen reads win
  logic         queue_enable;
  logic [7:0]   queue_address;
  logic [127:0] queue_read;

  assign queue_enable = screen_read || write_seed;
  assign queue_address = screen_read ? screen_address : write_pointer[7:0];
  assign read_data = queue_read[111:0];

  sram_256x128 u_queue (
    .clk(clk),
    .ce_in(queue_enable),
    .we_in(write_seed),
    .addr_in(queue_address),
    .wd_in({16'd0, beat_data}),
    .rd_out(queue_read)
  );

endmodule
