// Snowdrop-KFS testbench

`timescale 1ns/1ps

module snowdrop_kfs_tb;

  // Sizes
  localparam int CHANNELS = 5;
  localparam int MAX_SEED_BEATS = 8192;
  localparam int MAX_STUB_BEATS = 8192;
  localparam int MAX_TRACK_BEATS = 8192;
  localparam int MAX_EVENTS = 1024;
  localparam int RANDOM_STREAMS = 10;
  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int EVENT_SEEDS = 128;
  localparam int EVENT_STUBS = 128;
  localparam int INTERVAL_LIMIT = 432;

  // Random streams
  localparam int RANDOM_TRACK = 5;
  localparam int RANDOM_MARKER = 6;
  localparam int RANDOM_SCENARIO = 7;
  localparam int RANDOM_BUS = 8;
  localparam int RANDOM_MISC = 9;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h4B465301;
  localparam logic [31:0] WINDOW_RESET = 32'h04000200;
  localparam logic [31:0] CUT_RESET = 32'h00000400;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CUT = 12'h020;
  localparam logic [11:0] ADDRESS_GENERATION = 12'h024;
  localparam logic [11:0] ADDRESS_APPLIED = 12'h028;
  localparam logic [11:0] ADDRESS_COUNTS = 12'h02C;

  // Configuration sets
  localparam int SET_A = 0;
  localparam int SET_B = 1;
  localparam int SET_RESET = 2;
  localparam int SET_UNKNOWN = -1;

  localparam logic [96:0] ABORT_BEAT = {1'b1, 96'h100};

  // Run selection
  string test_name = "basic";
  string case_name = "";
  string case_root = "tests/cases";
  int unsigned run_seed = 1;
  real core_period_ns = 1.0396;
  real fabric_period_ns = 4.0;
  int repeats = 1;
  int short_reset_cycles = 1;

  // Run knobs
  int gap_percent [CHANNELS];
  int track_stall_percent = 0;
  int track_burst_percent = 0;
  bit deferred_compare = 1'b0;
  int primary_set = SET_A;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // Streams: channel 0 carries seeds, channels 1 to 4 the stub layers
  logic channel_valid [CHANNELS];
  logic channel_ready [CHANNELS];
  logic channel_last [CHANNELS];
  logic [111:0] channel_data [CHANNELS];
  logic track_valid;
  logic track_ready = 1'b0;
  logic track_last;
  logic [95:0] track_data;

  // Event marker
  logic event_sync_in = 1'b0;
  logic [7:0] event_number_in = 8'h00;
  logic event_sync_out;
  logic [7:0] event_number_out;

  // Configuration bus
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h000;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'h0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // Scan held off
  logic scan_enable = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  snowdrop_kfs dut (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .fabric_clk       (fabric_clk),
      .fabric_rst_n     (fabric_rst_n),
      .seed_valid       (channel_valid[0]),
      .seed_ready       (channel_ready[0]),
      .seed_last        (channel_last[0]),
      .seed_data        (channel_data[0]),
      .stub0_valid      (channel_valid[1]),
      .stub0_ready      (channel_ready[1]),
      .stub0_last       (channel_last[1]),
      .stub0_data       (channel_data[1][47:0]),
      .stub1_valid      (channel_valid[2]),
      .stub1_ready      (channel_ready[2]),
      .stub1_last       (channel_last[2]),
      .stub1_data       (channel_data[2][47:0]),
      .stub2_valid      (channel_valid[3]),
      .stub2_ready      (channel_ready[3]),
      .stub2_last       (channel_last[3]),
      .stub2_data       (channel_data[3][47:0]),
      .stub3_valid      (channel_valid[4]),
      .stub3_ready      (channel_ready[4]),
      .stub3_last       (channel_last[4]),
      .stub3_data       (channel_data[4][47:0]),
      .track_valid      (track_valid),
      .track_ready      (track_ready),
      .track_last       (track_last),
      .track_data       (track_data),
      .event_sync_in    (event_sync_in),
      .event_number_in  (event_number_in),
      .event_sync_out   (event_sync_out),
      .event_number_out (event_number_out),
      .ahb_hsel         (ahb_hsel),
      .ahb_haddr        (ahb_haddr),
      .ahb_htrans       (ahb_htrans),
      .ahb_hwrite       (ahb_hwrite),
      .ahb_hsize        (ahb_hsize),
      .ahb_hwdata       (ahb_hwdata),
      .ahb_hready       (ahb_hready),
      .ahb_hreadyout    (ahb_hreadyout),
      .ahb_hrdata       (ahb_hrdata),
      .ahb_hresp        (ahb_hresp),
      .scan_enable      (scan_enable),
      .scan_in          (scan_in),
      .scan_out         (scan_out)
  );

  int ahb_errors;

  ahb_lite_checker bus_checker (
      .fabric_clk    (fabric_clk),
      .fabric_rst_n  (fabric_rst_n),
      .ahb_hsel      (ahb_hsel),
      .ahb_htrans    (ahb_htrans),
      .ahb_hready    (ahb_hready),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .error_count   (ahb_errors)
  );

  // Clocks

  initial begin
    real high_ns;
    real low_ns;
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(core_period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    #(0.1);
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    real phase_ns;
    #(0.1);
    phase_ns = 0.3 + real'(run_seed % 31) * 0.11;
    #(phase_ns);
    forever begin
      #(fabric_period_ns / 2.0) fabric_clk = 1'b1;
      #(fabric_period_ns / 2.0) fabric_clk = 1'b0;
    end
  end

  // Errors and random numbers

  int error_count = 0;
  int note_count = 0;
  bit run_finished = 1'b0;

  task automatic finish_run();
    int total;
    total = error_count + ahb_errors;
    run_finished = 1'b1;
    $display("[%0t] summary: test %s, case %s, %0d errors, %0d notes", $realtime, test_name, case_name, total,
             note_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    error_count++;
    $display("[%0t] ERROR %s: %s", $realtime, test_name, message);
    if (error_count + ahb_errors >= MAX_ERRORS) begin
      $display("[%0t] stopping after %0d errors", $realtime, error_count + ahb_errors);
      finish_run();
    end
  endtask

  task automatic note(string message);
    note_count++;
    $display("[%0t] note: %s", $realtime, message);
  endtask

  int unsigned random_state [RANDOM_STREAMS];

  function automatic int unsigned next_random(int stream);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic bit chance(int stream, int percent);
    return (next_random(stream) % 100) < percent;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(next_random(stream) % (high - low + 1));
  endfunction

  // Vectors

  logic [115:0] seed_file [MAX_SEED_BEATS];
  logic [51:0] stub0_file [MAX_STUB_BEATS];
  logic [51:0] stub1_file [MAX_STUB_BEATS];
  logic [51:0] stub2_file [MAX_STUB_BEATS];
  logic [51:0] stub3_file [MAX_STUB_BEATS];
  logic [99:0] track_a_file [MAX_TRACK_BEATS];
  logic [99:0] track_b_file [MAX_TRACK_BEATS];
  logic [111:0] event_file [MAX_EVENTS];
  logic [35:0] meta_file [16];
  logic [35:0] config_a_file [16];
  logic [35:0] config_b_file [16];
  logic [35:0] config_next_file [16];
  logic [35:0] counts_file [16];

  // Cases of a run, sent one after another as groups of events
  localparam int MAX_GROUPS = 8;
  int group_total = 0;
  string group_name [MAX_GROUPS];
  int group_first [MAX_GROUPS + 1];
  logic [35:0] group_counts [MAX_GROUPS][2];

  int channel_total [CHANNELS];
  int track_total = 0;
  int event_total = 0;
  int config_sets = 1;
  int event_number [MAX_EVENTS];
  int event_first [CHANNELS][MAX_EVENTS + 1];
  int track_first [MAX_EVENTS + 1];
  logic [31:0] set_value [3][5];
  int seeds_over [MAX_EVENTS];
  int stubs_over [MAX_EVENTS][4];
  int dropped [MAX_EVENTS][2];
  int lead_in_number = 0;
  logic [111:0] lead_in_junk [CHANNELS];

  function automatic string case_file(string folder, string name);
    return {case_root, "/", folder, "/", name};
  endfunction

  function automatic int count_entries(input logic [35:0] values [16]);
    int count = 0;
    for (int i = 0; i < 16; i++) begin
      if (values[i][35:32] == 4'h0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [112:0] file_beat(int channel, int index);
    logic [51:0] stub;
    if (channel == 0) begin
      return seed_file[index][112:0];
    end
    case (channel)
      1: stub = stub0_file[index];
      2: stub = stub1_file[index];
      3: stub = stub2_file[index];
      default: stub = stub3_file[index];
    endcase
    return {stub[48], 64'h0, stub[47:0]};
  endfunction

  // Beat of the sent stream; index -1 is the delimiter that the intake drops after reset
  function automatic logic [112:0] channel_beat(int channel, int index);
    if (index < 0) begin
      return {1'b1, lead_in_junk[channel][111:8], 8'(lead_in_number)};
    end
    return file_beat(channel, index % channel_total[channel]);
  endfunction

  function automatic int sent_total(int channel);
    return channel_total[channel] * repeats;
  endfunction

  function automatic int events_in_run();
    return event_total * repeats;
  endfunction

  // Event that a sent beat belongs to, counted over the repeats
  function automatic int event_of_beat(int channel, int index);
    int base;
    int low;
    int high;
    if (index < 0) begin
      return -1;
    end
    base = index % channel_total[channel];
    low = 0;
    high = event_total - 1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (event_first[channel][middle] <= base) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end
    return (index / channel_total[channel]) * event_total + low;
  endfunction

  function automatic int first_index(int channel, int event_index);
    return (event_index / event_total) * channel_total[channel] + event_first[channel][event_index % event_total];
  endfunction

  function automatic int delimiter_index(int channel, int event_index);
    return (event_index / event_total) * channel_total[channel] + event_first[channel][event_index % event_total + 1] - 1;
  endfunction

  function automatic int beats_in_event(int channel, int base_event);
    return event_first[channel][base_event + 1] - event_first[channel][base_event] - 1;
  endfunction

  function automatic int tracks_in_event(int base_event);
    return track_first[base_event + 1] - track_first[base_event];
  endfunction

  function automatic logic [96:0] expected_beat(int set, int base_event, int offset);
    int index;
    index = track_first[base_event] + offset;
    if (set == SET_B) begin
      return track_b_file[index][96:0];
    end
    return track_a_file[index][96:0];
  endfunction

  // Screen arithmetic, used for the dropped-stub count

  function automatic longint saturate(longint value);
    if (value > 131071) begin
      return 131071;
    end
    if (value < -131072) begin
      return -131072;
    end
    return value;
  endfunction

  function automatic longint residual(longint x0, longint x1, longint r, longint m);
    longint projection;
    projection = saturate(x0 + saturate((x1 * r) >>> 12));
    return saturate(m - projection);
  endfunction

  function automatic bit in_window(logic [111:0] seed, logic [47:0] stub, logic [31:0] window);
    longint phi0;
    longint curv;
    longint z0;
    longint tanl;
    longint phi;
    longint z;
    longint r;
    longint res_phi;
    longint res_z;
    phi0 = $signed(seed[17:0]);
    curv = $signed(seed[35:18]);
    z0 = $signed(seed[53:36]);
    tanl = $signed(seed[71:54]);
    phi = $signed(stub[17:0]);
    z = $signed(stub[35:18]);
    r = longint'(stub[47:36]);
    res_phi = residual(phi0, curv, r, phi);
    res_z = residual(z0, tanl, r, z);
    if (res_phi < 0) begin
      res_phi = -res_phi;
    end
    if (res_z < 0) begin
      res_z = -res_z;
    end
    return res_phi <= longint'(window[15:0]) && res_z <= longint'(window[31:16]);
  endfunction

  function automatic int screen_dropped(int base_event, int set);
    int total = 0;
    int seeds;
    seeds = beats_in_event(0, base_event);
    if (seeds > EVENT_SEEDS) begin
      seeds = EVENT_SEEDS;
    end
    for (int s = 0; s < seeds; s++) begin
      logic [111:0] seed;
      seed = seed_file[event_first[0][base_event] + s][111:0];
      for (int layer = 0; layer < 4; layer++) begin
        int stored;
        int pointer;
        int count;
        int kept;
        stored = beats_in_event(layer + 1, base_event);
        if (stored > EVENT_STUBS) begin
          stored = EVENT_STUBS;
        end
        pointer = int'(seed[72 + 10 * layer +: 7]);
        count = int'(seed[79 + 10 * layer +: 3]);
        kept = 0;
        for (int k = 0; k < count; k++) begin
          logic [112:0] stub;
          if (pointer + k < stored) begin
            stub = file_beat(layer + 1, event_first[layer + 1][base_event] + pointer + k);
            if (in_window(seed, stub[47:0], set_value[set][layer])) begin
              kept++;
            end
          end
        end
        if (kept > 2) begin
          total += kept - 2;
        end
      end
    end
    return total;
  endfunction

  function automatic int saturate_count(int value);
    return (value > 255) ? 255 : value;
  endfunction

  function automatic int classify(logic [31:0] values [5]);
    bit same_a = 1'b1;
    bit same_b = 1'b1;
    for (int r = 0; r < 5; r++) begin
      if (values[r] !== set_value[SET_A][r]) begin
        same_a = 1'b0;
      end
      if (values[r] !== set_value[SET_B][r]) begin
        same_b = 1'b0;
      end
    end
    if (same_a) begin
      return SET_A;
    end
    if (same_b && config_sets > 1) begin
      return SET_B;
    end
    return SET_UNKNOWN;
  endfunction

  // Split the case plusarg at its commas
  task automatic split_cases();
    int start = 0;
    group_total = 0;
    for (int i = 0; i <= case_name.len(); i++) begin
      if (i == case_name.len() || case_name[i] == ",") begin
        if (group_total == MAX_GROUPS || i == start) begin
          fail($sformatf("case list %s: at most %0d names, none empty", case_name, MAX_GROUPS));
          finish_run();
          return;
        end
        group_name[group_total] = case_name.substr(start, i - 1);
        group_total++;
        start = i + 1;
      end
    end
  endtask

  // Append one case's vectors behind those already loaded
  task automatic load_group(int group);
    string folder;
    int beats [CHANNELS];
    int tracks;
    int events;
    int sets;
    folder = group_name[group];
    for (int i = 0; i < 16; i++) begin
      meta_file[i] = 36'hF_0000_0000;
      config_next_file[i] = 36'hF_0000_0000;
      counts_file[i] = 36'hF_0000_0000;
    end
    $readmemh(case_file(folder, "meta.hex"), meta_file);
    if (count_entries(meta_file) < 8) begin
      fail($sformatf("%s holds %0d values, 8 are needed", case_file(folder, "meta.hex"), count_entries(meta_file)));
      finish_run();
      return;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      beats[channel] = int'(meta_file[channel][31:0]);
    end
    tracks = int'(meta_file[5][31:0]);
    events = int'(meta_file[6][31:0]);
    sets = int'(meta_file[7][31:0]);
    if (channel_total[0] + beats[0] > MAX_SEED_BEATS || track_total + tracks > MAX_TRACK_BEATS
        || event_total + events > MAX_EVENTS || events < 1) begin
      fail("case is larger than the testbench arrays");
      finish_run();
      return;
    end
    for (int channel = 1; channel < CHANNELS; channel++) begin
      if (channel_total[channel] + beats[channel] > MAX_STUB_BEATS) begin
        fail("case is larger than the testbench arrays");
        finish_run();
        return;
      end
    end
    if (group > 0 && (sets > 1 || config_sets > 1)) begin
      fail("cases sent in one run must have one configuration set each");
      finish_run();
      return;
    end

    $readmemh(case_file(folder, "seeds.hex"), seed_file, channel_total[0], channel_total[0] + beats[0] - 1);
    $readmemh(case_file(folder, "stub0.hex"), stub0_file, channel_total[1], channel_total[1] + beats[1] - 1);
    $readmemh(case_file(folder, "stub1.hex"), stub1_file, channel_total[2], channel_total[2] + beats[2] - 1);
    $readmemh(case_file(folder, "stub2.hex"), stub2_file, channel_total[3], channel_total[3] + beats[3] - 1);
    $readmemh(case_file(folder, "stub3.hex"), stub3_file, channel_total[4], channel_total[4] + beats[4] - 1);
    $readmemh(case_file(folder, "tracks.hex"), track_a_file, track_total, track_total + tracks - 1);
    $readmemh(case_file(folder, "events.hex"), event_file, event_total, event_total + events - 1);
    $readmemh(case_file(folder, "counts.hex"), counts_file);
    if (group == 0) begin
      config_sets = sets;
      $readmemh(case_file(folder, "config.hex"), config_a_file);
      if (config_sets > 1) begin
        $readmemh(case_file(folder, "tracks_b.hex"), track_b_file, 0, tracks - 1);
        $readmemh(case_file(folder, "config_b.hex"), config_b_file);
      end
    end else begin
      $readmemh(case_file(folder, "config.hex"), config_next_file);
      if (config_next_file != config_a_file) begin
        fail($sformatf("case %s has another configuration than case %s", folder, group_name[0]));
        finish_run();
        return;
      end
    end

    // Place the case's events behind the earlier ones
    for (int e = event_total; e < event_total + events; e++) begin
      event_number[e] = int'(event_file[e][103:96]);
      event_first[0][e] = int'(event_file[e][95:80]) + channel_total[0];
      for (int layer = 0; layer < 4; layer++) begin
        event_first[layer + 1][e] = int'(event_file[e][79 - 16 * layer -: 16]) + channel_total[layer + 1];
      end
      track_first[e] = int'(event_file[e][15:0]) + track_total;
    end
    group_first[group] = event_total;
    event_total += events;
    group_first[group + 1] = event_total;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_total[channel] += beats[channel];
    end
    track_total += tracks;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      event_first[channel][event_total] = channel_total[channel];
    end
    track_first[event_total] = track_total;
    group_counts[group][0] = counts_file[0];
    group_counts[group][1] = counts_file[1];
  endtask

  task automatic load_case();
    int loaded;
    int stub_count [4];
    for (int i = 0; i < 16; i++) begin
      config_a_file[i] = 36'hF_0000_0000;
      config_b_file[i] = 36'hF_0000_0000;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_total[channel] = 0;
    end
    track_total = 0;
    event_total = 0;
    split_cases();
    if (group_total > 1 && repeats > 1) begin
      fail("a run with several cases makes one pass");
      finish_run();
    end
    for (int group = 0; group < group_total && !run_finished; group++) begin
      load_group(group);
    end
    if (run_finished) begin
      return;
    end
    loaded = count_entries(config_a_file);
    if (loaded != 5 || (config_sets > 1 && count_entries(config_b_file) != 5)) begin
      fail("a configuration file must hold WINDOW0 to WINDOW3 and CHI2_CUT");
      finish_run();
    end
    for (int r = 0; r < 5; r++) begin
      set_value[SET_A][r] = config_a_file[r][31:0];
      set_value[SET_B][r] = (config_sets > 1) ? config_b_file[r][31:0] : config_a_file[r][31:0];
      set_value[SET_RESET][r] = (r < 4) ? WINDOW_RESET : CUT_RESET;
    end

    // Check the framing of the vectors
    for (int e = 0; e < event_total; e++) begin
      logic [112:0] beat;
      logic [96:0] track;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        beat = file_beat(channel, event_first[channel][e + 1] - 1);
        if (beat[112] !== 1'b1 || int'(beat[7:0]) != event_number[e]) begin
          fail($sformatf("vectors: channel %0d of event %0d does not end with its delimiter", channel, event_number[e]));
        end
      end
      track = track_a_file[track_first[e + 1] - 1][96:0];
      if (track !== {1'b1, 88'h0, 8'(event_number[e])}) begin
        fail($sformatf("vectors: tracks of event %0d do not end with its delimiter", event_number[e]));
      end
    end

    // Count the discards and drops of each event
    for (int e = 0; e < event_total; e++) begin
      int seeds;
      seeds = beats_in_event(0, e);
      seeds_over[e] = (seeds > EVENT_SEEDS) ? seeds - EVENT_SEEDS : 0;
      for (int layer = 0; layer < 4; layer++) begin
        stub_count[layer] = beats_in_event(layer + 1, e);
        stubs_over[e][layer] = (stub_count[layer] > EVENT_STUBS) ? stub_count[layer] - EVENT_STUBS : 0;
      end
      dropped[e][SET_A] = screen_dropped(e, SET_A);
      dropped[e][SET_B] = (config_sets > 1) ? screen_dropped(e, SET_B) : dropped[e][SET_A];
    end

    // Compare the counts of one pass of each case with the model's
    for (int group = 0; group < group_total; group++) begin
      for (int set = 0; set < config_sets; set++) begin
        int seeds_total = 0;
        int stubs_total = 0;
        int dropped_total = 0;
        logic [31:0] expected;
        for (int e = group_first[group]; e < group_first[group + 1]; e++) begin
          seeds_total += seeds_over[e];
          dropped_total += dropped[e][set];
          for (int layer = 0; layer < 4; layer++) begin
            stubs_total += stubs_over[e][layer];
          end
        end
        expected = {8'(saturate_count(dropped_total)), 8'(saturate_count(seeds_total)), 8'(saturate_count(stubs_total)), 8'h00};
        if (group_counts[group][set][35:32] != 4'h0 || expected !== group_counts[group][set][31:0]) begin
          fail($sformatf("vectors: COUNTS of case %s, set %0d, from the screen rules is %08h, counts.hex holds %09h",
                         group_name[group], set, expected, group_counts[group][set]));
        end
      end
    end

    lead_in_number = (event_number[0] + 255) % 256;
    $display("[%0t] case %s: %0d events, %0d seed beats, stub beats %0d %0d %0d %0d, %0d track beats, %0d configuration sets, %0d passes",
             $realtime, case_name, event_total, channel_total[0], channel_total[1], channel_total[2], channel_total[3],
             channel_total[4], track_total, config_sets, repeats);
  endtask

  // Core domain: reset edges, senders, track receiver and monitors

  int core_edge = 0;
  int core_fall_edge = 1;
  int core_rise_edge = 0;
  int core_reset_start = 5;
  logic core_rst_n_sampled = 1'b0;
  bit core_in_reset = 1'b0;
  int core_resets = 0;
  int last_progress_edge = 0;

  // Senders
  int next_index [CHANNELS];
  int pause_at [CHANNELS];
  bit sender_hold = 1'b0;
  int hold_edge = 0;
  bit sender_force = 1'b0;
  bit first_pending [CHANNELS];
  int first_after_reset [CHANNELS];
  int check_accept_edge [CHANNELS];
  int skip_event [CHANNELS];
  bit event_discarded [MAX_EVENTS];

  // Track receiver
  bit track_abort_pending = 1'b1;
  bit track_resume_pending = 1'b0;
  int track_event = 0;
  int track_offset = 0;
  int tracks_checked = 0;
  int resume_event = 0;
  int mismatch_low = 0;
  int mismatch_high = 0;
  bit tracks_done = 1'b0;
  int track_burst = 0;
  int delimiter_edge [MAX_EVENTS];
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [96:0] previous_beat = '0;

  // Event marker
  logic [8:0] marker_sent [2];
  int marker_in_core_reset = 0;
  int marker_after_core_reset = 0;
  int marker_in_fabric_reset = 0;
  int marker_after_fabric_reset = 0;
  int fabric_rise_core_edge = -100;
  logic fabric_rst_n_seen = 1'b0;

  typedef struct {
    int event_index;
    int offset;
    logic [96:0] beat;
  } received_t;

  received_t deferred [$];

  function automatic string channel_name(int channel);
    return (channel == 0) ? "seed" : $sformatf("stub%0d", channel - 1);
  endfunction

  function automatic string beat_text(logic [96:0] beat);
    return $sformatf("last=%0b data=%024h", beat[96], beat[95:0]);
  endfunction

  // Compare one received beat with the expected stream
  task automatic check_track(logic [96:0] beat, int this_edge);
    int base;
    int length;
    logic [96:0] expected;
    if (track_event >= events_in_run()) begin
      fail($sformatf("track beat after the last event: %s", beat_text(beat)));
      return;
    end
    base = track_event % event_total;
    length = tracks_in_event(base);
    if (track_offset >= length) begin
      fail($sformatf("event %0d (0x%02h): more than %0d beats, got %s", track_event, event_number[base], length, beat_text(beat)));
      return;
    end
    expected = expected_beat(primary_set, base, track_offset);
    if (deferred_compare && !expected[96]) begin
      if (beat[96]) begin
        fail($sformatf("event %0d (0x%02h) beat %0d of %0d: expected a track, got %s", track_event, event_number[base],
                       track_offset, length, beat_text(beat)));
      end
      deferred.push_back('{track_event, track_offset, beat});
    end else if (beat !== expected) begin
      fail($sformatf("event %0d (0x%02h) beat %0d of %0d: expected %s, got %s", track_event, event_number[base], track_offset,
                     length, beat_text(expected), beat_text(beat)));
    end
    tracks_checked++;
    if (beat[96] || expected[96]) begin
      if (track_event < MAX_EVENTS) begin
        delimiter_edge[track_event] = this_edge;
      end
      $display("[%0t] event %0d (0x%02h) out: %0d tracks, core cycle %0d", $realtime, track_event, event_number[base],
               length - 1, this_edge);
      track_event++;
      while (track_event < events_in_run() && event_discarded[track_event]) begin
        track_event++;
      end
      track_offset = 0;
      if (track_event >= events_in_run()) begin
        tracks_done = 1'b1;
      end
    end else begin
      track_offset++;
    end
  endtask

  // Event number a is newer than b, modulo 256
  function automatic bit newer(int a, int b);
    return ((a - b + 256) % 256) >= 1 && ((a - b + 256) % 256) <= 127;
  endfunction

  // Replay the admission rule on the first event each intake stored after the core reset
  task automatic resume_tracks();
    int heads [CHANNELS];
    int decisions = 0;
    int discards = 0;
    bit equal = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (first_pending[channel]) begin
        fail($sformatf("tracks leave before %s delivered a beat after the core reset", channel_name(channel)));
      end
      heads[channel] = event_of_beat(channel, first_after_reset[channel]) + 1;
    end
    while (!equal && decisions < 16) begin
      int newest;
      newest = 0;
      for (int channel = 1; channel < CHANNELS; channel++) begin
        if (newer(event_number[heads[channel] % event_total], event_number[heads[newest] % event_total])) begin
          newest = channel;
        end
      end
      equal = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (newer(event_number[heads[newest] % event_total], event_number[heads[channel] % event_total])) begin
          heads[channel]++;
          discards++;
          equal = 1'b0;
        end
      end
      if (!equal) begin
        decisions++;
      end
    end
    for (int channel = 1; channel < CHANNELS; channel++) begin
      if (heads[channel] != heads[0]) begin
        fail($sformatf("after the core reset the intakes pair events %0d and %0d, which carry one number", heads[0],
                       heads[channel]));
      end
    end
    resume_event = heads[0];
    mismatch_low = (decisions > 0) ? 1 : 0;
    mismatch_high = discards;
    track_event = resume_event;
    while (track_event < events_in_run() && event_discarded[track_event]) begin
      track_event++;
    end
    track_offset = 0;
    $display("[%0t] tracks resume at event %0d after the abort delimiter, %0d heads discarded on mismatch", $realtime,
             resume_event, discards);
  endtask

  always @(posedge core_clk) begin
    int this_edge;
    logic [96:0] beat;
    this_edge = core_edge + 1;
    core_edge = this_edge;

    // Follow the reset port
    if (!core_rst_n && core_rst_n_sampled) begin
      core_fall_edge = this_edge;
      core_reset_start = this_edge + 4;
    end
    if (core_rst_n && !core_rst_n_sampled) begin
      core_rise_edge = this_edge;
    end
    core_rst_n_sampled = core_rst_n;
    if (core_fall_edge > core_rise_edge) begin
      core_in_reset = this_edge >= core_fall_edge + 4;
    end else begin
      core_in_reset = this_edge >= core_fall_edge + 4 && this_edge <= core_rise_edge + 2;
    end

    // A beat that moves at edge 4 after the fall fails the reset check below and still counts as sent before the reset
    if (this_edge == core_reset_start) begin
      track_abort_pending = 1'b1;
      track_resume_pending = 1'b0;
      core_resets++;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        first_pending[channel] = 1'b1;
      end
    end

    // Event marker, one register stage with no reset
    if (this_edge >= 4) begin
      if ({event_sync_out, event_number_out} !== marker_sent[1]) begin
        fail($sformatf("event marker out %b/%02h, in one cycle earlier %b/%02h", event_sync_out, event_number_out,
                       marker_sent[1][8], marker_sent[1][7:0]));
      end
    end

    // Count the marker checks made in each reset alone and in the cycles right after it
    if (fabric_rst_n && !fabric_rst_n_seen) begin
      fabric_rise_core_edge = this_edge;
    end
    fabric_rst_n_seen = fabric_rst_n;
    if (this_edge >= 6 && fabric_rst_n === 1'b1 && (!core_rst_n || core_in_reset)) begin
      marker_in_core_reset++;
    end
    if (this_edge >= 6 && core_resets > 0 && core_rise_edge > core_fall_edge && this_edge >= core_rise_edge + 3
        && this_edge <= core_rise_edge + 5) begin
      marker_after_core_reset++;
    end
    if (this_edge >= 6 && core_rst_n === 1'b1 && !core_in_reset && fabric_rst_n === 1'b0) begin
      marker_in_fabric_reset++;
    end
    if (this_edge >= 6 && fabric_rise_core_edge > 6 && this_edge <= fabric_rise_core_edge + 4) begin
      marker_after_fabric_reset++;
    end
    marker_sent[1] = marker_sent[0];
    marker_sent[0] = {chance(RANDOM_MARKER, 20), 8'(next_random(RANDOM_MARKER))};
    event_sync_in <= marker_sent[0][8];
    event_number_in <= marker_sent[0][7:0];

    // Check ready and valid in reset; gate-level runs start from random state, so the first reset is judged from edge 6
    if (core_in_reset && this_edge >= 6) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel_ready[channel] !== 1'b0) begin
          fail($sformatf("%s_ready is %b when sampled at edge %0d after core_rst_n fell, while the core is in reset",
                         channel_name(channel), channel_ready[channel], this_edge - core_fall_edge + 1));
        end
      end
      if (track_valid !== 1'b0) begin
        fail($sformatf("track_valid is %b when sampled at edge %0d after core_rst_n fell, while the core is in reset",
                       track_valid, this_edge - core_fall_edge + 1));
      end
    end
    if (core_rise_edge > core_fall_edge && this_edge == core_rise_edge + 3) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel_ready[channel] !== 1'b0) begin
          fail($sformatf("%s_ready is high when sampled at edge 4 after core_rst_n rose, it must rise at edge 4",
                         channel_name(channel)));
        end
      end
    end
    if (core_rise_edge > core_fall_edge && this_edge == core_rise_edge + 4) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel_ready[channel] !== 1'b1) begin
          fail($sformatf("%s_ready is %b when sampled at edge 5 after core_rst_n rose, it must rise at edge 4",
                         channel_name(channel), channel_ready[channel]));
        end
      end
    end

    // Track stream rules
    beat = {track_last, track_data};
    if (previous_valid && !previous_ready && core_rst_n && !core_in_reset) begin
      if (track_valid !== 1'b1) begin
        fail("track_valid fell before the beat was taken");
      end else if (beat !== previous_beat) begin
        fail($sformatf("track beat changed while waiting for ready: %s became %s", beat_text(previous_beat), beat_text(beat)));
      end
    end
    previous_valid = track_valid;
    previous_ready = track_ready;
    previous_beat = beat;

    // Receive a track beat
    if (track_valid === 1'b1 && track_ready === 1'b1) begin
      last_progress_edge = this_edge;
      if (track_abort_pending) begin
        if (beat !== ABORT_BEAT) begin
          fail($sformatf("first track beat after a core reset must be the abort delimiter, got %s", beat_text(beat)));
        end else begin
          $display("[%0t] abort delimiter at core cycle %0d", $realtime, this_edge);
        end
        track_abort_pending = 1'b0;
        track_resume_pending = 1'b1;
      end else begin
        if (track_resume_pending) begin
          track_resume_pending = 1'b0;
          resume_tracks();
        end
        check_track(beat, this_edge);
      end
    end

    // Offer track_ready, never before the first reset has acted
    if (this_edge < 6) begin
      track_ready <= 1'b0;
    end else if (track_burst > 0) begin
      track_burst--;
      track_ready <= 1'b0;
    end else if (chance(RANDOM_TRACK, track_burst_percent)) begin
      track_burst = random_range(RANDOM_TRACK, 20, 300);
      track_ready <= 1'b0;
    end else begin
      track_ready <= !chance(RANDOM_TRACK, track_stall_percent);
    end

    // Release held senders in the first cycle after the internal reset ends
    if (sender_hold && core_fall_edge > hold_edge && core_rise_edge > core_fall_edge && this_edge >= core_rise_edge + 2) begin
      sender_hold = 1'b0;
      sender_force = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_accept_edge[channel] = core_rise_edge + 4;
      end
    end

    // Senders
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [112:0] offer;
      bit send;
      if (channel_valid[channel] === 1'b1 && channel_ready[channel] === 1'b1) begin
        last_progress_edge = this_edge;
        if (first_pending[channel]) begin
          first_pending[channel] = 1'b0;
          first_after_reset[channel] = next_index[channel];
          if (core_resets > 1) begin
            $display("[%0t] %s: first beat after the core reset is %0d (event %0d), edge %0d after core_rst_n rose",
                     $realtime, channel_name(channel), next_index[channel], event_of_beat(channel, next_index[channel]),
                     this_edge - core_rise_edge + 1);
          end
          if (check_accept_edge[channel] > 0 && this_edge != check_accept_edge[channel]) begin
            fail($sformatf("%s: beat offered after the reset was taken at edge %0d after core_rst_n rose, expected edge 5",
                           channel_name(channel), this_edge - core_rise_edge + 1));
          end
          check_accept_edge[channel] = 0;
        end
        next_index[channel]++;
      end
      if (channel_valid[channel] === 1'b1 && channel_ready[channel] !== 1'b1 && !sender_hold) begin
        send = 1'b1;
      end else begin
        if (skip_event[channel] >= 0 && next_index[channel] == first_index(channel, skip_event[channel])) begin
          next_index[channel] = delimiter_index(channel, skip_event[channel]) + 1;
        end
        send = !sender_hold && next_index[channel] < sent_total(channel) && next_index[channel] < pause_at[channel]
               && (sender_force || !chance(channel, gap_percent[channel]));
      end
      if (send) begin
        offer = channel_beat(channel, next_index[channel]);
        channel_valid[channel] <= 1'b1;
        channel_last[channel] <= offer[112];
        channel_data[channel] <= offer[111:0];
      end else begin
        channel_valid[channel] <= 1'b0;
        channel_last[channel] <= next_random(channel) % 2 == 1;
        channel_data[channel] <= {next_random(channel), next_random(channel), next_random(channel), next_random(channel)};
        if (check_accept_edge[channel] > 0 && sender_force) begin
          check_accept_edge[channel] = 0;
        end
      end
    end
    sender_force = 1'b0;

    // Watchdog
    if (this_edge - last_progress_edge > WATCHDOG_CYCLES && !run_finished) begin
      fail($sformatf("no beat moved for %0d core cycles; tracks at event %0d beat %0d, senders at %0d %0d %0d %0d %0d",
                     WATCHDOG_CYCLES, track_event, track_offset, next_index[0], next_index[1], next_index[2],
                     next_index[3], next_index[4]));
      finish_run();
    end
  end

  // Fabric domain: AHB-Lite master

  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    bit check;
    logic [31:0] expected;
    int id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_request;
  ahb_request_t data_request;
  bit address_active = 1'b0;
  bit data_active = 1'b0;
  bit ahb_enabled = 1'b0;
  bit ahb_idle_select = 1'b0;
  int ahb_next_id = 0;
  bit ahb_finished [4096];
  logic [31:0] ahb_result [4096];
  int ahb_transfers = 0;

  function automatic string register_name(logic [11:0] address);
    case ({address[11:2], 2'b00})
      12'h000: return "ID";
      12'h010: return "WINDOW0";
      12'h014: return "WINDOW1";
      12'h018: return "WINDOW2";
      12'h01C: return "WINDOW3";
      12'h020: return "CHI2_CUT";
      12'h024: return "GENERATION";
      12'h028: return "APPLIED";
      12'h02C: return "COUNTS";
      default: return $sformatf("unmapped 0x%03h", address);
    endcase
  endfunction

  always @(posedge fabric_clk) begin
    if (ahb_hready === 1'b1) begin
      // Finish the data phase
      if (data_active) begin
        ahb_result[data_request.id % 4096] = ahb_hrdata;
        ahb_finished[data_request.id % 4096] = 1'b1;
        ahb_transfers++;
        last_progress_edge = core_edge;
        if (data_request.check && ahb_hrdata !== data_request.expected) begin
          fail($sformatf("read of %s returned %08h, expected %08h", register_name(data_request.address), ahb_hrdata,
                         data_request.expected));
        end
      end

      // Move the address phase on
      data_active = address_active;
      data_request = address_request;
      if (address_active && address_request.write) begin
        ahb_hwdata <= address_request.wdata;
      end else begin
        ahb_hwdata <= next_random(RANDOM_BUS);
      end

      // Start the next address phase
      address_active = 1'b0;
      if (ahb_enabled && ahb_queue.size() > 0) begin
        address_request = ahb_queue.pop_front();
        ahb_hsel <= address_request.select;
        ahb_htrans <= address_request.trans;
        ahb_hwrite <= address_request.write;
        ahb_haddr <= address_request.address;
        ahb_hsize <= address_request.size;
        if (address_request.select && address_request.trans[1]) begin
          address_active = 1'b1;
        end else begin
          ahb_finished[address_request.id % 4096] = 1'b1;
        end
      end else begin
        ahb_hsel <= ahb_idle_select && chance(RANDOM_BUS, 50);
        ahb_htrans <= 2'b00;
        ahb_hwrite <= chance(RANDOM_BUS, 50);
        ahb_haddr <= 12'(next_random(RANDOM_BUS));
        ahb_hsize <= 3'd2;
      end
    end
  end

  function automatic bit ahb_quiet();
    return ahb_queue.size() == 0 && !address_active && !data_active;
  endfunction

  // Register mirror
  logic [31:0] fabric_mirror [5];
  int fabric_generation = 0;
  int setup_generation = 0;
  int generation_high = 0;
  int generation_set [256];

  function automatic int register_index(logic [11:0] address);
    case ({address[11:2], 2'b00})
      12'h010: return 0;
      12'h014: return 1;
      12'h018: return 2;
      12'h01C: return 3;
      12'h020: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic logic [11:0] register_address(int index);
    return (index < 4) ? 12'(12'h010 + 4 * index) : ADDRESS_CUT;
  endfunction

  function automatic logic [31:0] mirror_value(logic [11:0] address);
    int index;
    index = register_index(address);
    if (index >= 0) begin
      return fabric_mirror[index];
    end
    case ({address[11:2], 2'b00})
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_GENERATION: return 32'(fabric_generation);
      default: return 32'h0;
    endcase
  endfunction

  task automatic reset_mirror();
    for (int r = 0; r < 5; r++) begin
      fabric_mirror[r] = set_value[SET_RESET][r];
    end
    fabric_generation = 0;
    generation_set[0] = classify(fabric_mirror);
  endtask

  function automatic int ahb_push(bit select, logic [1:0] trans, bit write, logic [11:0] address, logic [2:0] size,
                                  logic [31:0] wdata, bit check, logic [31:0] expected, bit front = 1'b0);
    ahb_request_t request;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    request.check = check;
    request.expected = expected;
    request.id = ahb_next_id;
    ahb_finished[ahb_next_id % 4096] = 1'b0;
    ahb_next_id++;
    if (front) begin
      ahb_queue.push_front(request);
    end else begin
      ahb_queue.push_back(request);
    end
    return request.id;
  endfunction

  // Queue a write and follow its effect in the mirror
  function automatic int issue_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    int index;
    index = register_index(address);
    if (index >= 0 && size == 3'd2) begin
      fabric_mirror[index] = data;
      fabric_generation = (fabric_generation + 1) % 256;
      generation_set[fabric_generation] = classify(fabric_mirror);
      if (fabric_generation > generation_high) begin
        generation_high = fabric_generation;
      end
    end
    return ahb_push(1'b1, 2'b10, 1'b1, address, size, data, 1'b0, 32'h0);
  endfunction

  function automatic int issue_read_check(logic [11:0] address);
    return ahb_push(1'b1, 2'b10, 1'b0, address, 3'd2, 32'h0, 1'b1, mirror_value(address));
  endfunction

  task automatic ahb_wait(int id);
    int cycles = 0;
    while (!ahb_finished[id % 4096]) begin
      @(posedge fabric_clk);
      cycles++;
      if (cycles == 2000) begin
        fail($sformatf("AHB transfer %0d did not finish in 2000 fabric cycles", id));
        finish_run();
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_wait(issue_write(address, data, size));
  endtask

  task automatic check_register(logic [11:0] address);
    ahb_wait(issue_read_check(address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, input bit front = 1'b0);
    int id;
    id = ahb_push(1'b1, 2'b10, 1'b0, address, 3'd2, 32'h0, 1'b0, 32'h0, front);
    ahb_wait(id);
    value = ahb_result[id % 4096];
  endtask

  // Write the registers that differ from a set, back to back
  task automatic write_set(int set);
    int last_id = -1;
    for (int r = 0; r < 5; r++) begin
      if (fabric_mirror[r] !== set_value[set][r]) begin
        last_id = issue_write(register_address(r), set_value[set][r]);
      end
    end
    if (last_id >= 0) begin
      ahb_wait(last_id);
    end
  endtask

  // Rewrite CHI2_CUT with its own value until GENERATION passes a number
  task automatic raise_generation(int target);
    int last_id = -1;
    while (fabric_generation < target && fabric_generation < 250) begin
      last_id = issue_write(ADDRESS_CUT, fabric_mirror[4]);
    end
    if (last_id >= 0) begin
      ahb_wait(last_id);
    end
  endtask

  // APPLIED records

  bit polling_enabled = 1'b0;
  bit polling_busy = 1'b0;
  logic [31:0] applied_last = 32'h0;
  int record_event [$];
  int record_set [$];
  int record_generation [$];

  task automatic note_applied(logic [31:0] value);
    int start;
    int stop;
    int found;
    if (!value[16] || value[16:0] == applied_last[16:0]) begin
      return;
    end
    applied_last = value;

    // Look for the event between the oldest one still in flight and the newest one that every stream has delivered
    start = (record_event.size() > 0) ? record_event[record_event.size() - 1] : resume_event;
    if (track_event - 4 > start) begin
      start = track_event - 4;
    end
    stop = events_in_run() - 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (event_of_beat(channel, next_index[channel] - 1) < stop) begin
        stop = event_of_beat(channel, next_index[channel] - 1);
      end
    end
    found = -1;
    for (int v = start; v <= stop && found < 0; v++) begin
      if (event_number[v % event_total] == int'(value[15:8])) begin
        found = v;
      end
    end
    if (found < 0) begin
      fail($sformatf("APPLIED %08h names event 0x%02h, which is not among events %0d to %0d", value, value[15:8], start,
                     stop));
      return;
    end
    record_event.push_back(found);
    record_generation.push_back(int'(value[7:0]));
    record_set.push_back(generation_set[value[7:0]]);
    $display("[%0t] APPLIED: generation %0d (set %0d) from event %0d (0x%02h)", $realtime, value[7:0],
             generation_set[value[7:0]], found, value[15:8]);
  endtask

  // Poll APPLIED ahead of queued writes, so that a record is seen before the next one replaces it
  initial begin : applied_poller
    int polls = 0;
    logic [31:0] value;
    forever begin
      @(negedge fabric_clk);
      if (polling_enabled && !run_finished) begin
        polling_busy = 1'b1;
        read_register(ADDRESS_APPLIED, value, 1'b1);
        note_applied(value);
        polls++;
        if (ahb_queue.size() == 0 && polls % 16 == 0) begin
          check_register(ADDRESS_GENERATION);
        end
        if (ahb_queue.size() == 0 && polls % 16 == 8) begin
          check_register(ADDRESS_ID);
        end
        polling_busy = 1'b0;
      end
    end
  end

  task automatic quiesce_bus();
    polling_enabled = 1'b0;
    while (polling_busy || !ahb_quiet()) begin
      @(negedge fabric_clk);
    end
  endtask

  function automatic int set_of_event(int event_index);
    int set;
    set = primary_set;
    for (int i = 0; i < record_event.size(); i++) begin
      if (record_event[i] <= event_index) begin
        set = record_set[i];
      end
    end
    return set;
  endfunction

  // Resets

  task automatic core_reset_pulse(bit hold_senders, int low_cycles);
    @(negedge core_clk);
    sender_hold = hold_senders;
    hold_edge = core_edge;
    @(posedge core_clk);
    #(real'(random_range(RANDOM_SCENARIO, 50, 950)) * core_period_ns / 1000.0);
    core_rst_n = 1'b0;
    $display("[%0t] core reset asserted for %0d cycles, senders at beats %0d %0d %0d %0d %0d, tracks at event %0d beat %0d",
             $realtime, low_cycles, next_index[0], next_index[1], next_index[2], next_index[3], next_index[4], track_event,
             track_offset);

    // Read the fabric's registers while the core is in reset; each read must answer with no wait state
    if (ahb_enabled) begin
      void'(issue_read_check(ADDRESS_ID));
      for (int r = 0; r < 5; r++) begin
        void'(issue_read_check(register_address(r)));
      end
      void'(issue_read_check(ADDRESS_GENERATION));
    end
    repeat (low_cycles) @(posedge core_clk);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pause_at[channel] = 1 << 30;
    end
    #(real'(random_range(RANDOM_SCENARIO, 50, 950)) * core_period_ns / 1000.0);
    core_rst_n = 1'b1;
    $display("[%0t] core reset released", $realtime);
  endtask

  // Register value that differs from the reset value in every stored bit
  function automatic logic [31:0] distinct_value(int index);
    if (index < 4) begin
      return ~WINDOW_RESET;
    end
    return {16'h0, ~CUT_RESET[15:0]};
  endfunction

  // Fabric reset with transfers that start at a chosen edge after fabric_rst_n rises
  task automatic fabric_reset_pulse(int low_cycles, int first_edge, bit read_first);
    int ids [$];
    int dummy;
    int low_before;
    logic [31:0] early_value;
    quiesce_bus();
    low_before = bus_checker.low_cycles;
    ahb_enabled = 1'b0;
    ahb_idle_select = 1'b0;
    @(posedge fabric_clk);
    #(real'(random_range(RANDOM_SCENARIO, 2, 38)) / 10.0);
    fabric_rst_n = 1'b0;
    reset_mirror();
    $display("[%0t] fabric reset asserted for %0d cycles, first transfer at edge %0d after release", $realtime, low_cycles,
             first_edge);
    repeat (low_cycles) @(posedge fabric_clk);

    // Queue the first transfers so that their address phase lands on edge first_edge
    // In fabric_reset the write carries a value unlike the reset value and is then undone, so wrong data shows in
    // the read. The config run keeps the reset value, because its events may be admitted between the two writes.
    dummy = random_range(RANDOM_SCENARIO, 0, 4);
    early_value = (test_name == "fabric_reset") ? distinct_value(dummy) : fabric_mirror[dummy];
    @(negedge fabric_clk);
    if (first_edge == 1) begin
      ahb_enabled = 1'b1;
    end
    if (read_first) begin
      ids.push_back(issue_read_check(ADDRESS_ID));
      ids.push_back(issue_write(register_address(dummy), early_value));
    end else begin
      ids.push_back(issue_write(register_address(dummy), early_value));
      ids.push_back(issue_read_check(ADDRESS_GENERATION));
    end
    ids.push_back(issue_read_check(register_address(dummy)));
    if (early_value !== set_value[SET_RESET][dummy]) begin
      ids.push_back(issue_write(register_address(dummy), set_value[SET_RESET][dummy]));
      ids.push_back(issue_read_check(register_address(dummy)));
    end
    ids.push_back(issue_read_check(ADDRESS_GENERATION));
    @(posedge fabric_clk);
    #(real'(random_range(RANDOM_SCENARIO, 2, 18)) / 10.0);
    fabric_rst_n = 1'b1;
    if (first_edge > 1) begin
      repeat (first_edge - 1) @(negedge fabric_clk);
      ahb_enabled = 1'b1;
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
    end
    ahb_idle_select = 1'b1;
    $display("[%0t] fabric reset released, first transfers done with hreadyout low for %0d cycles, GENERATION %0d",
             $realtime, bus_checker.low_cycles - low_before, fabric_generation);
  endtask

  // Register checks

  task automatic check_reset_values();
    logic [31:0] value;
    check_register(ADDRESS_ID);
    for (int r = 0; r < 5; r++) begin
      check_register(register_address(r));
    end
    check_register(ADDRESS_GENERATION);
    read_register(ADDRESS_APPLIED, value);
    if (value !== 32'h0) begin
      fail($sformatf("APPLIED is %08h before any event was admitted, expected 0", value));
    end
    read_register(ADDRESS_COUNTS, value);
    if (value !== 32'h0) begin
      fail($sformatf("COUNTS is %08h after reset, expected 0", value));
    end
  endtask

  task automatic register_map_test();
    logic [11:0] unmapped [6];
    int ids [$];
    $display("[%0t] register map test", $realtime);
    unmapped = '{12'h004, 12'h008, 12'h00C, 12'h030, 12'h800, 12'hFFC};

    // Write then read every register
    for (int r = 0; r < 5; r++) begin
      logic [31:0] value;
      value = (r < 4) ? {16'(16'h1357 * (r + 3)), 16'(16'h2468 * (r + 5))} : 32'h0000_9A5C;
      write_register(register_address(r), value);
      check_register(register_address(r));
    end
    check_register(ADDRESS_GENERATION);

    // Read-only and unmapped offsets ignore writes
    write_register(ADDRESS_ID, 32'hFFFF_FFFF);
    write_register(ADDRESS_GENERATION, 32'h0000_00A5);
    write_register(ADDRESS_APPLIED, 32'hFFFF_FFFF);
    write_register(ADDRESS_COUNTS, 32'hFFFF_FFFF);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'h5A5A_5A5A + i);
    end
    check_register(ADDRESS_ID);
    check_register(ADDRESS_GENERATION);
    foreach (unmapped[i]) begin
      check_register(unmapped[i]);
    end

    // Byte and halfword writes are ignored
    write_register(register_address(2), 32'hFFFF_FFFF, 3'd0);
    write_register(ADDRESS_CUT, 32'h0000_FFFF, 3'd1);
    check_register(register_address(2));
    check_register(ADDRESS_CUT);
    check_register(ADDRESS_GENERATION);

    // An idle transfer and a transfer to another slave are ignored
    ids.push_back(ahb_push(1'b1, 2'b00, 1'b1, register_address(1), 3'd2, 32'h1111_2222, 1'b0, 32'h0));
    ids.push_back(ahb_push(1'b0, 2'b10, 1'b1, register_address(1), 3'd2, 32'h3333_4444, 1'b0, 32'h0));
    ids.push_back(issue_read_check(register_address(1)));
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
    end
    ids.delete();

    // Back to back: write, read the same register, write another, read GENERATION
    ids.push_back(issue_write(register_address(3), 32'hC0DE_0123));
    ids.push_back(issue_read_check(register_address(3)));
    ids.push_back(issue_write(register_address(0), 32'h0F0F_F0F0));
    ids.push_back(issue_read_check(register_address(0)));
    ids.push_back(issue_read_check(ADDRESS_GENERATION));
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
    end
  endtask

  // Load a configuration set and leave GENERATION at 16 or more
  task automatic configure(int set);
    for (int r = 0; r < 5; r++) begin
      write_register(register_address(r), set_value[set][r]);
    end
    raise_generation(16);
    for (int r = 0; r < 5; r++) begin
      check_register(register_address(r));
    end
    check_register(ADDRESS_GENERATION);
  endtask

  // Scenarios

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_events_out(int count);
    while (track_event < count && !tracks_done) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_senders_paused(int limit);
    int cycles = 0;
    bit all_paused = 1'b0;
    while (!all_paused && cycles < limit) begin
      @(negedge core_clk);
      cycles++;
      all_paused = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (next_index[channel] < pause_at[channel] && next_index[channel] < sent_total(channel)) begin
          all_paused = 1'b0;
        end
      end
    end
    if (!all_paused) begin
      note($sformatf("senders reached %0d %0d %0d %0d %0d of %0d %0d %0d %0d %0d in %0d cycles", next_index[0],
                     next_index[1], next_index[2], next_index[3], next_index[4], pause_at[0], pause_at[1], pause_at[2],
                     pause_at[3], pause_at[4], limit));
    end
  endtask

  // Wait until every sender has sent the delimiter of an event
  task automatic wait_delimiters_sent(int event_index);
    int cycles = 0;
    bit sent = 1'b0;
    while (!sent && cycles < WATCHDOG_CYCLES) begin
      @(negedge core_clk);
      cycles++;
      sent = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (next_index[channel] <= delimiter_index(channel, event_index)) begin
          sent = 1'b0;
        end
      end
    end
    if (!sent) begin
      fail($sformatf("the delimiters of event %0d were not all sent in %0d cycles", event_index, cycles));
    end else begin
      $display("[%0t] delimiters of event %0d sent", $realtime, event_index);
    end
  endtask

  // Wait until the tracks have resumed after a core reset and one more event has left
  task automatic wait_resumed_event();
    while ((track_abort_pending || track_resume_pending) && !tracks_done) begin
      @(negedge core_clk);
    end
    wait_events_out(track_event + 1);
  endtask

  // Stall the seed stream for 500 cycles in the middle of an event
  task automatic seed_stall_scenario();
    int target = -1;
    for (int e = 0; e < event_total && target < 0; e++) begin
      if (beats_in_event(0, e) >= 2 && beats_in_event(1, e) >= 1) begin
        target = e;
      end
    end
    if (target < 0) begin
      fail("case has no event with two seeds for the seed stall");
      return;
    end
    pause_at[0] = event_first[0][target] + beats_in_event(0, target) / 2;
    while (next_index[0] < pause_at[0]) begin
      @(negedge core_clk);
    end
    $display("[%0t] seed stream stalled in event 0x%02h for 500 cycles", $realtime, event_number[target]);
    wait_core_cycles(500);
    pause_at[0] = 1 << 30;
  endtask

  // Core resets in mid-traffic, the first with the streams at different positions
  task automatic core_reset_scenario();
    int k = -1;
    int j = -1;
    int start;
    int pass_base;
    int last;

    // Pick an event that every sender has yet to reach
    start = event_total / 4;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (event_of_beat(channel, next_index[channel]) + 1 > start) begin
        start = event_of_beat(channel, next_index[channel]) + 1;
      end
    end
    for (int e = start; e < event_total - 2 && k < 0; e++) begin
      if (beats_in_event(0, e) >= 2 && beats_in_event(1, e) >= 2 && beats_in_event(4, e + 1) >= 2) begin
        k = e;
      end
    end
    if (k < 0) begin
      fail("case has no event that suits the core reset positions");
      return;
    end
    $display("[%0t] streams stop around event %0d (0x%02h) for the core reset", $realtime, k, event_number[k]);

    // Seeds and layer 0 inside event k, layer 1 past its delimiter, layer 2 before it, layer 3 inside event k + 1
    pause_at[0] = event_first[0][k] + beats_in_event(0, k) / 2;
    pause_at[1] = event_first[1][k] + beats_in_event(1, k) / 2;
    pause_at[2] = event_first[2][k + 1];
    pause_at[3] = event_first[3][k + 1] - 1;
    pause_at[4] = event_first[4][k + 1] + beats_in_event(4, k + 1) / 2;
    wait_senders_paused(4000);
    wait_core_cycles(random_range(RANDOM_SCENARIO, 0, 40));
    core_reset_pulse(1'b1, random_range(RANDOM_SCENARIO, 6, 12));

    // The shortest reset that the specification allows, with core_rst_n low across one rising edge, in mid-screen
    // The last event of the first pass is sent alone into an empty block, so its screen starts a few cycles after
    // its delimiters and lane 1 then reads seven-entry lists that hold kept stubs for about 250 cycles.
    last = event_total - 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pause_at[channel] = first_index(channel, last);
    end
    wait_events_out(last);
    $display("[%0t] block empty before event %0d (0x%02h), senders released", $realtime, last, event_number[last]);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pause_at[channel] = 1 << 30;
    end
    wait_delimiters_sent(last);
    wait_core_cycles(random_range(RANDOM_SCENARIO, 30, 200));
    core_reset_pulse(1'b1, short_reset_cycles);

    // A reset with layer 0 a whole event behind the other streams, whose heads then agree
    // It waits for an event to leave after the short reset, so that the tracks resumed there are checked, and keeps
    // eight events for the last reset.
    wait_resumed_event();
    start = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (event_of_beat(channel, next_index[channel]) + 1 > start) begin
        start = event_of_beat(channel, next_index[channel]) + 1;
      end
    end
    for (int e = start; e < events_in_run() - 8 && j < 0; e++) begin
      if (beats_in_event(0, e % event_total) >= 2 && beats_in_event(2, e % event_total) >= 2
          && beats_in_event(3, e % event_total) >= 2 && beats_in_event(0, (e + 1) % event_total) >= 1) begin
        j = e;
      end
    end
    if (j < 0) begin
      fail("case has no event that suits the lagging layer");
      return;
    end
    $display("[%0t] layer 0 stops before the delimiter of event %0d, the other streams around event %0d (0x%02h)",
             $realtime, j - 1, j, event_number[j % event_total]);

    // Seeds, layers 1 and 2 inside event j, layer 3 just before its delimiter, layer 0 just before that of event j - 1
    pause_at[0] = first_index(0, j) + beats_in_event(0, j % event_total) / 2;
    pause_at[1] = delimiter_index(1, j - 1);
    pause_at[2] = first_index(2, j) + beats_in_event(2, j % event_total) / 2;
    pause_at[3] = first_index(3, j) + beats_in_event(3, j % event_total) / 2;
    pause_at[4] = delimiter_index(4, j);
    wait_senders_paused(4000);
    wait_core_cycles(random_range(RANDOM_SCENARIO, 0, 40));
    core_reset_pulse(1'b1, random_range(RANDOM_SCENARIO, 6, 12));

    // A last reset at a random time, with the senders free-running, once tracks have resumed
    wait_resumed_event();
    pass_base = events_in_run() - event_total * 2 / 3;
    wait_events_out(pass_base);
    wait_core_cycles(random_range(RANDOM_SCENARIO, 0, 200));
    core_reset_pulse(1'b0, random_range(RANDOM_SCENARIO, 6, 12));
  endtask

  // Admit two events of one slot parity back to back, the first still in flight when the second takes new values
  task automatic discard_scenario();
    int v = 0;
    int records;
    int cycles = 0;
    int target;
    wait_events_out(2);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (event_of_beat(channel, next_index[channel]) + 3 > v) begin
        v = event_of_beat(channel, next_index[channel]) + 3;
      end
    end
    // Keep events v - 1 to v + 1 in one pass, where their numbers rise, with many seeds in event v - 1
    while (v % event_total == 0 || v % event_total == event_total - 1
           || (beats_in_event(0, (v - 1) % event_total) < 16 && v < events_in_run() - event_total)) begin
      v++;
    end
    if (v + 2 >= events_in_run() || v >= MAX_EVENTS) begin
      fail("case is too short for the discard scenario");
      return;
    end
    mismatch_low++;
    mismatch_high += CHANNELS - 1;

    // Layer 2 leaves out event v, so the other heads of v are discarded on mismatch
    skip_event[3] = v;
    event_discarded[v] = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pause_at[channel] = delimiter_index(channel, v - 1);
    end
    wait_events_out(v - 2);
    wait_core_cycles(50);

    // Move GENERATION on so that the admission of event v - 1 shows in APPLIED
    records = record_event.size();
    raise_generation(fabric_generation + 1);
    repeat (40) @(posedge fabric_clk);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pause_at[channel] = delimiter_index(channel, v + 1);
    end
    while (record_event.size() == records && cycles < WATCHDOG_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    if (record_event.size() == records || record_event[records] != v - 1) begin
      fail($sformatf("no APPLIED record of event %0d after GENERATION moved to %0d", v - 1, fabric_generation));
    end

    // Switch while event v - 1 is in flight, then let event v + 1 in
    target = (generation_set[fabric_generation] == SET_A) ? SET_B : SET_A;
    $display("[%0t] event %0d admitted, event %0d left out of stub2, switching to set %0d", $realtime, v - 1, v, target);
    write_set(target);
    repeat (12) @(posedge fabric_clk);
    release_delimiters(v + 1);
    if (track_event >= v) begin
      note($sformatf("event %0d had left before event %0d was admitted", v - 1, v + 1));
    end else begin
      $display("[%0t] event %0d admitted while event %0d is in flight", $realtime, v + 1, v - 1);
    end
  endtask

  // Switch between the two configurations at random times, with fabric resets among them
  task automatic config_scenario();
    int actions = 0;
    while (!tracks_done && actions < 24) begin
      int pick;
      repeat (random_range(RANDOM_SCENARIO, 75, 300)) @(posedge fabric_clk);
      if (tracks_done) begin
        break;
      end
      pick = random_range(RANDOM_SCENARIO, 0, 99);
      if (pick < 35 && generation_high < 200) begin
        config_fabric_reset(random_range(RANDOM_SCENARIO, 1, 8), random_range(RANDOM_SCENARIO, 1, 4),
                            chance(RANDOM_SCENARIO, 50), chance(RANDOM_SCENARIO, 60));
      end else if (generation_high < 200) begin
        int target;
        target = (generation_set[fabric_generation] == SET_A) ? SET_B : SET_A;
        $display("[%0t] switching to set %0d", $realtime, target);
        write_set(target);
      end
      actions++;
    end
  endtask

  // Fabric reset; restore the set in force before it, or leave the reset values
  task automatic config_fabric_reset(int low_cycles, int first_edge, bit read_first, bit restore);
    int previous_generation;
    int previous_set;
    previous_generation = fabric_generation;
    previous_set = generation_set[fabric_generation];
    fabric_reset_pulse(low_cycles, first_edge, read_first);
    polling_enabled = 1'b1;
    if (classify(fabric_mirror) == SET_UNKNOWN) begin
      restore = 1'b1;
    end
    if (restore && previous_set != SET_UNKNOWN) begin
      write_set(previous_set);
      raise_generation(previous_generation + 1);
      $display("[%0t] set %0d restored at generation %0d", $realtime, previous_set, fabric_generation);
    end
    polling_enabled = 1'b1;
  endtask

  // Stop every sender before the delimiter of the first event that none has begun to offer
  task automatic hold_delimiters(output int held_event);
    held_event = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (event_of_beat(channel, next_index[channel]) + 1 > held_event) begin
        held_event = event_of_beat(channel, next_index[channel]) + 1;
      end
    end
    if (held_event < events_in_run()) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        pause_at[channel] = delimiter_index(channel, held_event);
      end
    end
  endtask

  // Release the senders and expect the held event to be the first under the new generation
  task automatic release_delimiters(int held_event);
    int records;
    int cycles = 0;
    records = record_event.size();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pause_at[channel] = 1 << 30;
    end
    if (records > 0 && record_generation[records - 1] == fabric_generation) begin
      return;
    end
    while (record_event.size() == records && cycles < WATCHDOG_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    if (record_event.size() == records) begin
      fail($sformatf("no APPLIED record for generation %0d after event %0d was released", fabric_generation, held_event));
    end else if (record_event[records] != held_event || record_generation[records] != fabric_generation) begin
      fail($sformatf("APPLIED names generation %0d from event %0d, expected generation %0d from event %0d",
                     record_generation[records], record_event[records], fabric_generation, held_event));
    end
  endtask

  // Fabric resets and switches while one event is in flight and the next one waits for its delimiters
  task automatic fabric_reset_scenario();
    for (int i = 0; i < 7 && !tracks_done; i++) begin
      int held;
      wait_events_out((i + 1) * events_in_run() / 9);
      hold_delimiters(held);
      if (held >= events_in_run()) begin
        break;
      end

      // Every event before the held one is admitted once the one two before it has left
      wait_events_out(held - 1);
      wait_core_cycles(random_range(RANDOM_SCENARIO, 50, 150));
      $display("[%0t] delimiters of event %0d held, event %0d in flight", $realtime, held, held - 1);
      case (i)
        0: config_fabric_reset(random_range(RANDOM_SCENARIO, 1, 6), 1, 1'b0, 1'b1);
        2: begin
          config_fabric_reset(random_range(RANDOM_SCENARIO, 1, 6), 2, 1'b1, 1'b0);

          // Reset again right after the first transfers, so that few crossing transfers separate the two
          config_fabric_reset(2, 1, 1'b0, 1'b1);
        end
        4: config_fabric_reset(random_range(RANDOM_SCENARIO, 1, 6), 3, 1'b0, 1'b1);
        5: config_fabric_reset(random_range(RANDOM_SCENARIO, 1, 6), 4, 1'b1, 1'b0);
        default: begin
          $display("[%0t] switching to set %0d", $realtime, SET_B);
          write_set(SET_B);
        end
      endcase
      repeat (40) @(posedge fabric_clk);
      release_delimiters(held);
    end
  endtask

  // End of run

  task automatic check_deferred_tracks();
    int unknown = 0;
    if (record_event.size() == 0 || record_event[0] != 0 || record_generation[0] != setup_generation) begin
      fail($sformatf("the first APPLIED record must name event 0x%02h with generation %0d", event_number[0], setup_generation));
    end
    foreach (deferred[i]) begin
      int set;
      int base;
      set = set_of_event(deferred[i].event_index);
      base = deferred[i].event_index % event_total;
      if (set == SET_UNKNOWN) begin
        unknown++;
      end else if (deferred[i].beat !== expected_beat(set, base, deferred[i].offset)) begin
        fail($sformatf("event %0d (0x%02h) track %0d under set %0d from APPLIED: expected %s, got %s",
                       deferred[i].event_index, event_number[base], deferred[i].offset, set,
                       beat_text(expected_beat(set, base, deferred[i].offset)), beat_text(deferred[i].beat)));
      end
    end
    if (unknown > 0) begin
      note($sformatf("%0d tracks of events that took a mixed configuration were not compared", unknown));
    end
    $display("[%0t] %0d tracks compared after the run under the sets that APPLIED named", $realtime,
             deferred.size() - unknown);
  endtask

  task automatic check_final_registers();
    logic [31:0] applied;
    logic [31:0] counts;
    int seeds_total = 0;
    int stubs_total = 0;
    int dropped_total = 0;
    bit dropped_known = 1'b1;
    int first_stored [CHANNELS];

    quiesce_bus();
    check_register(ADDRESS_GENERATION);
    read_register(ADDRESS_APPLIED, applied);
    read_register(ADDRESS_COUNTS, counts);

    // APPLIED names the first event after the last core reset, or the last switch
    if (deferred_compare) begin
      if (applied !== applied_last) begin
        fail($sformatf("APPLIED reads %08h, the last record seen was %08h", applied, applied_last));
      end
    end else begin
      logic [31:0] expected;
      expected = {15'h0, 1'b1, 8'(event_number[resume_event % event_total]), 8'(fabric_generation)};
      if (applied !== expected) begin
        fail($sformatf("APPLIED reads %08h, expected %08h (generation %0d from event 0x%02h)", applied, expected,
                       fabric_generation, event_number[resume_event % event_total]));
      end
    end

    // COUNTS over the events that the intakes stored since the last core reset
    for (int channel = 0; channel < CHANNELS; channel++) begin
      first_stored[channel] = event_of_beat(channel, first_after_reset[channel]) + 1;
    end
    for (int v = 0; v < events_in_run(); v++) begin
      int base;
      base = v % event_total;
      if (v >= first_stored[0]) begin
        seeds_total += seeds_over[base];
      end
      for (int layer = 0; layer < 4; layer++) begin
        if (v >= first_stored[layer + 1] && skip_event[layer + 1] != v) begin
          stubs_total += stubs_over[base][layer];
        end
      end
      if (v >= resume_event && !event_discarded[v]) begin
        int set;
        set = deferred_compare ? set_of_event(v) : primary_set;
        if (set == SET_UNKNOWN) begin
          dropped_known = 1'b0;
        end else begin
          dropped_total += dropped[base][set];
        end
      end
    end
    if (int'(counts[7:0]) < mismatch_low || int'(counts[7:0]) > saturate_count(mismatch_high)) begin
      fail($sformatf("COUNTS mismatch field is %0d, expected %0d to %0d", counts[7:0], mismatch_low, mismatch_high));
    end
    if (int'(counts[15:8]) != saturate_count(stubs_total)) begin
      fail($sformatf("COUNTS stubs over capacity is %0d, expected %0d", counts[15:8], saturate_count(stubs_total)));
    end
    if (int'(counts[23:16]) != saturate_count(seeds_total)) begin
      fail($sformatf("COUNTS seeds over capacity is %0d, expected %0d", counts[23:16], saturate_count(seeds_total)));
    end
    if (dropped_known && int'(counts[31:24]) != saturate_count(dropped_total)) begin
      fail($sformatf("COUNTS dropped in-window stubs is %0d, expected %0d", counts[31:24], saturate_count(dropped_total)));
    end
    if (!dropped_known) begin
      note("COUNTS dropped field not compared, an event took a mixed configuration");
    end
    $display("[%0t] registers: GENERATION %0d, APPLIED %08h, COUNTS %08h", $realtime, fabric_generation, applied, counts);
  endtask

  // Mean interval between the delimiters of successive events of each case, the first interval left out
  // The first interval of a case also holds the filling of the pipeline, or the change from the case before.
  task automatic report_interval();
    bit limited;
    limited = (test_name == "screen" || test_name == "workload");
    for (int group = 0; group < group_total; group++) begin
      int first;
      int count;
      real mean;
      first = group_first[group];
      count = group_first[group + 1] - first;
      if (group_total == 1) begin
        count = events_in_run();
      end
      if (count < 3 || first + count > MAX_EVENTS) begin
        fail($sformatf("case %s: the interval needs at least three events", group_name[group]));
        continue;
      end
      mean = real'(delimiter_edge[first + count - 1] - delimiter_edge[first + 1]) / real'(count - 2);
      $display("[%0t] case %s: %0d events, delimiters at core cycles %0d to %0d, mean interval %0.1f cycles", $realtime,
               group_name[group], count, delimiter_edge[first], delimiter_edge[first + count - 1], mean);
      if (limited && mean > real'(INTERVAL_LIMIT)) begin
        fail($sformatf("case %s: mean interval %0.1f cycles is above %0d", group_name[group], mean, INTERVAL_LIMIT));
      end
      if (test_name == "workload") begin
        $display("FIGURE event_interval_cycles %0d", int'($ceil(mean)));
      end
    end
  endtask

  task automatic select_test();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      gap_percent[channel] = 0;
    end
    case (test_name)
      "basic", "empty", "homes", "screen", "workload": begin
      end
      "parting": begin
        repeats = 2;
        track_stall_percent = 30;
        track_burst_percent = 1;
      end
      "capacity": begin
        track_stall_percent = 10;
      end
      "random": begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          gap_percent[channel] = 30;
        end
        track_stall_percent = 30;
        track_burst_percent = 1;
      end
      "config": begin
        repeats = 3;
        deferred_compare = 1'b1;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          gap_percent[channel] = 10;
        end
        track_stall_percent = 10;
      end
      "core_reset": begin
        repeats = 3;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          gap_percent[channel] = 10;
        end
        track_stall_percent = 10;
      end
      "fabric_reset": begin
        repeats = 2;
        deferred_compare = 1'b1;
      end
      default: begin
        $display("unknown test %s", test_name);
        fail("unknown test");
        finish_run();
      end
    endcase
    if (case_name == "") begin
      case (test_name)
        "core_reset": case_name = "random";
        "fabric_reset": case_name = "config";
        default: case_name = test_name;
      endcase
    end
  endtask

  initial begin
    logic [31:0] value;
    int plus_repeats;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_valid[channel] = 1'b0;
      channel_last[channel] = 1'b0;
      channel_data[channel] = '0;
      next_index[channel] = -1;
      pause_at[channel] = -1;
      first_pending[channel] = 1'b0;
      first_after_reset[channel] = -1;
      check_accept_edge[channel] = 0;
      skip_event[channel] = -1;
    end
    marker_sent[0] = '0;
    marker_sent[1] = '0;
    for (int i = 0; i < 4096; i++) begin
      ahb_finished[i] = 1'b0;
      ahb_result[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      generation_set[i] = SET_UNKNOWN;
    end
    for (int i = 0; i < MAX_EVENTS; i++) begin
      delimiter_edge[i] = 0;
      event_discarded[i] = 1'b0;
    end

    // Read the plusargs
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("short_reset=%d", short_reset_cycles));
    for (int stream = 0; stream < RANDOM_STREAMS; stream++) begin
      random_state[stream] = (run_seed + 1) * 32'h9E3779B1 ^ (stream + 1) * 32'h85EBCA77;
      if (random_state[stream] == 0) begin
        random_state[stream] = 1;
      end
      void'(next_random(stream));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      lead_in_junk[channel] = {next_random(RANDOM_MISC), next_random(RANDOM_MISC), next_random(RANDOM_MISC),
                               next_random(RANDOM_MISC)};
    end
    select_test();
    if ($value$plusargs("repeat=%d", plus_repeats)) begin
      repeats = plus_repeats;
    end
    $display("[%0t] test %s, case %s, seed %0d, core period %0.4f ns, fabric period %0.1f ns", $realtime, test_name,
             case_name, run_seed, core_period_ns, fabric_period_ns);
    load_case();
    if (error_count > 0 && !run_finished) begin
      finish_run();
    end
    primary_set = SET_A;
    if (test_name == "core_reset" && config_sets > 1 && classify(set_value[SET_RESET]) == SET_A) begin
      primary_set = SET_B;
    end
    reset_mirror();

    // Release the fabric, then the core
    repeat (6) @(posedge fabric_clk);
    #(1.3);
    fabric_rst_n = 1'b1;
    repeat (random_range(RANDOM_MISC, 2, 9)) @(posedge core_clk);
    #(0.37 * core_period_ns);
    core_rst_n = 1'b1;
    repeat (8) @(posedge fabric_clk);
    ahb_enabled = 1'b1;
    check_reset_values();
    if (test_name == "basic") begin
      register_map_test();
    end
    configure(primary_set);
    setup_generation = fabric_generation;
    $display("[%0t] configuration set %0d written, GENERATION %0d", $realtime, primary_set, fabric_generation);

    // Let the configuration cross before the first delimiter can arrive
    repeat (100) @(posedge fabric_clk);
    read_register(ADDRESS_APPLIED, value);
    if (value !== 32'h0) begin
      fail($sformatf("APPLIED is %08h before any event was admitted, expected 0", value));
    end
    ahb_idle_select = 1'b1;
    if (deferred_compare || test_name == "random") begin
      polling_enabled = 1'b1;
    end

    // Start the senders
    @(negedge core_clk);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pause_at[channel] = 1 << 30;
    end
    $display("[%0t] senders start at core cycle %0d", $realtime, core_edge);
    last_progress_edge = core_edge;

    case (test_name)
      "empty": seed_stall_scenario();
      "core_reset": core_reset_scenario();
      "config": begin
        discard_scenario();
        config_scenario();
      end
      "fabric_reset": fabric_reset_scenario();
      default: begin
      end
    endcase

    // Wait for the last event, then for quiet on the track stream
    wait_events_out(events_in_run());
    wait_core_cycles(400);
    quiesce_bus();
    if (deferred_compare) begin
      check_deferred_tracks();
    end
    check_final_registers();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (next_index[channel] != sent_total(channel)) begin
        fail($sformatf("%s sent %0d of %0d beats", channel_name(channel), next_index[channel], sent_total(channel)));
      end
    end
    if (core_resets == 1 && !deferred_compare && events_in_run() >= 3) begin
      report_interval();
    end else if (test_name == "screen" || test_name == "workload") begin
      fail("the event interval was not measured");
    end
    $display("[%0t] event marker checked in %0d cycles of core reset alone and %0d right after, %0d cycles of fabric reset alone and %0d right after",
             $realtime, marker_in_core_reset, marker_after_core_reset, marker_in_fabric_reset, marker_after_fabric_reset);
    if (test_name == "core_reset" && (marker_in_core_reset == 0 || marker_after_core_reset < 3 * (core_resets - 1))) begin
      fail("the event marker was not checked in and right after every core reset");
    end
    if (test_name == "fabric_reset" && (marker_in_fabric_reset == 0 || marker_after_fabric_reset == 0)) begin
      fail("the event marker was not checked in and right after a fabric reset");
    end
    $display("[%0t] %0d track beats checked, %0d events, %0d core resets, %0d AHB transfers, hreadyout low %0d cycles",
             $realtime, tracks_checked, events_in_run(), core_resets, ahb_transfers, bus_checker.low_cycles);
    finish_run();
  end

  // Stop a run that outlives its budget
  initial begin
    #(2_000_000.0);
    fail("time limit of 2 ms reached");
    finish_run();
  end

endmodule
