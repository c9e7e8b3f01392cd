// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  parameter real CORE_PERIOD_NS = 1.0396;
  parameter real FABRIC_PERIOD_NS = 4.0;

  localparam int MAX_BEATS = 1024;
  localparam int MAX_ERRORS = 20;
  localparam real WATCHDOG_NS = 40000.0;

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  // The fabric clock starts off phase so that no edge of the two clocks meets.
  initial begin
    #(0.37);
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = !fabric_clk;
  end

  // Ports
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;

  logic         seed_valid = 1'b0;
  logic         seed_ready;
  logic         seed_last;
  logic [111:0] seed_data;
  logic [3:0]   stub_valid = 4'b0;
  logic [3:0]   stub_ready;
  logic [3:0]   stub_last;
  logic [47:0]  stub_data [4];

  logic         track_valid;
  logic         track_ready = 1'b1;
  logic         track_last;
  logic [95:0]  track_data;

  logic         event_sync_in = 1'b0;
  logic [7:0]   event_number_in = 8'd0;
  logic         event_sync_out;
  logic [7:0]   event_number_out;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_enable = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  logic [15:0]  scan_out;

  // The bus returns the slave's ready only in the data phase of a transfer to it, and the default slave's high
  // ready otherwise, as a one-slave AHB-Lite interconnect does.
  logic data_phase_ours = 1'b0;

  assign ahb_hready = data_phase_ours ? ahb_hreadyout : 1'b1;

  snowdrop_kfs dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .seed_valid      (seed_valid),
    .seed_ready      (seed_ready),
    .seed_last       (seed_last),
    .seed_data       (seed_data),
    .stub0_valid     (stub_valid[0]),
    .stub0_ready     (stub_ready[0]),
    .stub0_last      (stub_last[0]),
    .stub0_data      (stub_data[0]),
    .stub1_valid     (stub_valid[1]),
    .stub1_ready     (stub_ready[1]),
    .stub1_last      (stub_last[1]),
    .stub1_data      (stub_data[1]),
    .stub2_valid     (stub_valid[2]),
    .stub2_ready     (stub_ready[2]),
    .stub2_last      (stub_last[2]),
    .stub2_data      (stub_data[2]),
    .stub3_valid     (stub_valid[3]),
    .stub3_ready     (stub_ready[3]),
    .stub3_last      (stub_last[3]),
    .stub3_data      (stub_data[3]),
    .track_valid     (track_valid),
    .track_ready     (track_ready),
    .track_last      (track_last),
    .track_data      (track_data),
    .event_sync_in   (event_sync_in),
    .event_number_in (event_number_in),
    .event_sync_out  (event_sync_out),
    .event_number_out(event_number_out),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Checked outputs
  localparam int OUTPUTS = 14;
  localparam int SEED_READY = 0;
  localparam int STUB_READY = 1;
  localparam int TRACK_VALID = 5;
  localparam int TRACK_LAST = 6;
  localparam int TRACK_DATA = 7;
  localparam int EVENT_SYNC = 8;
  localparam int EVENT_NUMBER = 9;
  localparam int SCAN_OUT = 10;
  localparam int HREADYOUT = 11;
  localparam int HRESP = 12;
  localparam int HRDATA = 13;

  function automatic string output_name(input int index);
    case (index)
      SEED_READY: return "seed_ready";
      1: return "stub0_ready";
      2: return "stub1_ready";
      3: return "stub2_ready";
      4: return "stub3_ready";
      TRACK_VALID: return "track_valid";
      TRACK_LAST: return "track_last";
      TRACK_DATA: return "track_data";
      EVENT_SYNC: return "event_sync_out";
      EVENT_NUMBER: return "event_number_out";
      SCAN_OUT: return "scan_out";
      HREADYOUT: return "ahb_hreadyout";
      HRESP: return "ahb_hresp";
      default: return "ahb_hrdata";
    endcase
  endfunction

  function automatic string output_rule(input int index);
    case (index)
      TRACK_LAST, TRACK_DATA: return "while track_valid";
      HRDATA: return "read data phases";
      HREADYOUT, HRESP: return "every fabric cycle";
      default: return "every core cycle";
    endcase
  endfunction

  // Results
  int errors = 0;
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  task automatic finish(input bit completed);
    int unknown_total;
    int unsampled;
    unknown_total = 0;
    unsampled = 0;
    $display("%-17s %-19s %8s %8s  %s", "output", "sampled", "samples", "unknown", "first unknown");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("%-17s %-19s %8d %8d  %0.3f ns", output_name(index), output_rule(index), samples[index],
                 unknown[index], first_unknown[index]);
      end else begin
        $display("%-17s %-19s %8d %8d", output_name(index), output_rule(index), samples[index], unknown[index]);
      end
      unknown_total += unknown[index];
      if (samples[index] == 0) begin
        unsampled++;
      end
    end
    if (completed && unsampled != 0) begin
      errors++;
      $display("ERROR %0d outputs were never sampled", unsampled);
    end
    $display("%0d unknown samples, %0d other errors", unknown_total, errors);
    if (completed && errors == 0 && unknown_total == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $fatal(1);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("[%t] ERROR %s", $realtime, message);
    end
  endtask

  task automatic expect_known(input int index, input logic [95:0] value);
    samples[index]++;
    if (^value === 1'bx) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("[%t] ERROR %s is unknown (%0h)", $realtime, output_name(index), value);
      end
      unknown[index]++;
    end
  endtask

  // Count edges from the last fall of each reset port
  int core_edges = 0;
  int fabric_edges = 0;
  int core_cycle = 0;

  always @(negedge core_rst_n) core_edges = 0;
  always @(negedge fabric_rst_n) fabric_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
    core_cycle++;
  end

  always @(posedge fabric_clk) fabric_edges++;

  // Check core outputs mid-cycle from edge 4 after core_rst_n first falls
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;

  always @(negedge core_clk) begin
    if (!core_armed && core_edges >= 4) begin
      core_armed = 1'b1;
      $display("[%t] core outputs checked from here on (edge %0d after core_rst_n fell)", $realtime, core_edges);
    end
    if (core_armed) begin
      expect_known(SEED_READY, seed_ready);
      for (int layer = 0; layer < 4; layer++) begin
        expect_known(STUB_READY + layer, stub_ready[layer]);
      end
      expect_known(TRACK_VALID, track_valid);
      if (track_valid === 1'b1) begin
        expect_known(TRACK_LAST, track_last);
        expect_known(TRACK_DATA, track_data);
      end
      expect_known(EVENT_SYNC, event_sync_out);
      expect_known(EVENT_NUMBER, event_number_out);
      expect_known(SCAN_OUT, scan_out);
    end
  end

  // Check fabric outputs mid-cycle
  always @(negedge fabric_clk) begin
    if (!fabric_armed && fabric_edges >= 4) begin
      fabric_armed = 1'b1;
      $display("[%t] fabric outputs checked from here on (edge %0d after fabric_rst_n fell)", $realtime,
               fabric_edges);
    end
    if (fabric_armed) begin
      expect_known(HREADYOUT, ahb_hreadyout);
      expect_known(HRESP, ahb_hresp);
    end
  end

  // Vectors
  string case_dir = "tests/cases/basic";
  logic [31:0]  meta [8];
  logic [112:0] seed_beats [MAX_BEATS];
  logic [48:0]  stub0_beats [MAX_BEATS];
  logic [48:0]  stub1_beats [MAX_BEATS];
  logic [48:0]  stub2_beats [MAX_BEATS];
  logic [48:0]  stub3_beats [MAX_BEATS];
  int           beat_total [5];
  int           track_total;

  // Prefix each stream with the delimiter that every intake discards after a core reset.
  task automatic load_case();
    void'($value$plusargs("case=%s", case_dir));
    $readmemh({case_dir, "/meta.hex"}, meta);
    if (^{meta[0], meta[1], meta[2], meta[3], meta[4], meta[5]} === 1'bx) begin
      fail($sformatf("cannot read %s/meta.hex", case_dir));
      finish(1'b0);
    end
    for (int channel = 0; channel < 5; channel++) begin
      if (meta[channel] >= MAX_BEATS) begin
        fail($sformatf("case %s has more than %0d beats in a stream", case_dir, MAX_BEATS - 1));
        finish(1'b0);
      end
      beat_total[channel] = meta[channel] + 1;
    end
    track_total = meta[5];
    seed_beats[0] = {1'b1, 112'd0};
    stub0_beats[0] = {1'b1, 48'd0};
    stub1_beats[0] = {1'b1, 48'd0};
    stub2_beats[0] = {1'b1, 48'd0};
    stub3_beats[0] = {1'b1, 48'd0};
    $readmemh({case_dir, "/seeds.hex"}, seed_beats, 1, meta[0]);
    $readmemh({case_dir, "/stub0.hex"}, stub0_beats, 1, meta[1]);
    $readmemh({case_dir, "/stub1.hex"}, stub1_beats, 1, meta[2]);
    $readmemh({case_dir, "/stub2.hex"}, stub2_beats, 1, meta[3]);
    $readmemh({case_dir, "/stub3.hex"}, stub3_beats, 1, meta[4]);

    // Refuse a short or missing file, which leaves unknown beats
    for (int channel = 0; channel < 5; channel++) begin
      for (int index = 0; index < beat_total[channel]; index++) begin
        if (^beat(channel, index) === 1'bx) begin
          fail($sformatf("beat %0d of stream %0d of case %s is unknown", index, channel, case_dir));
          finish(1'b0);
        end
      end
    end
    $display("[%t] case %s: %0d seed beats, %0d %0d %0d %0d stub beats, %0d track beats", $realtime, case_dir,
             meta[0], meta[1], meta[2], meta[3], meta[4], meta[5]);
  endtask

  // Senders
  // Data is unknown whenever the protocol leaves it free: with valid low, and above the event number in a
  // delimiter.
  bit sending = 1'b0;
  int beat_index [5];
  int gap_count = 0;

  function automatic logic [112:0] beat(input int channel, input int index);
    case (channel)
      0: beat = seed_beats[index];
      1: beat = {64'd0, stub0_beats[index]};
      2: beat = {64'd0, stub1_beats[index]};
      3: beat = {64'd0, stub2_beats[index]};
      default: beat = {64'd0, stub3_beats[index]};
    endcase
  endfunction

  function automatic logic [111:0] masked(input logic [112:0] word, input int width);
    logic [111:0] value;
    value = word[111:0];
    if (word[width]) begin
      value[111:8] = 'x;
    end
    return value;
  endfunction

  task automatic drive_channel(input int channel, input bit offer);
    logic [112:0] word;
    logic [111:0] data;
    int width;
    width = channel == 0 ? 112 : 48;
    word = beat(channel, beat_index[channel]);
    data = masked(word, width);
    if (channel == 0) begin
      seed_valid <= offer;
      seed_last <= offer ? word[112] : 1'bx;
      seed_data <= offer ? data : 'x;
    end else begin
      stub_valid[channel - 1] <= offer;
      stub_last[channel - 1] <= offer ? word[48] : 1'bx;
      stub_data[channel - 1] <= offer ? data[47:0] : 'x;
    end
  endtask

  // A regular gap on every stream keeps valid toggling.
  always @(posedge core_clk) begin
    bit handshake;
    bit offer;
    gap_count = (gap_count + 1) % 7;
    for (int channel = 0; channel < 5; channel++) begin
      handshake = channel == 0 ? (seed_valid && seed_ready) : (stub_valid[channel - 1] && stub_ready[channel - 1]);
      if (handshake) begin
        beat_index[channel]++;
      end
      offer = sending && beat_index[channel] < beat_total[channel] && (gap_count != channel ||
              (channel == 0 ? seed_valid : stub_valid[channel - 1]));
      drive_channel(channel, offer);
    end
  end

  initial begin
    seed_last = 1'bx;
    seed_data = 'x;
    for (int layer = 0; layer < 4; layer++) begin
      stub_last[layer] = 1'bx;
      stub_data[layer] = 'x;
    end
  end

  // Receiver, with track_ready low every fifth cycle
  int tracks_taken = 0;
  int track_phase = 0;

  always @(posedge core_clk) begin
    if (track_valid === 1'b1 && track_ready === 1'b1) begin
      tracks_taken++;
    end
    track_phase = (track_phase + 1) % 5;
    track_ready <= track_phase != 0;
  end

  // Event marker, one pulse every 24 cycles
  always @(posedge core_clk) begin
    event_sync_in <= core_cycle % 24 == 0;
    if (core_cycle % 24 == 0) begin
      event_number_in <= event_number_in + 8'd1;
    end
  end

  // AHB-Lite master
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 'x;
    ahb_hwrite <= 1'bx;
    ahb_hsize <= 'x;
    ahb_hwdata <= write ? data : 'x;
    data_phase_ours <= 1'b1;
    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits++;
      if (waits > 20) begin
        fail("ahb_hreadyout held low for 20 cycles");
        finish(1'b0);
      end
    end while (ahb_hreadyout !== 1'b1);
    if (!write) begin
      expect_known(HRDATA, ahb_hrdata);
    end
    $display("[%t] AHB %s 0x%03h done after %0d wait states, data %h", $realtime, write ? "write" : "read",
             address, waits - 1, write ? data : ahb_hrdata);
    data_phase_ours <= 1'b0;
    ahb_hwdata <= 'x;
  endtask

  // Read ID, WINDOW0 to WINDOW3, CHI2_CUT, GENERATION, APPLIED and COUNTS
  task automatic read_registers();
    ahb_transfer(1'b0, 12'h000, 'x);
    for (int offset = 12'h010; offset <= 12'h02C; offset += 4) begin
      ahb_transfer(1'b0, 12'(offset), 'x);
    end
  endtask

  // Waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_tracks(input int count, input int limit, input string what);
    int cycles;
    cycles = 0;
    while (tracks_taken < count) begin
      @(posedge core_clk);
      cycles++;
      if (cycles % 200 == 0) begin
        $display("[%t] core cycle %0d: %0d of %0d track beats", $realtime, core_cycle, tracks_taken, count);
      end
      if (cycles == limit) begin
        fail($sformatf("%s: %0d of %0d track beats after %0d cycles", what, tracks_taken, count, limit));
        finish(1'b0);
      end
    end
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish(1'b0);
  end

  // Sequence
  initial begin
    $timeformat(-9, 3, " ns", 10);
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
    load_case();
    for (int channel = 0; channel < 5; channel++) begin
      beat_index[channel] = 0;
    end

    // Assert both resets from time zero and release them between edges
    $display("[%t] both resets asserted", $realtime);
    #(10.0 * FABRIC_PERIOD_NS + 0.21);
    core_rst_n = 1'b1;
    $display("[%t] core_rst_n released", $realtime);
    #(1.3 * FABRIC_PERIOD_NS);
    fabric_rst_n = 1'b1;
    $display("[%t] fabric_rst_n released", $realtime);

    // Send the case and read every register
    wait_core(2);
    sending = 1'b1;
    $display("[%t] streams start", $realtime);
    read_registers();
    ahb_transfer(1'b1, 12'h010, 32'h04000200);
    ahb_transfer(1'b0, 12'h010, 'x);
    wait_tracks(track_total + 1, 1500, "after both resets");
    $display("[%t] all %0d track beats out, abort delimiter included", $realtime, tracks_taken);

    // Reset the fabric alone and start a read in the first cycle after its release
    @(posedge fabric_clk);
    #(0.5);
    fabric_rst_n = 1'b0;
    $display("[%t] fabric_rst_n asserted alone", $realtime);
    repeat (5) @(posedge fabric_clk);
    #(0.5);
    fabric_rst_n = 1'b1;
    $display("[%t] fabric_rst_n released", $realtime);
    read_registers();

    // Reset the core alone in mid-traffic
    for (int channel = 0; channel < 5; channel++) begin
      beat_index[channel] = 0;
    end
    tracks_taken = 0;
    $display("[%t] streams restart", $realtime);
    wait_core(25);
    #(0.3);
    core_rst_n = 1'b0;
    $display("[%t] core_rst_n asserted alone, %0d seed beats sent", $realtime, beat_index[0]);
    wait_core(6);
    #(0.3);
    core_rst_n = 1'b1;
    tracks_taken = 0;
    $display("[%t] core_rst_n released", $realtime);
    wait_tracks(1, 200, "abort delimiter after the core reset");
    ahb_transfer(1'b0, 12'h028, 'x);
    ahb_transfer(1'b0, 12'h02C, 'x);

    // Send the case once more behind the reset
    while (beat_index[0] < beat_total[0] || beat_index[1] < beat_total[1] || beat_index[2] < beat_total[2] ||
           beat_index[3] < beat_total[3] || beat_index[4] < beat_total[4]) begin
      wait_core(1);
    end
    wait_core(2);
    for (int channel = 0; channel < 5; channel++) begin
      beat_index[channel] = 0;
    end
    $display("[%t] streams restart", $realtime);
    wait_core(300);
    $display("[%t] core cycle %0d: %0d track beats after the core reset", $realtime, core_cycle, tracks_taken);

    finish(1'b1);
  end

endmodule
