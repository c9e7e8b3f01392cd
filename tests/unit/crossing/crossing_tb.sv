// Configuration crossing under resets

`timescale 1ns/100fs

module crossing_tb;

  localparam realtime CORE_PERIOD = 1.0396;
  localparam realtime FABRIC_PERIOD = 4.0;
  localparam logic [151:0] RESET_CONFIG = {8'd0, 16'h0400, {4{32'h0400_0200}}};
  localparam logic [151:0] WRITTEN_CONFIG = {8'd1, 16'h0400, {3{32'h0400_0200}}, 32'h0580_0180};

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic rst;
  logic fabric_rst;

  logic [151:0] config_in;
  logic         write_config = 1'b0;
  logic         config_valid;
  logic [151:0] config_out;
  logic [16:0]  applied_out;
  logic [31:0]  counts_out;
  logic [11:0]  core_cycles;
  logic         applied_valid;
  logic [7:0]   applied_generation;
  logic [7:0]   applied_event;
  logic         mismatch = 1'b0;

  int scenario = 1;
  int phase = 0;
  int errors = 0;
  realtime core_phase;
  realtime fabric_phase;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(rst)
  );

  reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .rst(fabric_rst)
  );

  // The reset ports are connected only where config_sync has them, so that the bench also builds on the version
  // without them and can be seen to fail there.
  config_sync dut (
    .fabric_clk(fabric_clk),
    .fabric_rst(fabric_rst),
    .core_clk(core_clk),
    .rst(rst),
`ifdef CROSSING_RESET_PORTS
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
`endif
    .scan_enable(1'b0),
    .config_in(config_in),
    .applied_out(applied_out),
    .counts_out(counts_out),
    .config_valid(config_valid),
    .config_out(config_out),
    .applied_valid(applied_valid),
    .applied_generation(applied_generation),
    .applied_event(applied_event),
    .mismatch(mismatch),
    .stub_drop(4'd0),
    .seed_drop(1'b0),
    .window_drop(4'd0)
  );

  // fabric configuration registers
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      config_in <= RESET_CONFIG;
    end else if (write_config) begin
      config_in <= WRITTEN_CONFIG;
    end
  end

  // core status after its reset
  always_ff @(posedge core_clk) begin
    if (rst) begin
      core_cycles <= 12'd0;
    end else if (core_cycles != 12'hfff) begin
      core_cycles <= core_cycles + 12'd1;
    end
  end

  // Apply the configuration late enough that a cleared APPLIED shows after a core reset
  assign applied_valid = core_cycles >= 12'd100;
  assign applied_generation = applied_valid ? 8'd1 : 8'd0;
  assign applied_event = applied_valid ? core_cycles[11:4] : 8'd0;

  task automatic fail(input string message);
    errors++;
    $display("[%0.4f ns] ERROR %s", $realtime, message);
  endtask

  // clocks
  task automatic drive_core_clock(input realtime start);
    #(start);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  endtask

  task automatic drive_fabric_clock(input realtime start);
    #(start);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2);
    end
  endtask

  // Reset ports change between edges, at least 5% of a period away from either, to avoid a tie with an edge.
  function automatic realtime between(input realtime period);
    return period * (0.05 + 0.9 * real'($urandom % 1000) / 1000.0);
  endfunction

  // Edge counts and reset milestones
  int      core_edge = 0;
  int      fabric_edge = 0;
  bit      fabric_rise_seen = 1'b0;
  bit      fabric_reset_over = 1'b0;
  realtime fabric_reset_end;
  bit      written = 1'b0;
  bit      written_taken = 1'b0;
  bit      bounded = 1'b0;
  int      fall_fabric_edge = 0;
  int      rise_fabric_edge = 0;
  bit      core_low = 1'b0;
  bit      core_rose = 1'b0;
  bit      written_before_release = 1'b0;
  bit      fabric_low = 1'b0;
  bit      fabric_rose = 1'b0;
  int      fabric_rise_edge = 0;
  logic [31:0] counts_now;
  bit      fabric_wiped = 1'b0;
  realtime wipe_fall;

  always @(posedge core_clk) begin
    core_edge++;
  end

  always @(posedge fabric_clk) begin
    fabric_edge++;
  end

  always @(negedge fabric_rst) begin
    if (fabric_rise_seen && !fabric_reset_over) begin
      fabric_reset_over = 1'b1;
      fabric_reset_end = $realtime;
      $display("[%0.4f ns] fabric internal reset ends", $realtime);
    end
  end

  // Status records that the core presented after its reset, with its counts
  bit presented[logic [48:0]];

  function automatic bit allowed(input logic [151:0] value);
    return (value === RESET_CONFIG && (!written_taken || fabric_wiped)) || (value === WRITTEN_CONFIG && written);
  endfunction

  // Check the core side between edges
  bit core_reset_acted = 1'b0;
  bit valid_seen = 1'b0;
  logic last_rst = 1'b0;
  int reset_end_edge = 0;

  always @(negedge core_clk) begin
    if (core_reset_acted) begin
      if (last_rst === 1'b1 && config_valid !== 1'b0) begin
        fail($sformatf("config_valid %b with the core reset in force", config_valid));
      end
      if (!fabric_reset_over && config_valid !== 1'b0) begin
        fail($sformatf("config_valid %b before the fabric reset ended, config_out %h", config_valid, config_out));
      end
      if (config_valid === 1'b1) begin
        if (!allowed(config_out)) begin
          fail($sformatf("config_out %h is no configuration that the fabric held", config_out));
        end
        if (!valid_seen) begin
          string shown;
          shown = config_out === RESET_CONFIG ? "reset value" : config_out === WRITTEN_CONFIG ? "written" : "other";
          valid_seen = 1'b1;
          $display("[%0.4f ns] config_valid rises %0d core cycles after the core reset ended, config_out %s",
                   $realtime, core_edge - reset_end_edge, shown);
          if (bounded && core_edge - reset_end_edge > 52) begin
            fail($sformatf("fresh copy %0d core cycles after the core reset ended, more than 52",
                           core_edge - reset_end_edge));
          end
        end
        if (config_out === WRITTEN_CONFIG) begin
          written_taken = 1'b1;
        end
        if (written_before_release && config_out !== WRITTEN_CONFIG) begin
          fail($sformatf("config_out %h after a core reset that ended ten or more fabric cycles after the write",
                         config_out));
        end
      end else if (valid_seen) begin
        fail("config_valid fell without a core reset");
      end
    end

    // Count from edge 3, where the power-up reset is in force
    if (rst === 1'b1 && core_edge >= 3) begin
      core_reset_acted = 1'b1;
      valid_seen = 1'b0;
    end
    if (core_reset_acted && last_rst === 1'b1 && rst === 1'b0) begin
      reset_end_edge = core_edge;
      $display("[%0.4f ns] core internal reset ends", $realtime);
    end
    if (core_reset_acted && rst === 1'b0) begin
      presented[{applied_valid, applied_event, applied_generation, dut.window_count, dut.seed_count, dut.stub_count,
                 dut.mismatch_count}] = 1'b1;
    end
    last_rst = rst;
  end

  // After a fabric reset alone that follows a write: from the fourth core edge after fabric_rst_n falls, when the
  // core has seen it low, config_out keeps what the core held until a load after the rise, and every load after
  // the rise carries the reset values. dut.load is sampled between edges, before the edge that acts on it.
  bit          held_taken = 1'b0;
  logic [151:0] held;
  bit          load_next = 1'b0;
  int          loads_after_rise = 0;

  always @(negedge core_clk) begin
    if (fabric_wiped) begin
      if (load_next) begin
        loads_after_rise++;
        if (config_out !== RESET_CONFIG) begin
          fail($sformatf("load %0d after fabric_rst_n rose carries %h, not the reset values", loads_after_rise,
                         config_out));
        end
      end else if (held_taken && loads_after_rise == 0 && config_out !== held) begin
        fail($sformatf("config_out %h changed from %h, the values held when the core saw fabric_rst_n low, without a load after the rise",
                       config_out, held));
      end
      if (!held_taken && $realtime > wipe_fall + 3.5 * CORE_PERIOD) begin
        held_taken = 1'b1;
        held = config_out;
        $display("[%0.4f ns] the core holds config_out %s", $realtime,
                 config_out === RESET_CONFIG ? "reset value" : config_out === WRITTEN_CONFIG ? "written" : "other");
      end
      load_next = fabric_rose && dut.load === 1'b1;
    end
  end

  // Check the fabric side between edges
  bit          fabric_reset_acted = 1'b0;
  bit          applied_seen = 1'b0;
  bit          kept_taken = 1'b0;
  bit          cleared = 1'b0;
  logic [48:0] kept;

  always @(negedge fabric_clk) begin
    if (fabric_reset_acted) begin
      if (!(applied_out === 17'd0 && counts_out === 32'd0) && !presented.exists({applied_out, counts_out})) begin
        fail($sformatf("applied_out %05h counts_out %08h were never presented by the core after its reset",
                       applied_out, counts_out));
      end
      if (applied_out[16] === 1'b1 && !applied_seen) begin
        applied_seen = 1'b1;
        $display("[%0.4f ns] applied_out valid, %05h", $realtime, applied_out);
      end
    end

    // A record already on its way may still land at the first two edges after core_rst_n falls, before the
    // fabric's synchronizer has seen the port low, so the values are compared from edge 2 on.
    if (core_low && fabric_edge >= fall_fabric_edge + 2) begin
      if (!kept_taken) begin
        kept_taken = 1'b1;
        kept = {applied_out, counts_out};
      end else if ({applied_out, counts_out} !== kept) begin
        fail($sformatf("applied_out %05h counts_out %08h changed from %05h %08h while core_rst_n is low",
                       applied_out, counts_out, kept[48:32], kept[31:0]));
        kept = {applied_out, counts_out};
      end
    end

    // Check the clear within ten cycles after core_rst_n rises
    if (core_rose && !cleared) begin
      if (applied_out[16] === 1'b0 && counts_out === 32'd0) begin
        cleared = 1'b1;
        $display("[%0.4f ns] applied_out and counts_out cleared at fabric edge %0d after core_rst_n rose",
                 $realtime, fabric_edge - rise_fabric_edge);
      end else if (fabric_edge - rise_fabric_edge >= 10) begin
        cleared = 1'b1;
        fail($sformatf("applied_out %05h counts_out %08h at fabric edge %0d after core_rst_n rose", applied_out,
                       counts_out, fabric_edge - rise_fabric_edge));
      end
    end
    if (fabric_rst === 1'b1 && fabric_edge >= 3) begin
      fabric_reset_acted = 1'b1;
    end

    // After a fabric reset alone, a record shown is 0 or the core's counts, which stopped changing well before the
    // rise
    if (fabric_rose && counts_out !== 32'd0 && counts_out !== counts_now) begin
      fail($sformatf("counts_out %08h at fabric edge %0d after fabric_rst_n rose, the core counts %08h", counts_out,
                     fabric_edge - fabric_rise_edge, counts_now));
    end
  end

  // Reset port steps
  task automatic release_core(input int edges);
    repeat (edges) @(posedge core_clk);
    #(between(CORE_PERIOD));
    core_rst_n = 1'b1;
    $display("[%0.4f ns] core_rst_n rises after %0d core edges", $realtime, edges);
  endtask

  task automatic release_fabric(input int edges);
    repeat (edges) @(posedge fabric_clk);
    #(between(FABRIC_PERIOD));
    fabric_rst_n = 1'b1;
    fabric_rise_seen = 1'b1;
    $display("[%0.4f ns] fabric_rst_n rises after %0d fabric edges", $realtime, edges);
  endtask

  task automatic wait_applied();
    int cycles = 0;
    do begin
      @(negedge fabric_clk);
      cycles++;
    end while (applied_out[16] !== 1'b1 && cycles < 100);
    if (cycles >= 100) begin
      fail("applied_out not valid in 100 fabric cycles");
    end
  endtask

  task automatic wait_config(input logic [151:0] value);
    int cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (!(config_valid === 1'b1 && config_out === value) && cycles < 300);
    if (cycles >= 300) begin
      fail($sformatf("config_out did not show %h in 300 core cycles", value));
    end
  endtask

  // Scenarios
  task automatic core_first();
    int core_edges = 2 + $urandom % 3;
    int hold = 200 + $urandom % 401;
    fork
      drive_core_clock(core_phase);
      drive_fabric_clock(fabric_phase);
    join_none
    release_core(core_edges);
    repeat (hold) @(posedge core_clk);
    #(between(CORE_PERIOD));
    fabric_rst_n = 1'b1;
    fabric_rise_seen = 1'b1;
    $display("[%0.4f ns] fabric_rst_n rises %0d core cycles later", $realtime, hold);
    repeat (60) @(posedge fabric_clk);
  endtask

  task automatic fabric_clock_late();
    int core_edges = 2 + $urandom % 3;
    int idle = 100 + $urandom % 301;
    int fabric_edges = 2 + $urandom % 4;
    fork
      drive_core_clock(core_phase);
    join_none
    release_core(core_edges);
    repeat (idle) @(posedge core_clk);
    $display("[%0.4f ns] fabric_clk starts", $realtime);
    fork
      drive_fabric_clock(fabric_phase);
    join_none
    release_fabric(fabric_edges);
    repeat (60) @(posedge fabric_clk);
  endtask

  task automatic both_short();
    fork
      drive_core_clock(core_phase);
      drive_fabric_clock(fabric_phase);
    join_none
    repeat (2) @(posedge fabric_clk);
    #(FABRIC_PERIOD * (real'(phase) + 0.5) / 10.0);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    fabric_rise_seen = 1'b1;
    $display("[%0.4f ns] both reset ports rise, %0d core edges seen low", $realtime, core_edge);
    repeat (60) @(posedge fabric_clk);
  endtask

  task automatic core_clock_late();
    int fabric_edges = 2 + $urandom % 4;
    int core_edges = 2 + $urandom % 4;
    fork
      drive_fabric_clock(fabric_phase);
    join_none
    release_fabric(fabric_edges);
    repeat (500) @(posedge fabric_clk);
    $display("[%0.4f ns] core_clk starts, applied_out %05h counts_out %08h", $realtime, applied_out, counts_out);
    fork
      drive_core_clock(core_phase);
    join_none
    release_core(core_edges);
    repeat (150) @(posedge fabric_clk);
  endtask

  task automatic core_reset_alone();
    int core_edges = 2 + $urandom % 3;
    int fabric_edges = 2 + $urandom % 4;
    int delay = $urandom % 40;
    int low = $urandom % 2 == 1 ? 2 + $urandom % 5 : 20 + $urandom % 41;
    fork
      drive_core_clock(core_phase);
      drive_fabric_clock(fabric_phase);
    join_none
    fork
      release_core(core_edges);
      release_fabric(fabric_edges);
    join
    wait_config(RESET_CONFIG);

    // Write the configuration as a bus write would
    @(posedge fabric_clk);
    #(0.3);
    write_config = 1'b1;
    written = 1'b1;
    @(posedge fabric_clk);
    #(0.3);
    write_config = 1'b0;
    wait_config(WRITTEN_CONFIG);
    $display("[%0.4f ns] written configuration taken", $realtime);
    wait_applied();

    repeat (delay) @(posedge core_clk);
    #(between(CORE_PERIOD));
    core_rst_n = 1'b0;
    bounded = 1'b1;
    core_low = 1'b1;
    fall_fabric_edge = fabric_edge;
    $display("[%0.4f ns] core_rst_n falls for %0d core edges", $realtime, low);
    repeat (low) @(posedge core_clk);
    #(between(CORE_PERIOD));
    core_rst_n = 1'b1;
    core_low = 1'b0;
    core_rose = 1'b1;
    rise_fabric_edge = fabric_edge;
    $display("[%0.4f ns] core_rst_n rises", $realtime);
    repeat (60) @(posedge fabric_clk);
  endtask

  // Write the configuration as a bus write would
  task automatic write();
    @(posedge fabric_clk);
    #(0.3);
    write_config = 1'b1;
    written = 1'b1;
    @(posedge fabric_clk);
    #(0.3);
    write_config = 1'b0;
    $display("[%0.4f ns] configuration written", $realtime);
  endtask

  // Count mismatches in the core, one a cycle apart
  task automatic count_mismatches(input int count);
    repeat (count) begin
      @(posedge core_clk);
      #(0.1);
      mismatch = 1'b1;
      @(posedge core_clk);
      #(0.1);
      mismatch = 1'b0;
    end
  endtask

  task automatic fabric_first_write();
    int write_gap = 2 + $urandom % 4;
    int release_gap = 10 + $urandom % 41;
    fork
      drive_core_clock(core_phase);
      drive_fabric_clock(fabric_phase);
    join_none
    release_fabric(5);
    repeat (write_gap) @(posedge fabric_clk);
    write();
    repeat (release_gap) @(posedge fabric_clk);
    #(between(FABRIC_PERIOD));
    core_rst_n = 1'b1;
    written_before_release = 1'b1;
    $display("[%0.4f ns] core_rst_n rises %0d fabric cycles after the write", $realtime, release_gap);
    repeat (60) @(posedge fabric_clk);
  endtask

  task automatic core_reset_write();
    int core_edges = 2 + $urandom % 3;
    int fabric_edges = 2 + $urandom % 4;
    int write_delay = 2 + $urandom % 20;
    int release_gap = 10 + $urandom % 41;
    fork
      drive_core_clock(core_phase);
      drive_fabric_clock(fabric_phase);
    join_none
    fork
      release_core(core_edges);
      release_fabric(fabric_edges);
    join
    wait_config(RESET_CONFIG);
    wait_applied();
    repeat ($urandom % 40) @(posedge core_clk);
    #(between(CORE_PERIOD));
    core_rst_n = 1'b0;
    $display("[%0.4f ns] core_rst_n falls", $realtime);
    repeat (write_delay) @(posedge core_clk);
    write();
    repeat (release_gap) @(posedge fabric_clk);
    #(between(FABRIC_PERIOD));
    core_rst_n = 1'b1;
    written_before_release = 1'b1;
    $display("[%0.4f ns] core_rst_n rises %0d fabric cycles after the write", $realtime, release_gap);
    repeat (60) @(posedge fabric_clk);
  endtask

  task automatic fabric_reset_counts();
    int core_edges = 2 + $urandom % 3;
    int fabric_edges = 2 + $urandom % 4;
    int low = 80 + $urandom % 41;
    fork
      drive_core_clock(core_phase);
      drive_fabric_clock(fabric_phase);
    join_none
    fork
      release_core(core_edges);
      release_fabric(fabric_edges);
    join
    wait_applied();
    count_mismatches(2);
    repeat (20) @(posedge fabric_clk);
    if (counts_out !== 32'd2) begin
      fail($sformatf("counts_out %08h before the fabric reset, 2 mismatches counted", counts_out));
    end
    repeat ($urandom % 8) @(posedge fabric_clk);
    #(between(FABRIC_PERIOD));
    fabric_rst_n = 1'b0;
    $display("[%0.4f ns] fabric_rst_n falls for %0d fabric edges", $realtime, low);
    repeat (10) @(posedge fabric_clk);
    count_mismatches(5);
    counts_now = 32'd7;
    repeat (low - 10) @(posedge fabric_clk);
    #(between(FABRIC_PERIOD));
    fabric_rst_n = 1'b1;
    fabric_rose = 1'b1;
    fabric_rise_edge = fabric_edge;
    $display("[%0.4f ns] fabric_rst_n rises", $realtime);
    repeat (60) @(posedge fabric_clk);
    if (counts_out !== 32'd7) begin
      fail($sformatf("counts_out %08h at the end, the core counts 7", counts_out));
    end
  endtask

  // A write, then fabric_rst_n falls 0 to 5 fabric cycles after its data phase, with the core running throughout
  task automatic fabric_reset_write();
    int core_edges = 2 + $urandom % 3;
    int fabric_edges = 2 + $urandom % 4;
    int gap = $urandom % 6;
    int low = 20 + $urandom % 21;
    fork
      drive_core_clock(core_phase);
      drive_fabric_clock(fabric_phase);
    join_none
    fork
      release_core(core_edges);
      release_fabric(fabric_edges);
    join
    wait_config(RESET_CONFIG);
    wait_applied();
    repeat ($urandom % 8) @(posedge fabric_clk);
    write();
    repeat (gap) @(posedge fabric_clk);
    #(between(FABRIC_PERIOD) * 0.85);
    fabric_rst_n = 1'b0;
    fabric_wiped = 1'b1;
    wipe_fall = $realtime;
    $display("[%0.4f ns] fabric_rst_n falls %0d fabric cycles after the write's data phase, for %0d fabric edges",
             $realtime, gap, low);
    repeat (low) @(posedge fabric_clk);
    #(between(FABRIC_PERIOD));
    fabric_rst_n = 1'b1;
    fabric_rise_seen = 1'b1;
    fabric_rose = 1'b1;
    fabric_rise_edge = fabric_edge;
    $display("[%0.4f ns] fabric_rst_n rises", $realtime);
    begin
      int cycles = 0;
      while (loads_after_rise == 0 && cycles < 300) begin
        @(negedge core_clk);
        cycles++;
      end
      if (loads_after_rise == 0) begin
        fail("no load in 300 core cycles after fabric_rst_n rose");
      end else begin
        $display("[%0.4f ns] first load after the rise, %0d core cycles after it", $realtime, cycles);
      end
    end
    repeat (60) @(posedge fabric_clk);
  endtask

  // Watchdog
  initial begin
    #(10000.0);
    fail("watchdog: the run did not end in 10 us");
    $display("CROSSING FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("scenario=%d", scenario));
    void'($value$plusargs("phase=%d", phase));
    core_phase = 0.1 + real'($urandom % 10396) * 0.0001;
    fabric_phase = 0.1 + real'($urandom % 40000) * 0.0001;
    $display("run: scenario %0d phase %0d, first core edge %0.4f ns, first fabric edge %0.4f ns", scenario, phase,
             core_phase, fabric_phase);
    $display("run: power-up request %b status_request %b acknowledge %b status_acknowledge %b", dut.request,
             dut.status_request, dut.acknowledge, dut.status_acknowledge);

    case (scenario)
      1: core_first();
      2: fabric_clock_late();
      3: both_short();
      4: core_clock_late();
      5: core_reset_alone();
      6: fabric_first_write();
      7: core_reset_write();
      8: fabric_reset_counts();
      9: fabric_reset_write();
      default: fail($sformatf("unknown +scenario=%0d", scenario));
    endcase

    // Check the final state
    if (config_valid !== 1'b1) begin
      fail("config_valid low at the end");
    end else if (config_out !== (written && !fabric_wiped ? WRITTEN_CONFIG : RESET_CONFIG)) begin
      fail($sformatf("config_out %h at the end", config_out));
    end
    if (applied_out[16] !== 1'b1) begin
      fail($sformatf("applied_out %05h at the end, no valid record", applied_out));
    end
    if (core_rose && !cleared) begin
      fail("applied_out not cleared after core_rst_n rose");
    end

    if (errors == 0) begin
      $display("CROSSING PASS");
    end else begin
      $display("CROSSING FAIL");
    end
    $finish;
  end

endmodule
