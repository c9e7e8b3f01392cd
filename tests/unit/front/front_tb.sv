// Stream front end unit testbench

`timescale 1ps / 1ps

module front_tb;

  localparam int CORE_HALF = 520;
  localparam int FABRIC_HALF = 2000;
  localparam int MAX_BEATS = 1024;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic rst;
  logic released;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(FABRIC_HALF) fabric_clk = !fabric_clk;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .released(released),
    .rst(rst)
  );

  // stream ports
  logic         seed_valid = 1'b0;
  logic         seed_ready;
  logic         seed_last = 1'b0;
  logic [111:0] seed_data = '0;
  logic [3:0]   stub_valid = '0;
  logic [3:0]   stub_ready;
  logic [3:0]   stub_last = '0;
  logic [47:0]  stub_data [4];

  // bus ports
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // back-end boundary
  logic         seed_out_valid;
  logic         seed_out_ready = 1'b0;
  logic         seed_out_delimiter;
  logic [7:0]   seed_out_event;
  logic [71:0]  seed_out_state;
  logic [43:0]  seed_out_path;
  logic [2:0]   seed_out_candidates;
  logic         seed_out_slot;
  logic         seed_done = 1'b0;
  logic         seed_done_slot = 1'b0;
  logic [7:0]   layer_pending = '0;
  logic         update_read_valid = 1'b0;
  logic [1:0]   update_read_layer = '0;
  logic [7:0]   update_read_address = '0;
  logic [47:0]  update_read_data;
  logic [15:0]  cut_slot0;
  logic [15:0]  cut_slot1;

  initial begin
    for (int l = 0; l < 4; l++) begin
      stub_data[l] = '0;
    end
  end

  stream_front dut (
    .core_clk(core_clk),
    .rst(rst),
    .released(released),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .scan_enable(1'b0),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_last(seed_last),
    .seed_data(seed_data),
    .stub0_valid(stub_valid[0]),
    .stub0_ready(stub_ready[0]),
    .stub0_last(stub_last[0]),
    .stub0_data(stub_data[0]),
    .stub1_valid(stub_valid[1]),
    .stub1_ready(stub_ready[1]),
    .stub1_last(stub_last[1]),
    .stub1_data(stub_data[1]),
    .stub2_valid(stub_valid[2]),
    .stub2_ready(stub_ready[2]),
    .stub2_last(stub_last[2]),
    .stub2_data(stub_data[2]),
    .stub3_valid(stub_valid[3]),
    .stub3_ready(stub_ready[3]),
    .stub3_last(stub_last[3]),
    .stub3_data(stub_data[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .seed_out_valid(seed_out_valid),
    .seed_out_ready(seed_out_ready),
    .seed_out_delimiter(seed_out_delimiter),
    .seed_out_event(seed_out_event),
    .seed_out_state(seed_out_state),
    .seed_out_path(seed_out_path),
    .seed_out_candidates(seed_out_candidates),
    .seed_out_slot(seed_out_slot),
    .seed_done(seed_done),
    .seed_done_slot(seed_done_slot),
    .layer_pending(layer_pending),
    .update_read_valid(update_read_valid),
    .update_read_layer(update_read_layer),
    .update_read_address(update_read_address),
    .update_read_data(update_read_data),
    .cut_slot0(cut_slot0),
    .cut_slot1(cut_slot1)
  );

  // vectors
  logic [112:0] seed_beats [MAX_BEATS];
  logic [48:0]  stub_beats [4][MAX_BEATS];
  logic [135:0] expect_a [MAX_BEATS];
  logic [135:0] expect_b [MAX_BEATS];
  logic [31:0]  meta [16];
  logic [31:0]  screen_cycles [64];
  int           beat_count [5];
  int           record_count;
  int           event_count;
  int           first_stub [4][256];
  string        vectors;
  string        test;
  int           errors = 0;
  longint       cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  logic [48:0] stub_load [MAX_BEATS];

  task automatic load_vectors();
    string stub_files [4];
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/front/vectors";
    end
    $readmemh({vectors, "/seeds.hex"}, seed_beats);
    for (int l = 0; l < 4; l++) begin
      stub_files[l] = $sformatf("%s/stub%0d.hex", vectors, l);
      $readmemh(stub_files[l], stub_load);
      for (int b = 0; b < MAX_BEATS; b++) begin
        stub_beats[l][b] = stub_load[b];
      end
    end
    $readmemh({vectors, "/expect_a.hex"}, expect_a);
    $readmemh({vectors, "/expect_b.hex"}, expect_b);
    $readmemh({vectors, "/meta.hex"}, meta);
    $readmemh({vectors, "/screen.hex"}, screen_cycles);
    for (int s = 0; s < 5; s++) begin
      beat_count[s] = int'(meta[s]);
    end
    record_count = int'(meta[5]);
    event_count = int'(meta[8]);
    if (beat_count[0] == 0 || record_count == 0) begin
      $fatal(1, "no vectors in %s", vectors);
    end

    // index of the first stub of every event in every layer
    for (int l = 0; l < 4; l++) begin
      int start;
      start = 0;
      for (int b = 0; b < beat_count[l + 1]; b++) begin
        if (stub_beats[l][b][48]) begin
          first_stub[l][stub_beats[l][b][7:0]] = start;
          start = b + 1;
        end
      end
    end
    $display("loaded %0d seed beats, %0d records, %0d events", beat_count[0], record_count, event_count);
  endtask

  // stream drivers, stream 0 is the seeds and streams 1 to 4 the layers
  int  position [5];
  int  limit [5];
  int  valid_percent = 70;
  logic [4:0] driving = '0;

  initial begin
    for (int s = 0; s < 5; s++) begin
      position[s] = 0;
      limit[s] = 0;
    end
  end

  always @(posedge core_clk) begin
    logic [4:0] moved;
    moved = {stub_valid & stub_ready, seed_valid && seed_ready};
    for (int s = 0; s < 5; s++) begin
      logic hold;
      if (moved[s]) begin
        position[s] = position[s] + 1;
      end
      hold = (s == 0 ? seed_valid : stub_valid[s - 1]) && !moved[s];
      if (!hold) begin
        logic offer;
        offer = position[s] < limit[s] && int'($urandom_range(99)) < valid_percent;
        if (s == 0) begin
          seed_valid <= offer;
          {seed_last, seed_data} <= offer ? seed_beats[position[s]] : 113'(0);
        end else begin
          stub_valid[s - 1] <= offer;
          {stub_last[s - 1], stub_data[s - 1]} <= offer ? stub_beats[s - 1][position[s]] : 49'(0);
        end
      end
    end
  end

  // back-end model: takes seeds, reads their kept stubs, reports them done
  logic [135:0] got [2048];
  longint       got_cycle [2048];
  int           got_count = 0;
  int           ready_percent = 60;
  int           noise_percent = 20;
  int           read_percent = 50;
  int           reads_checked = 0;
  logic [7:0]   check_event [$];
  logic         check_slot [$];
  logic [43:0]  check_path [$];
  logic [31:0]  check_base [$];
  logic         done_queue [$];
  int           check_layer;
  int           check_stage;
  logic         read_now = 1'b0;
  logic         read_then = 1'b0;
  logic [47:0]  read_expect_now;
  logic [47:0]  read_expect_then;
  logic         back_end_reset = 1'b0;
  logic         skip_reads = 1'b0;
  logic         stall_driver = 1'b0;
  logic [7:0]   pending_before = '0;

  // Mark the layers that queued seeds may still read, for the release of the stub regions
  // The head seed is read from check_layer on, and every later seed from layer 0.
  function automatic logic [7:0] queue_pending();
    logic [7:0] value;
    value = '0;
    for (int i = 0; i < check_slot.size(); i++) begin
      for (int l = 0; l < 4; l++) begin
        if (i > 0 || l >= check_layer) begin
          value[4*int'(check_slot[i]) + l] = 1'b1;
        end
      end
    end
    return value;
  endfunction

  function automatic logic [135:0] pack_output();
    logic [135:0] value;
    value = '0;
    value[135] = seed_out_delimiter;
    value[134:127] = seed_out_event;
    value[126:124] = seed_out_candidates;
    for (int l = 0; l < 4; l++) begin
      value[107 + 3*l +: 3] = seed_out_path[11*l + 8 +: 3];
      value[79 + 7*l +: 7] = 7'(seed_out_path[11*l +: 8] - dut.slot_bases[32*seed_out_slot + 8*l +: 8]);
    end
    value[71:0] = seed_out_state;
    return value;
  endfunction

  always @(posedge core_clk) begin
    logic [43:0] path;
    logic        issued;

    // compare the read issued two edges ago
    if (read_then && !back_end_reset) begin
      reads_checked++;
      if (update_read_data !== read_expect_then) begin
        fail($sformatf("update read gave %h, expected %h", update_read_data, read_expect_then));
      end
    end
    read_then <= read_now;
    read_expect_then <= read_expect_now;

    if (back_end_reset) begin
      check_event.delete();
      check_slot.delete();
      check_path.delete();
      check_base.delete();
      done_queue.delete();
      check_layer = 0;
      check_stage = 0;
      seed_out_ready <= 1'b0;
      update_read_valid <= 1'b0;
      seed_done <= 1'b0;
      read_now <= 1'b0;
    end else begin
      // take a screened seed
      if (seed_out_valid && seed_out_ready) begin
        got[got_count] = pack_output();
        got_cycle[got_count] = cycle;
        got_count++;
        if (!seed_out_delimiter) begin
          check_event.push_back(seed_out_event);
          check_slot.push_back(seed_out_slot);
          check_path.push_back(seed_out_path);
          check_base.push_back(dut.slot_bases[32*seed_out_slot +: 32]);
        end
      end
      seed_out_ready <= int'($urandom_range(99)) < ready_percent;

      // read the kept stubs of the oldest seed, first then second
      issued = 1'b0;
      if (skip_reads && check_event.size() != 0) begin
        done_queue.push_back(check_slot[0]);
        void'(check_event.pop_front());
        void'(check_slot.pop_front());
        void'(check_path.pop_front());
        void'(check_base.pop_front());
      end else if (check_event.size() != 0 && int'($urandom_range(99)) < read_percent) begin
        path = check_path[0];
        while (check_layer < 4 && (path[11*check_layer + 8 +: 3] == 3'd7
               || (check_stage == 1 && path[11*check_layer + 8 +: 3] == 3'd0))) begin
          check_layer++;
          check_stage = 0;
        end
        if (check_layer < 4) begin
          logic [7:0] address;
          int         index;
          address = path[11*check_layer +: 8] + (check_stage == 1 ? 8'(path[11*check_layer + 8 +: 3]) : 8'd0);
          index = first_stub[check_layer][check_event[0]] + int'(8'(address - check_base[0][8*check_layer +: 8]));
          update_read_valid <= 1'b1;
          update_read_layer <= 2'(check_layer);
          update_read_address <= address;
          read_now <= 1'b1;
          read_expect_now <= stub_beats[check_layer][index][47:0];
          issued = 1'b1;
          if (check_stage == 0) begin
            check_stage = 1;
          end else begin
            check_layer++;
            check_stage = 0;
          end
        end else begin
          done_queue.push_back(check_slot[0]);
          void'(check_event.pop_front());
          void'(check_slot.pop_front());
          void'(check_path.pop_front());
          void'(check_base.pop_front());
          check_layer = 0;
          check_stage = 0;
        end
      end
      if (!issued && !stall_driver) begin
        read_now <= 1'b0;
        update_read_valid <= int'($urandom_range(99)) < noise_percent;
        update_read_layer <= 2'($urandom_range(3));
        update_read_address <= 8'($urandom_range(255));
      end

      // report one seed done a cycle
      if (done_queue.size() != 0 && $urandom_range(3) != 0) begin
        seed_done <= 1'b1;
        seed_done_slot <= done_queue.pop_front();
      end else begin
        seed_done <= 1'b0;
      end
    end

    // hold a layer pending for a cycle after the seed's last read of it
    begin
      logic [7:0] pending_now;
      pending_now = back_end_reset ? 8'h00 : queue_pending();
      layer_pending <= pending_now | pending_before;
      pending_before = pending_now;
    end
  end

  // update reads on a lane's bank in the cycle in which it issues its last entry while the next list waits
  // The reads are driven from the falling edge, because they must meet the cycle that the lane's own registers show.
  int   stalls_at_last [4];
  int   stalls_when_full [4];
  logic [3:0] lane_last_waiting;
  logic [3:0] lane_queue_full;
  logic [3:0] stalled_before = '0;

  assign lane_last_waiting[0] = dut.u_stub_screen.g_lane[0].current_valid && dut.u_stub_screen.g_lane[0].current_last
                                && dut.u_stub_screen.g_lane[0].queue_valid != 2'd0;
  assign lane_last_waiting[1] = dut.u_stub_screen.g_lane[1].current_valid && dut.u_stub_screen.g_lane[1].current_last
                                && dut.u_stub_screen.g_lane[1].queue_valid != 2'd0;
  assign lane_last_waiting[2] = dut.u_stub_screen.g_lane[2].current_valid && dut.u_stub_screen.g_lane[2].current_last
                                && dut.u_stub_screen.g_lane[2].queue_valid != 2'd0;
  assign lane_last_waiting[3] = dut.u_stub_screen.g_lane[3].current_valid && dut.u_stub_screen.g_lane[3].current_last
                                && dut.u_stub_screen.g_lane[3].queue_valid != 2'd0;
  assign lane_queue_full[0] = dut.u_stub_screen.g_lane[0].queue_valid == 2'd3;
  assign lane_queue_full[1] = dut.u_stub_screen.g_lane[1].queue_valid == 2'd3;
  assign lane_queue_full[2] = dut.u_stub_screen.g_lane[2].queue_valid == 2'd3;
  assign lane_queue_full[3] = dut.u_stub_screen.g_lane[3].queue_valid == 2'd3;

  initial begin
    for (int l = 0; l < 4; l++) begin
      stalls_at_last[l] = 0;
      stalls_when_full[l] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (stall_driver) begin
      int start;
      int chosen;
      start = int'($urandom_range(3));
      chosen = -1;
      for (int k = 0; k < 4; k++) begin
        int l;
        l = (start + k) % 4;
        if (chosen < 0 && lane_last_waiting[l] && !stalled_before[l] && $urandom_range(9) < 7) begin
          chosen = l;
        end
      end
      stalled_before = '0;
      update_read_valid <= chosen >= 0;
      update_read_layer <= 2'(chosen);
      update_read_address <= 8'($urandom_range(255));
      if (chosen >= 0) begin
        stalled_before[chosen] = 1'b1;
        stalls_at_last[chosen]++;
        if (lane_queue_full[chosen]) begin
          stalls_when_full[chosen]++;
        end
      end
    end
  end

  // count the list entries that each lane reads from its bank
  int issued_entries [4];

  initial begin
    for (int l = 0; l < 4; l++) begin
      issued_entries[l] = 0;
    end
  end

  always @(posedge core_clk) begin
    issued_entries[0] += int'(dut.u_stub_screen.g_lane[0].issue);
    issued_entries[1] += int'(dut.u_stub_screen.g_lane[1].issue);
    issued_entries[2] += int'(dut.u_stub_screen.g_lane[2].issue);
    issued_entries[3] += int'(dut.u_stub_screen.g_lane[3].issue);
  end

  // every trimmed list entry of every stored seed is read exactly once
  task automatic check_issued();
    for (int l = 0; l < 4; l++) begin
      if (issued_entries[l] != int'(meta[9 + l])) begin
        fail($sformatf("lane %0d read %0d list entries, the lists hold %0d", l, issued_entries[l], meta[9 + l]));
      end
    end
    $display("lanes read %0d %0d %0d %0d list entries", issued_entries[0], issued_entries[1], issued_entries[2],
             issued_entries[3]);
  endtask

  // bus master on the fabric clock
  // Call just after a clock edge. Inputs change 1 ps after an edge, and the bus is sampled at the edge.
  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output int waits);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    waits = 0;
    do begin
      @(posedge fabric_clk);
    end while (!ahb_hreadyout);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    do begin
      @(posedge fabric_clk);
      if (!ahb_hreadyout) begin
        waits++;
      end
      if (ahb_hresp !== 1'b0) begin
        fail("hresp is not OKAY");
      end
    end while (!ahb_hreadyout);
    read_data = ahb_hrdata;
    #1;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int          waits;
    bus_transfer(1'b1, address, data, 3'd2, ignored, waits);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    bus_transfer(1'b0, address, 32'h0, 3'd2, data, waits);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bus_read(address, data);
    if (data !== value) begin
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, value));
    end
  endtask

  // resets
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #1;
    back_end_reset = 1'b1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic release_back_end();
    @(posedge core_clk);
    #1;
    back_end_reset = 1'b0;
  endtask

  // check that ready is low through the reset and rises at edge 4 after the port
  // Ready is a register cleared by the internal reset, so it falls one edge after the reset takes hold.
  task automatic check_ready_rise();
    int edges;
    do begin
      @(posedge core_clk);
      #2;
    end while (core_rst_n);
    edges = 0;
    while (!core_rst_n) begin
      if (edges >= 4 && (seed_ready || stub_ready != 4'd0)) begin
        fail("ready high in reset");
      end
      @(posedge core_clk);
      #2;
      edges++;
    end

    // the port rose at the edge just passed, so the next one is edge 1
    edges = 0;
    while (!seed_ready && edges < 10) begin
      if (seed_ready || stub_ready != 4'd0) begin
        fail("ready high in reset");
      end
      @(posedge core_clk);
      #2;
      edges++;
    end
    if (edges != 4 || stub_ready != 4'hf) begin
      fail($sformatf("ready rose after edge %0d, expected edge 4", edges));
    end
  endtask

  // wait until the front end has handed over a given number of records
  task automatic wait_records(input int count, input int timeout);
    int waited;
    waited = 0;
    while (got_count < count && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (got_count < count) begin
      fail($sformatf("only %0d of %0d records after %0d cycles", got_count, count, timeout));
    end
  endtask

  // beat index of the delimiter of an event in a stream
  function automatic int delimiter_beat(input int stream, input int number);
    for (int b = 0; b < beat_count[stream]; b++) begin
      logic last;
      logic [7:0] value;
      last = stream == 0 ? seed_beats[b][112] : stub_beats[stream - 1][b][48];
      value = stream == 0 ? seed_beats[b][7:0] : stub_beats[stream - 1][b][7:0];
      if (last && value == 8'(number)) begin
        return b;
      end
    end
    return -1;
  endfunction

  // index of an event's first record
  function automatic int first_record(input int number);
    for (int r = 0; r < record_count; r++) begin
      if (expect_a[r][134:127] == 8'(number)) begin
        return r;
      end
    end
    return -1;
  endfunction

  // compare records handed over with the expected ones from a starting record
  task automatic compare_records(input int got_from, input int got_to, input int expect_from,
                                 input int switch_event, output int drops);
    drops = 0;
    for (int g = got_from; g < got_to; g++) begin
      logic [135:0] want;
      logic [135:0] mask;
      int r;
      r = expect_from + g - got_from;
      want = int'(expect_a[r][134:127]) >= switch_event ? expect_b[r] : expect_a[r];
      drops += int'(want[123:119]);
      mask = {1'b1, 8'hff, 3'h7, 5'h0, 12'hfff, 28'hfffffff, 7'h0, 72'hffffffffffffffffff};
      for (int l = 0; l < 4; l++) begin
        if (want[107 + 3*l +: 3] == 3'd7) begin
          mask[79 + 7*l +: 7] = 7'h0;
        end
      end
      if (want[135]) begin
        mask = {1'b1, 8'hff, 127'h0};
      end
      if ((got[g] & mask) !== (want & mask)) begin
        fail($sformatf("record %0d is %h, expected %h", g, got[g] & mask, want & mask));
      end
    end
  endtask

  // tests
  task automatic test_stream();
    logic [31:0] data;
    int          pause_event;
    int          pause_record;
    int          drops;
    logic [7:0]  applied_event;

    $display("stream: events 1 to 14 under the reset configuration");
    pause_event = 14;
    for (int s = 0; s < 5; s++) begin
      limit[s] = delimiter_beat(s, pause_event) + 1;
    end
    pause_record = first_record(pause_event + 1);
    wait_records(pause_record, 20000);
    wait_core(200);

    $display("stream: new windows, then events 15 to %0d", event_count);
    bus_write(12'h010, {16'(700), 16'(300)});
    bus_write(12'h014, {16'(750), 16'(340)});
    bus_write(12'h018, {16'(800), 16'(380)});
    bus_write(12'h01c, {16'(850), 16'(420)});
    wait_core(100);
    for (int s = 0; s < 5; s++) begin
      limit[s] = beat_count[s];
    end
    wait_records(record_count, 60000);
    wait_core(300);

    $display("stream: comparing %0d records", got_count);
    compare_records(0, got_count, 0, pause_event + 1, drops);
    expect_register(12'h024, 32'd4);
    bus_read(12'h028, data);
    applied_event = data[15:8];
    if (data[16] !== 1'b1 || data[7:0] !== 8'd4 || applied_event !== 8'(pause_event + 1)) begin
      fail($sformatf("APPLIED reads %08h", data));
    end
    expect_register(12'h02c, {8'(drops > 255 ? 255 : drops), 8'(meta[7]), 8'(meta[6]), 8'd0});
    $display("stream: %0d update reads checked, %0d window drops", reads_checked, drops);
    if (reads_checked < 100) begin
      fail("too few update reads checked");
    end
    check_issued();
  endtask

  task automatic test_screen();
    int first;
    int last;
    int ideal;
    int taken;
    ready_percent = 100;
    noise_percent = 0;
    read_percent = 100;
    valid_percent = 100;
    for (int s = 0; s < 5; s++) begin
      limit[s] = beat_count[s];
    end

    // hold the update reads back while the oversized event is screened
    first = first_record(9);
    last = first_record(10) - 1;
    wait_records(first + 1, 20000);
    read_percent = 0;
    wait_records(last + 1, 20000);
    read_percent = 100;
    wait_records(record_count, 60000);

    // screen time of the oversized event, from its first seed to its delimiter
    ideal = int'(screen_cycles[8]) - 1;
    taken = int'(got_cycle[last] - got_cycle[first]);
    $display("screen: event 9 took %0d cycles from its first seed to its delimiter, the ring rule gives %0d", taken, ideal);
    if (taken > ideal + 8) begin
      fail("screen slower than the ring rule");
    end
    begin
      int drops;
      compare_records(0, got_count, 0, 1000, drops);
    end
    check_issued();
  endtask

  task automatic test_refill();
    int drops;
    int first;
    int kept;
    $display("refill: the ring events without resets, event 12 with 30 one-entry lists in layer 0");
    for (int s = 0; s < 5; s++) begin
      limit[s] = beat_count[s];
    end
    wait_records(record_count, 60000);
    wait_core(300);
    compare_records(0, got_count, 0, 1000, drops);

    // count the seeds of event 12 that kept their stub, 24 of them land in entries used before
    first = first_record(12);
    kept = 0;
    for (int r = first; r < first + 30 && r < got_count; r++) begin
      if (got[r][107 +: 3] == 3'd0) begin
        kept++;
      end
    end
    $display("refill: %0d of 30 seeds of event 12 kept their stub in layer 0", kept);
    if (kept != 30) begin
      fail("a seed of event 12 lost its stub");
    end
    check_issued();
  endtask

  task automatic test_stall();
    int drops;
    $display("stall: update reads on a lane's bank as it issues its last entry while the next list waits");
    skip_reads = 1'b1;
    stall_driver = 1'b1;
    for (int s = 0; s < 5; s++) begin
      limit[s] = beat_count[s];
    end
    wait_records(record_count, 60000);
    wait_core(300);
    compare_records(0, got_count, 0, 1000, drops);
    $display("stall: reads at a last entry %0d %0d %0d %0d, with the queue full %0d %0d %0d %0d", stalls_at_last[0],
             stalls_at_last[1], stalls_at_last[2], stalls_at_last[3], stalls_when_full[0], stalls_when_full[1],
             stalls_when_full[2], stalls_when_full[3]);
    for (int l = 0; l < 4; l++) begin
      if (stalls_at_last[l] < 20 || stalls_when_full[l] < 2) begin
        fail($sformatf("lane %0d saw too few update reads at a last entry", l));
      end
    end
    check_issued();
  endtask

  // ring states in which the ring reset test takes the core reset
  function automatic logic ring_state(input int state);
    int lag;
    lag = (int'(dut.u_stub_screen.g_lane[3].scan_pointer[5]) * 24 + int'(dut.u_stub_screen.g_lane[3].scan_pointer[4:0])
           - int'(dut.u_stub_screen.g_lane[0].scan_pointer[5]) * 24 - int'(dut.u_stub_screen.g_lane[0].scan_pointer[4:0])
           + 48) % 48;
    case (state)
      0: return !dut.u_stub_screen.space;
      1: return lag >= 16;
      2: return seed_out_valid && !seed_out_delimiter;
      3: return (dut.u_stub_screen.entry_filled & dut.u_stub_screen.entry_delimiter) != '0;
      default: return dut.u_stub_screen.fetch_active && dut.u_stub_screen.fetch_slot && !dut.u_stub_screen.space;
    endcase
  endfunction

  task automatic test_ring_reset();
    string names [5];
    int    first_event [5];
    int    last_event [5];
    int    phase_start;
    int    waited;
    int    drops;
    names = '{"ring full", "lane 3 16 or more entries ahead of lane 0", "seed in the hand-over register",
              "delimiter in the ring", "fetch stalled on slot 1"};
    first_event = '{1, 3, 5, 7, 9};
    last_event = '{1, 3, 5, 7, 10};

    // each state ends in a core reset, and the reset cuts the event after it
    for (int p = 0; p < 5; p++) begin
      $display("ring reset: %s, events %0d to %0d", names[p], first_event[p], last_event[p]);
      ready_percent = p == 1 ? 60 : 0;
      phase_start = got_count;
      for (int s = 0; s < 5; s++) begin
        limit[s] = delimiter_beat(s, last_event[p]) + 1;
      end
      waited = 0;
      while (!ring_state(p) && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!ring_state(p)) begin
        fail({"ring state not reached: ", names[p]});
      end
      compare_records(phase_start, got_count, first_record(first_event[p]), 1000, drops);
      $display("ring reset: state reached after %0d cycles with %0d records taken, core reset", waited,
               got_count - phase_start);
      core_reset(3);
      wait_core(3);
      release_back_end();
      ready_percent = 60;
    end

    // events 12 to 15 come whole after the last reset
    $display("ring reset: events 12 to 15");
    phase_start = got_count;
    for (int s = 0; s < 5; s++) begin
      limit[s] = beat_count[s];
    end
    wait_records(phase_start + record_count - first_record(12), 60000);
    wait_core(300);
    compare_records(phase_start, got_count, first_record(12), 1000, drops);
    $display("ring reset: %0d records after the last reset", got_count - phase_start);
  endtask

  task automatic test_reset();
    int earlier;
    int first_after;
    int waited;
    int drops;
    logic [31:0] data;

    $display("reset: events 1 to 4, then part of event 5");
    for (int s = 0; s < 5; s++) begin
      limit[s] = delimiter_beat(s, 4) + 1;
    end
    wait_records(first_record(5), 20000);
    compare_records(0, got_count, 0, 1000, drops);

    // layer 0 passes the delimiter of event 5, the others stop inside it
    limit[0] = delimiter_beat(0, 4) + 3;
    limit[1] = delimiter_beat(1, 5) + 1;
    for (int l = 2; l <= 4; l++) begin
      limit[l] = delimiter_beat(l, 4) + 2;
    end
    wait_core(300);
    for (int s = 0; s < 5; s++) begin
      if (position[s] != limit[s]) begin
        fail($sformatf("stream %0d stopped at %0d, not %0d", s, position[s], limit[s]));
      end
    end

    $display("reset: core reset with layer 0 ahead");
    earlier = got_count;
    fork
      core_reset(5);
      check_ready_rise();
    join
    wait_core(1);
    release_back_end();
    waited = 0;
    while (!dut.u_config_sync.config_valid) begin
      @(posedge core_clk);
      waited++;
    end
    $display("reset: configuration back %0d cycles after the reset", waited);
    if (waited > 52) begin
      fail("configuration not taken within 52 cycles of the reset");
    end

    // event 5 is cut everywhere, event 6 is dropped by layer 0 and then by the mismatch
    for (int s = 0; s < 5; s++) begin
      limit[s] = beat_count[s];
    end
    first_after = first_record(7);
    wait_records(earlier + record_count - first_after, 60000);
    wait_core(300);
    compare_records(earlier, got_count, first_after, 1000, drops);
    bus_read(12'h02c, data);
    if (data[7:0] !== 8'd1) begin
      fail($sformatf("mismatch count %0d, expected 1", data[7:0]));
    end
    $display("reset: %0d records after the reset, COUNTS %08h, %0d update reads checked", got_count - earlier, data,
             reads_checked);
  endtask

  task automatic test_fabric();
    logic [31:0] data;
    logic [31:0] value;
    int          waits;
    int          waited;

    $display("fabric: reset values and identity");
    expect_register(12'h000, 32'h4B465301);
    for (int l = 0; l < 4; l++) begin
      expect_register(12'h010 + 12'(4 * l), 32'h04000200);
    end
    expect_register(12'h020, 32'h00000400);
    expect_register(12'h024, 32'h0);
    expect_register(12'h030, 32'h0);
    expect_register(12'h3fc, 32'h0);

    $display("fabric: writes, a halfword write and unmapped writes");
    bus_write(12'h010, 32'h01230456);
    bus_write(12'h01c, 32'h07890abc);
    bus_write(12'h020, 32'h00000123);
    bus_transfer(1'b1, 12'h014, 32'hdeadbeef, 3'd1, data, waits);
    bus_write(12'h000, 32'h11111111);
    bus_write(12'h024, 32'h22222222);
    bus_write(12'h040, 32'h33333333);
    expect_register(12'h010, 32'h01230456);
    expect_register(12'h014, 32'h04000200);
    expect_register(12'h01c, 32'h07890abc);
    expect_register(12'h020, 32'h00000123);
    expect_register(12'h000, 32'h4B465301);
    expect_register(12'h024, 32'd3);
    expect_register(12'h040, 32'h0);
    bus_read(12'h028, data);
    $display("fabric: APPLIED %08h COUNTS follow", data);
    wait_core(100);
    if (dut.u_config_sync.config_out !== dut.fabric_config) begin
      fail("core configuration differs from the registers");
    end

    // fabric resets after odd and even numbers of writes, then a write in the first cycle after the port rises
    for (int round = 0; round < 6; round++) begin
      for (int w = 0; w < round; w++) begin
        bus_write(12'h018, 32'(round * 16 + w));
      end
      repeat (round) @(posedge fabric_clk);
      $display("fabric: reset after %0d writes", round);
      fabric_rst_n = 1'b0;
      repeat (4 + round) begin
        @(posedge fabric_clk);
        #1;
        if (!ahb_hreadyout) begin
          fail("hreadyout low in reset");
        end
      end
      @(posedge fabric_clk);
      #1;
      fabric_rst_n = 1'b1;
      value = 32'h0abc0000 | 32'(round);
      bus_transfer(1'b1, 12'h018, value, 3'd2, data, waits);
      if (waits != 2) begin
        fail($sformatf("write after reset waited %0d cycles, expected 2", waits));
      end
      expect_register(12'h018, value);
      expect_register(12'h010, 32'h04000200);
      expect_register(12'h020, 32'h00000400);
      expect_register(12'h024, 32'd1);

      // the core follows within a few transfers
      waited = 0;
      while (dut.u_config_sync.config_out !== dut.fabric_config && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 200) begin
        fail("core configuration did not follow the fabric reset");
      end
    end

    $display("fabric: core reset alone keeps the registers");
    bus_write(12'h020, 32'h00000777);
    wait_core(60);
    core_reset(3);
    wait_core(3);
    release_back_end();
    waited = 0;
    while (!dut.u_config_sync.config_valid) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited > 52 || dut.u_config_sync.config_out[143:128] !== 16'h0777) begin
      fail($sformatf("configuration after core reset: %0d cycles, cut %h", waited, dut.u_config_sync.config_out[143:128]));
    end
    wait_core(60);
    expect_register(12'h020, 32'h00000777);
    expect_register(12'h028, 32'h0);
    expect_register(12'h02c, 32'h0);

    $display("fabric: events through the new configuration, then APPLIED");
    for (int s = 0; s < 5; s++) begin
      limit[s] = delimiter_beat(s, 3) + 1;
    end
    wait_records(first_record(2), 20000);
    wait_core(200);
    bus_read(12'h028, data);
    if (data[16] !== 1'b1 || data[7:0] !== 8'd2) begin
      fail($sformatf("APPLIED reads %08h", data));
    end
    if (dut.u_event_control.slot_cut[0] !== 16'h0777) begin
      fail("slot cut not taken from the configuration");
    end
  endtask

  // watchdog
  initial begin
    #(2_000_000_000);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "stream";
    end
    load_vectors();
    back_end_reset = 1'b1;
    repeat (4) @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;
    fork
      check_ready_rise();
      begin
        repeat (3) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
      end
    join
    release_back_end();

    // senders start with a delimiter, which the intakes drop
    for (int s = 0; s < 5; s++) begin
      position[s] = 0;
    end
    case (test)
      "stream": test_stream();
      "screen": test_screen();
      "reset": test_reset();
      "fabric": test_fabric();
      "refill": test_refill();
      "stall": test_stall();
      "ring_reset": test_ring_reset();
      default: fail({"unknown test ", test});
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
