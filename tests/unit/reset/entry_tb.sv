// Intake readies at core reset entry and exit

`timescale 1ps / 100fs

module entry_tb;

  localparam realtime HALF = 519.8;
  localparam int ENTRIES = 6;
  localparam int HOLD = 10;

  logic       clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       rst;
  logic       released;

  always #(HALF) clk = !clk;

  // Connect by name, so the bench also builds against a reset_sync or intakes without the released port
  reset_sync u_reset (
    .clk,
    .rst_n(core_rst_n),
    .*
  );

  // seed stream
  logic         seed_valid = 1'b0;
  logic         seed_ready;
  logic         seed_last = 1'b0;
  logic [111:0] seed_data = '0;
  logic [111:0] seed_read_data;
  logic         seed_head_valid;
  logic [7:0]   seed_head_event;
  logic [7:0]   seed_head_count;
  logic [8:0]   seed_head_start;
  logic         seed_drop;

  seed_intake u_seed (
    .clk,
    .seed_valid,
    .seed_ready,
    .seed_last,
    .seed_data,
    .screen_read(1'b0),
    .screen_address(8'd0),
    .oldest(seed_head_start),
    .read_data(seed_read_data),
    .head_valid(seed_head_valid),
    .head_event(seed_head_event),
    .head_count(seed_head_count),
    .head_start(seed_head_start),
    .head_pop(seed_head_valid),
    .seed_drop,
    .*
  );

  // stub streams
  logic [3:0]  stub_valid = '0;
  logic [3:0]  stub_ready;
  logic [3:0]  stub_last = '0;
  logic [47:0] stub_data [4] = '{default: '0};
  logic [3:0]  stub_head_valid;
  logic [3:0]  stub_drop;

  for (genvar layer = 0; layer < 4; layer++) begin : g_stub
    logic [47:0] read_data;
    logic [7:0]  head_event;
    logic [1:0]  head_region;
    logic [7:0]  head_base;
    logic [7:0]  head_count;

    // Free each event's region as soon as its head shows
    stub_intake u_stub (
      .clk,
      .stub_valid(stub_valid[layer]),
      .stub_ready(stub_ready[layer]),
      .stub_last(stub_last[layer]),
      .stub_data(stub_data[layer]),
      .update_read(1'b0),
      .update_address(8'd0),
      .screen_read(1'b0),
      .screen_address(8'd0),
      .read_data,
      .head_valid(stub_head_valid[layer]),
      .head_event,
      .head_region,
      .head_base,
      .head_count,
      .head_pop(stub_head_valid[layer]),
      .release_region(stub_head_valid[layer] ? 4'b0001 << head_region : 4'h0),
      .stub_drop(stub_drop[layer]),
      .*
    );
  end

  // edge bookkeeping
  longint edge_number = 0;
  longint fall_base = -1000;
  longint rise_base = 64'd1 << 40;
  int     errors = 0;
  int     beats [5] = '{default: 0};
  int     events [5] = '{default: 0};
  int     gap [5] = '{default: 3};
  int     stalled_edges = 0;
  logic [4:0] entry_open = '0;

  function automatic logic [4:0] readies();
    return {stub_ready, seed_ready};
  endfunction

  task automatic report(input string text);
    string place;

    place = (fall_base < 0) ? "power-up" : $sformatf("%0d after the fall", edge_number - fall_base);
    if (rise_base > fall_base && rise_base < edge_number) begin
      place = {place, $sformatf(", %0d after the rise", edge_number - rise_base)};
    end
    errors++;
    if (errors <= 20) begin
      $display("entry_tb: ERROR edge %0d (%s): %s", edge_number, place, text);
    end
  endtask

  // Check each edge against the values of the cycle that it ends
  always @(posedge clk) begin
    longint cycle;
    logic [4:0] ready_now;
    logic [4:0] moved;
    bit rst_expected;

    edge_number = edge_number + 1;
    cycle = edge_number - 1;
    ready_now = readies();
    moved = ready_now & {stub_valid, seed_valid};

    // Match the internal reset to the synchronizer's count
    rst_expected = cycle >= fall_base + 3 && (rise_base < fall_base || cycle < rise_base + 3);
    if (edge_number > 4 && rst !== rst_expected) begin
      report($sformatf("rst %b, expected %b", rst, rst_expected));
    end

    // Hold every ready low while the internal reset is in force
    if (rst === 1'b1 && ready_now !== 5'b0) begin
      report($sformatf("rst high with readies %b (stub3..0, seed), %b moved a beat", ready_now, moved));
    end

    // Keep the readies low up to edge 4 after the rise, then raise them all
    if (cycle > rise_base && cycle <= rise_base + 3 && ready_now !== 5'b0) begin
      report($sformatf("readies %b before edge 4 after the rise", ready_now));
    end
    if (cycle == rise_base + 4 && ready_now !== 5'b11111) begin
      report($sformatf("readies %b after edge 4 after the rise, expected all high", ready_now));
    end
    if (cycle == rise_base + 4 && moved !== 5'b11111) begin
      report($sformatf("beats moved %b at edge 5 after the rise, expected every stream", moved));
    end
    if (cycle == fall_base) begin
      entry_open = ready_now;
    end
    if (ready_now !== 5'b11111 && rst === 1'b0 && cycle > rise_base + 4) begin
      stalled_edges++;
    end

    // Offer the next beat on every stream that moved one
    for (int stream = 0; stream < 5; stream++) begin
      if (moved[stream]) begin
        bit last;

        beats[stream]++;
        gap[stream]--;
        last = gap[stream] < 0;
        if (last) begin
          events[stream]++;
          gap[stream] = $urandom_range(12, 0);
        end
        if (stream == 0) begin
          seed_last <= last;
          seed_data <= last ? 112'(events[0] & 8'hff) : 112'({$urandom, $urandom, $urandom, $urandom});
        end else begin
          stub_last[stream-1] <= last;
          stub_data[stream-1] <= last ? 48'(events[stream] & 8'hff) : 48'({$urandom, $urandom});
        end
      end
    end
  end

  // Wait for a number of edges, then a fraction of the cycle
  task automatic wait_phase(input int edges, input real fraction);
    repeat (edges) begin
      @(posedge clk);
    end
    #(2.0 * HALF * fraction);
  endtask

  initial begin
    static real fall_phase [ENTRIES] = '{0.1, 0.3, 0.5, 0.7, 0.9, 0.02};
    static real rise_phase [ENTRIES] = '{0.6, 0.95, 0.2, 0.4, 0.05, 0.8};
    static int open_entries = 0;

    // Leave power-up reset with every stream offering a beat
    $display("entry_tb: power-up reset");
    seed_valid = 1'b1;
    stub_valid = 4'hf;
    wait_phase(6, 0.5);
    core_rst_n = 1'b1;
    rise_base = edge_number;
    $display("entry_tb: core_rst_n rises after edge %0d", rise_base);

    for (int entry = 0; entry < ENTRIES; entry++) begin
      int run;

      // Run traffic
      run = $urandom_range(120, 40);
      wait_phase(run, fall_phase[entry]);
      $display("entry_tb: entry %0d after %0d cycles of traffic, beats seed %0d stubs %0d %0d %0d %0d", entry, run,
               beats[0], beats[1], beats[2], beats[3], beats[4]);

      // Drop the port between two edges
      core_rst_n = 1'b0;
      fall_base = edge_number;
      $display("entry_tb: core_rst_n falls %0.0f%% into the cycle after edge %0d", 100.0 * fall_phase[entry],
               fall_base);
      wait_phase(HOLD, rise_phase[entry]);
      core_rst_n = 1'b1;
      rise_base = edge_number;
      $display("entry_tb: core_rst_n rises %0.0f%% into the cycle after edge %0d, readies at the fall %b",
               100.0 * rise_phase[entry], rise_base, entry_open);
      if (entry_open == 5'b11111) begin
        open_entries++;
      end
    end
    wait_phase(40, 0.5);

    // The test only means something if the readies were high when the port fell
    $display("entry_tb: %0d entries, %0d with every ready high at the fall, %0d stalled edges, events seed %0d",
             ENTRIES, open_entries, stalled_edges, events[0]);
    if (open_entries < ENTRIES - 1) begin
      report("readies were low at too many entries");
    end
    if (errors != 0) begin
      $display("entry_tb: %0d errors", errors);
      $display("RESET ENTRY FAIL");
      $fatal(1, "entry_tb: failed");
    end
    $display("RESET ENTRY PASS");
    $finish;
  end

  initial begin
    #5us;
    $display("RESET ENTRY FAIL");
    $fatal(1, "entry_tb: watchdog expired");
  end

endmodule
