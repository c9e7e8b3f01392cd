// Stub screen

module stub_screen (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,

  input  logic [1:0]   slot_pending,
  input  logic [15:0]  slot_event,
  input  logic [15:0]  slot_seeds,
  input  logic [17:0]  slot_start,
  input  logic [63:0]  slot_bases,
  input  logic [63:0]  slot_counts,
  input  logic [255:0] slot_windows,
  output logic         fetch_start,
  output logic         fetch_slot,

  output logic         queue_read,
  output logic [7:0]   queue_address,
  input  logic [111:0] queue_data,
  input  logic [8:0]   seed_head_start,
  output logic [8:0]   oldest,

  input  logic         update_read_valid,
  input  logic [1:0]   update_read_layer,
  output logic [3:0]   bank_read,
  output logic [31:0]  bank_address,
  input  logic [191:0] bank_data,

  output logic         seed_out_valid,
  input  logic         seed_out_ready,
  output logic         seed_out_delimiter,
  output logic [7:0]   seed_out_event,
  output logic [71:0]  seed_out_state,
  output logic [43:0]  seed_out_path,
  output logic [2:0]   seed_out_candidates,
  output logic         seed_out_slot,

  output logic         delimiter_done,
  output logic         delimiter_slot,
  output logic [3:0]   window_drop
);

  localparam int ENTRIES = 24;
  localparam int SELECT_PHI = 0;
  localparam int SELECT_Z = 1;
  localparam int SELECT_WORDS = 2;
  localparam int SELECT_FLAGS = 3;

  // slot records by slot
  logic [7:0]   event_of [2];
  logic [7:0]   seeds_of [2];
  logic [8:0]   start_of [2];
  logic [31:0]  bases_of [2];
  logic [31:0]  counts_of [2];
  logic [127:0] windows_of [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      event_of[s] = slot_event[8*s +: 8];
      seeds_of[s] = slot_seeds[8*s +: 8];
      start_of[s] = slot_start[9*s +: 9];
      bases_of[s] = slot_bases[32*s +: 32];
      counts_of[s] = slot_counts[32*s +: 32];
      windows_of[s] = slot_windows[128*s +: 128];
    end
  end

  // ring pointers, entry number in bits 4:0 and lap in bit 5
  logic [5:0] fetch_pointer;
  logic [5:0] land_pointer;
  logic [5:0] head_pointer;
  logic       space;
  logic       handover_load;

  assign space = !(fetch_pointer[4:0] == head_pointer[4:0] && fetch_pointer[5] != head_pointer[5]);

  // fetch the admitted events in order
  logic       fetch_active;
  logic [8:0] fetch_ring;
  logic [7:0] fetch_left;
  logic       fetch_seed;
  logic       fetch_delimiter;

  assign fetch_start = !fetch_active && slot_pending[fetch_slot];
  assign fetch_seed = fetch_active && space && fetch_left != 8'd0;
  assign fetch_delimiter = fetch_active && space && fetch_left == 8'd0;
  assign queue_read = fetch_seed;
  assign queue_address = fetch_ring[7:0];
  assign oldest = fetch_active ? fetch_ring : (slot_pending[fetch_slot] ? start_of[fetch_slot] : seed_head_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_slot <= 1'b0;
      fetch_ring <= 9'd0;
      fetch_left <= 8'd0;
      fetch_pointer <= 6'd0;
    end else begin
      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_ring <= start_of[fetch_slot];
        fetch_left <= seeds_of[fetch_slot];
      end
      if (fetch_seed) begin
        fetch_ring <= fetch_ring + 9'd1;
        fetch_left <= fetch_left - 8'd1;
      end
      if (fetch_delimiter) begin
        fetch_active <= 1'b0;
        fetch_slot <= !fetch_slot;
      end
      if (fetch_seed || fetch_delimiter) begin
        fetch_pointer <= advance(fetch_pointer);
      end
    end
  end

  // land the fetched seed a cycle later
  logic       land_valid;
  logic       land_delimiter;
  logic       land_slot;
  logic [6:0] land_first [4];
  logic [2:0] land_length [4];
  logic [3:0] land_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= 1'b0;
      land_pointer <= 6'd0;
    end else begin
      land_valid <= fetch_seed || fetch_delimiter;
      if (land_valid) begin
        land_pointer <= advance(land_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    land_delimiter <= fetch_delimiter;
    land_slot <= fetch_slot;
  end

  // trim each list to the stubs stored for the event
  // The read data arrives late in the cycle and fans out to every entry, so both comparisons are prefix trees
  // and the done bits are decoded from the list fields rather than from the trimmed length.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [7:0] stored;
      logic [2:0] length;
      logic [2:0] left;
      logic       beyond;
      logic       trim;
      land_first[l] = queue_data[72 + 10*l +: 7];
      length = queue_data[79 + 10*l +: 3];
      stored = counts_of[land_slot][8*l +: 8];
      left = stored[2:0] - land_first[l][2:0];
      beyond = !sum_negative(21'(land_first[l]), ~21'(stored), 21'd0);
      trim = sum_negative(21'(stored), ~21'(land_first[l]), ~21'(length));
      land_done[l] = land_delimiter || length == 3'd0 || beyond;
      if (land_done[l]) begin
        land_length[l] = 3'd0;
      end else if (trim) begin
        land_length[l] = left;
      end else begin
        land_length[l] = length;
      end
    end
  end

  // ring entries
  logic [71:0]        entry_state [ENTRIES];
  logic [ENTRIES-1:0] entry_slot;
  logic [ENTRIES-1:0] entry_delimiter;
  logic [ENTRIES-1:0] entry_filled;
  logic [11:0]        word_of [4][ENTRIES];
  logic [ENTRIES-1:0] done_of [4];
  logic [3:0]         lane_write;
  logic [4:0]         lane_write_entry [4];
  logic [11:0]        lane_result [4];
  logic [ENTRIES-1:0] head_select [4];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        land_here;
    logic        leave_here;
    logic        seed_clock;
    logic [71:0] state;
    logic        slot;
    logic        delimiter;
    logic        filled;

    assign land_here = land_valid && land_pointer[4:0] == 5'(e);
    assign leave_here = handover_load && head_select[SELECT_FLAGS][e];

    clock_gate u_seed_gate (
      .clk(clk),
      .enable(land_here),
      .test_enable(scan_enable),
      .gated_clk(seed_clock)
    );

    always_ff @(posedge seed_clock) begin
      state <= queue_data[71:0];
      slot <= land_slot;
      delimiter <= land_delimiter;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        filled <= 1'b0;
      end else if (land_here) begin
        filled <= 1'b1;
      end else if (leave_here) begin
        filled <= 1'b0;
      end
    end

    assign entry_state[e] = state;
    assign entry_slot[e] = slot;
    assign entry_delimiter[e] = delimiter;
    assign entry_filled[e] = filled;

    // Every landing writes all four done bits, so a seed never sees those of the entry's previous seed.
    for (genvar l = 0; l < 4; l++) begin : g_layer
      logic        write_here;
      logic        word_clock;
      logic [11:0] word;
      logic        done;

      assign write_here = lane_write[l] && lane_write_entry[l] == 5'(e);

      clock_gate u_word_gate (
        .clk(clk),
        .enable(land_here || write_here),
        .test_enable(scan_enable),
        .gated_clk(word_clock)
      );

      always_ff @(posedge word_clock) begin
        if (land_here) begin
          word <= {2'd0, land_length[l], land_first[l]};
        end else begin
          word <= lane_result[l];
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          done <= 1'b0;
        end else if (land_here) begin
          done <= land_done[l];
        end else if (write_here) begin
          done <= 1'b1;
        end else if (leave_here) begin
          done <= 1'b0;
        end
      end

      assign word_of[l][e] = word;
      assign done_of[l][e] = done;
    end
  end

  // lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        stall;
    logic        issue;
    logic        current_valid;
    logic        current_last;
    logic [2:0]  current_left;
    logic [6:0]  current_index;
    logic [4:0]  current_entry;
    logic        current_slot;
    logic [7:0]  current_address;

    assign stall = update_read_valid && update_read_layer == 2'(l);

    // scan the ring one entry a cycle
    logic [5:0]  scan_pointer;
    logic        scan_any;
    logic [9:0]  scan_word;
    logic        scan_done;
    logic        scan_slot;
    logic        scan_take;
    logic        scan_step;
    logic [1:0]  queue_valid;
    logic        queue_full;
    logic        queue_in;
    logic        queue_out;
    logic [15:0] queue_entry [2];

    assign scan_any = scan_pointer != land_pointer;
    assign scan_word = word_of[l][scan_pointer[4:0]][9:0];
    assign scan_done = done_of[l][scan_pointer[4:0]];
    assign scan_slot = entry_slot[scan_pointer[4:0]];
    assign queue_full = &queue_valid;
    assign scan_take = scan_any && !scan_done && !queue_full;
    assign scan_step = scan_any && (scan_done || !queue_full);

    always_ff @(posedge clk) begin
      if (rst) begin
        scan_pointer <= 6'd0;
      end else if (scan_step) begin
        scan_pointer <= advance(scan_pointer);
      end
    end

    // queue of two lists ahead of the current register
    // Fullness is a register and a same-cycle take does not make room, so the update read that stalls the
    // current register never reaches the scan or the ring multiplexers.
    logic [15:0] queue_head;
    logic        take_if_stall;
    logic        take_if_go;
    logic        dequeue;

    assign queue_head = queue_entry[queue_out];
    assign take_if_stall = !current_valid;
    assign take_if_go = !current_valid || current_last;
    assign dequeue = queue_valid[queue_out] && (stall ? take_if_stall : take_if_go);

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_valid <= 2'd0;
        queue_in <= 1'b0;
        queue_out <= 1'b0;
      end else begin
        for (int k = 0; k < 2; k++) begin
          if (scan_take && queue_in == 1'(k)) begin
            queue_valid[k] <= 1'b1;
          end else if (dequeue && queue_out == 1'(k)) begin
            queue_valid[k] <= 1'b0;
          end
        end
        if (scan_take) begin
          queue_in <= !queue_in;
        end
        if (dequeue) begin
          queue_out <= !queue_out;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        if (scan_take && queue_in == 1'(k)) begin
          queue_entry[k] <= {scan_pointer[4:0], scan_slot, scan_word};
        end
      end
    end

    // current register, which issues one list entry a cycle
    // Both next values are formed without the update read, which only selects between them. The bank address
    // is the region's base plus the stub index, counted beside the index so that no adder feeds the bank.
    logic [24:0] loaded;
    logic [24:0] advanced;
    logic [24:0] next_if_stall;
    logic [24:0] next_if_go;
    logic [7:0]  loaded_base;

    assign issue = current_valid && !stall;
    assign loaded_base = bases_of[queue_head[10]][8*l +: 8];
    assign loaded = {queue_head[9:7] == 3'd1, queue_head[9:7], queue_head[6:0], loaded_base + {1'b0, queue_head[6:0]},
                     queue_head[15:11], queue_head[10]};
    assign advanced = {current_left == 3'd2, current_left - 3'd1, current_index + 7'd1, current_address + 8'd1,
                       current_entry, current_slot};
    assign next_if_stall = current_valid ? {current_last, current_left, current_index, current_address, current_entry,
                                            current_slot} : loaded;
    assign next_if_go = take_if_go ? loaded : advanced;

    always_ff @(posedge clk) begin
      if (rst) begin
        current_valid <= 1'b0;
      end else if (stall) begin
        current_valid <= current_valid || queue_valid[queue_out];
      end else begin
        current_valid <= !take_if_go || queue_valid[queue_out];
      end
    end

    always_ff @(posedge clk) begin
      if (stall) begin
        {current_last, current_left, current_index, current_address, current_entry, current_slot} <= next_if_stall;
      end else begin
        {current_last, current_left, current_index, current_address, current_entry, current_slot} <= next_if_go;
      end
    end

    assign bank_read[l] = current_valid;
    assign bank_address[8*l +: 8] = current_address;

    // valid and last bits of stages 1 to 6
    logic [5:1] stage_valid;
    logic [6:1] stage_last;
    logic       window_hit;
    logic       hit;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= 5'd0;
        stage_last <= 6'd0;
        hit <= 1'b0;
      end else begin
        stage_valid <= {stage_valid[4:1], issue};
        stage_last <= {stage_last[5:1], issue && current_last};
        hit <= stage_valid[5] && window_hit;
      end
    end

    // entry numbers and slots of stages 1 to 6
    logic [4:0] stage1_entry;
    logic [4:0] stage2_entry;
    logic [4:0] stage3_entry;
    logic [4:0] stage4_entry;
    logic [4:0] stage5_entry;
    logic [4:0] stage6_entry;
    logic [4:1] stage_slot;

    always_ff @(posedge clk) begin
      stage1_entry <= current_entry;
      stage2_entry <= stage1_entry;
      stage3_entry <= stage2_entry;
      stage4_entry <= stage3_entry;
      stage5_entry <= stage4_entry;
      stage6_entry <= stage5_entry;
      stage_slot <= {stage_slot[3:1], current_slot};
    end

    // select the stage 1 entry by its group of eight and its place in the group, one copy for each projection
    // The pair is decoded from the current register, so that the ring multiplexers need one AND gate for each entry
    // and no decoder of their own. The copies carry the keep attribute to stop synthesis from merging them.
    logic [10:0]        stage1_select [2];
    logic [ENTRIES-1:0] entry_enable [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_select
      (* keep *)
      always_ff @(posedge clk) begin
        stage1_select[copy] <= {3'(1) << current_entry[4:3], 8'(1) << current_entry[2:0]};
      end

      for (genvar e = 0; e < ENTRIES; e++) begin : g_enable
        assign entry_enable[copy][e] = stage1_select[copy][8 + e / 8] && stage1_select[copy][e % 8];
      end
    end

    // take the slopes and intercepts from the ring in stage 1
    logic signed [17:0] curv;
    logic signed [17:0] tanl;
    logic signed [17:0] phi0;
    logic signed [17:0] z0;

    always_ff @(posedge clk) begin
      {curv, phi0} <= ring_field(entry_enable[0], 7'd0);
      {tanl, z0} <= ring_field(entry_enable[1], 7'd36);
    end

    // register the stub from the bank, with the radius as Booth digits in one copy for each multiplier
    // Each digit drives a row of 19 selects in its multiplier, so the copies carry the keep attribute to stop
    // synthesis from merging them.
    logic [6:0]  stage1_index;
    logic [6:0]  stub_index;
    logic [35:0] stub;
    logic [18:0] radius_digits [2];

    always_ff @(posedge clk) begin
      stage1_index <= current_index;
      stub_index <= stage1_index;
      stub <= bank_data[48*l +: 36];
    end

    for (genvar copy = 0; copy < 2; copy++) begin : g_radius
      (* keep *)
      always_ff @(posedge clk) begin
        radius_digits[copy] <= radius_booth(bank_data[48*l + 36 +: 12]);
      end
    end

    // project in two stages: slope times radius plus the intercept shifted up by 12, kept as a carry-save pair,
    // then the final add, shifted down by 12 and saturated
    logic [6:0]         product_index;
    logic [35:0]        phi_product;
    logic [35:0]        z_product;
    logic signed [17:0] phi_measured;
    logic signed [17:0] z_measured;

    multiplier_18x18 u_phi_multiplier (
      .clk(clk),
      .multiplicand(curv),
      .multiplier_digits({8'd0, radius_digits[0]}),
      .addend(phi0),
      .offset(36'd0),
      .product(phi_product)
    );

    multiplier_18x18 u_z_multiplier (
      .clk(clk),
      .multiplicand(tanl),
      .multiplier_digits({8'd0, radius_digits[1]}),
      .addend(z0),
      .offset(36'd0),
      .product(z_product)
    );

    always_ff @(posedge clk) begin
      product_index <= stub_index;
      phi_measured <= stub[17:0];
      z_measured <= stub[35:18];
    end

    logic [6:0]         project_index;
    logic signed [17:0] phi_project;
    logic signed [17:0] z_project;
    logic signed [17:0] phi_measured_late;
    logic signed [17:0] z_measured_late;

    always_ff @(posedge clk) begin
      project_index <= product_index;
      phi_project <= saturate(phi_product[30:12]);
      z_project <= saturate(z_product[30:12]);
      phi_measured_late <= phi_measured;
      z_measured_late <= z_measured;
    end

    // test the residual against the window of the lane's slot in stage 4, and carry the result through stage 5
    logic [15:0] phi_window;
    logic [15:0] z_window;
    logic [6:0]  window_index;
    logic [6:0]  hit_index;

    assign phi_window = windows_of[stage_slot[4]][32*l +: 16];
    assign z_window = windows_of[stage_slot[4]][32*l + 16 +: 16];

    always_ff @(posedge clk) begin
      window_index <= project_index;
      hit_index <= window_index;
      window_hit <= in_limit(phi_measured_late, phi_project, phi_window)
                    && in_limit(z_measured_late, z_project, z_window);
    end

    // keep the first two hits, and write the result with the list's last entry
    logic [1:0] keep_count;
    logic [6:0] keep_first;
    logic [6:0] keep_second;
    logic [1:0] kept;
    logic [6:0] first;
    logic [6:0] second;
    logic [2:0] distance;

    always_comb begin
      kept = keep_count;
      first = keep_first;
      second = keep_second;
      if (hit && keep_count == 2'd0) begin
        kept = 2'd1;
        first = hit_index;
      end
      if (hit && keep_count == 2'd1) begin
        kept = 2'd2;
        second = hit_index;
      end
    end

    assign distance = kept == 2'd2 ? 3'(second - first) : 3'd0;
    assign lane_write[l] = stage_last[6];
    assign lane_write_entry[l] = stage6_entry;
    assign lane_result[l] = {kept, distance, first};

    always_ff @(posedge clk) begin
      if (rst) begin
        keep_count <= 2'd0;
        window_drop[l] <= 1'b0;
      end else begin
        keep_count <= stage_last[6] ? 2'd0 : kept;
        window_drop[l] <= hit && keep_count == 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      keep_first <= first;
      keep_second <= second;
    end
  end

  // head pointer and its one-hot copies, one for each group of hand-over loads
  // Synthesis merges equal flops, so the copies carry the keep attribute.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_pointer <= 6'd0;
    end else if (handover_load) begin
      head_pointer <= advance(head_pointer);
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_head_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        head_select[copy] <= ENTRIES'(1);
      end else if (handover_load) begin
        head_select[copy] <= {head_select[copy][ENTRIES-2:0], head_select[copy][ENTRIES-1]};
      end
    end
  end

  // select the head entry
  logic [35:0] head_phi_curv;
  logic [35:0] head_z_tanl;
  logic [11:0] head_word [4];
  logic        head_complete;
  logic        head_slot;
  logic        head_delimiter;

  always_comb begin
    head_phi_curv = '0;
    head_z_tanl = '0;
    head_complete = 1'b0;
    head_slot = 1'b0;
    head_delimiter = 1'b0;
    for (int l = 0; l < 4; l++) begin
      head_word[l] = '0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      head_phi_curv = head_phi_curv | ({36{head_select[SELECT_PHI][e]}} & entry_state[e][35:0]);
      head_z_tanl = head_z_tanl | ({36{head_select[SELECT_Z][e]}} & entry_state[e][71:36]);
      for (int l = 0; l < 4; l++) begin
        head_word[l] = head_word[l] | ({12{head_select[SELECT_WORDS][e]}} & word_of[l][e]);
      end
      head_complete = head_complete | (head_select[SELECT_FLAGS][e] && entry_filled[e] && done_of[0][e]
                                       && done_of[1][e] && done_of[2][e] && done_of[3][e]);
      head_slot = head_slot | (head_select[SELECT_FLAGS][e] && entry_slot[e]);
      head_delimiter = head_delimiter | (head_select[SELECT_FLAGS][e] && entry_delimiter[e]);
    end
  end

  // path codes from the layer words: only the last two layers with two kept stubs part
  logic [43:0] path;
  logic [2:0]  candidates;

  always_comb begin
    logic [1:0] parting;
    logic       any;
    parting = 2'd0;
    any = 1'b0;
    path = 44'd0;
    for (int l = 3; l >= 0; l--) begin
      logic [1:0] kept;
      logic [2:0] code;
      kept = head_word[l][11:10];
      if (kept == 2'd0) begin
        code = 3'd7;
      end else if (kept == 2'd2 && parting != 2'd2) begin
        code = head_word[l][9:7];
      end else begin
        code = 3'd0;
      end
      if (kept == 2'd2 && parting != 2'd2) begin
        parting = parting + 2'd1;
      end
      any = any || kept != 2'd0;
      path[11*l +: 11] = {code, bases_of[head_slot][8*l +: 8] + {1'b0, head_word[l][6:0]}};
    end
    if (!any) begin
      candidates = 3'd0;
    end else if (parting == 2'd0) begin
      candidates = 3'd1;
    end else if (parting == 2'd1) begin
      candidates = 3'd2;
    end else begin
      candidates = 3'd4;
    end
  end

  // hand-over register
  logic handover_clock;

  assign handover_load = head_complete && (!seed_out_valid || seed_out_ready);

  clock_gate u_handover_gate (
    .clk(clk),
    .enable(handover_load),
    .test_enable(scan_enable),
    .gated_clk(handover_clock)
  );

  always_ff @(posedge handover_clock) begin
    seed_out_delimiter <= head_delimiter;
    seed_out_event <= event_of[head_slot];
    seed_out_state <= {head_z_tanl, head_phi_curv};
    seed_out_path <= path;
    seed_out_candidates <= candidates;
    seed_out_slot <= head_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_out_valid <= 1'b0;
    end else if (handover_load) begin
      seed_out_valid <= 1'b1;
    end else if (seed_out_ready) begin
      seed_out_valid <= 1'b0;
    end
  end

  assign delimiter_done = seed_out_valid && seed_out_ready && seed_out_delimiter;
  assign delimiter_slot = seed_out_slot;

  function automatic logic [5:0] advance(input logic [5:0] pointer);
    if (pointer[4:0] == 5'(ENTRIES - 1)) begin
      return {!pointer[5], 5'd0};
    end
    return {pointer[5], pointer[4:0] + 5'd1};
  endfunction

  // Read 36 bits of the state of the enabled entry
  function automatic logic [35:0] ring_field(input logic [ENTRIES-1:0] enable, input logic [6:0] offset);
    logic [35:0] field;
    field = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      field = field | ({36{enable[e]}} & entry_state[e][offset +: 36]);
    end
    return field;
  endfunction

  // Digits 0 to 5 of the unsigned radius as {negate, two, one}, and digit 6, which is 0 or 1, in bit 18
  function automatic logic [18:0] radius_booth(input logic [11:0] radius);
    logic [12:0] extended;
    logic [18:0] digits;
    extended = {radius, 1'b0};
    for (int i = 0; i < 6; i++) begin
      logic [2:0] group;
      group = extended[2*i +: 3];
      digits[3*i] = group[1] ^ group[0];
      digits[3*i+1] = (group == 3'b100) || (group == 3'b011);
      digits[3*i+2] = group[2];
    end
    digits[18] = radius[11];
    return digits;
  endfunction

  function automatic logic signed [17:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd131071) begin
      return 18'sd131071;
    end else if (value < -19'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  // Test both bounds as the signs of three-term sums, each reduced to two terms and given its carry by a prefix
  // tree, so that neither the residual nor the negated window is formed ahead of a comparison. The one added in
  // the carry row completes the negation of the inverted term.
  function automatic logic in_limit(input logic signed [17:0] measured, input logic signed [17:0] projected,
                                    input logic [15:0] window);
    logic [20:0] measured_wide;
    logic [20:0] projected_wide;
    measured_wide = 21'(measured);
    projected_wide = 21'(projected);
    return !sum_negative({5'd0, window}, ~measured_wide, projected_wide)
           && !sum_negative({5'd0, window}, measured_wide, ~projected_wide);
  endfunction

  // Sign of a + b + c + 1 in 21 bits, by a carry-save step and a prefix tree for the carry into the sign
  function automatic logic sum_negative(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [20:0] sum;
    logic [20:0] carry;
    logic [19:0] generate_bits;
    logic [19:0] propagate_bits;
    sum = a ^ b ^ c;
    carry = {(a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]), 1'b1};
    generate_bits = sum[19:0] & carry[19:0];
    propagate_bits = sum[19:0] ^ carry[19:0];
    for (int step = 1; step < 20; step = 2 * step) begin
      for (int i = 19; i >= step; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-step]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-step];
      end
    end
    return sum[20] ^ carry[20] ^ generate_bits[19];
  endfunction

  // Check the copies and the ring's order
  head_copies_agree: assert property (@(posedge clk) disable iff (rst)
    head_select[SELECT_Z] == head_select[SELECT_PHI] && head_select[SELECT_WORDS] == head_select[SELECT_PHI]
    && head_select[SELECT_FLAGS] == head_select[SELECT_PHI]);
  head_copies_follow_pointer: assert property (@(posedge clk) disable iff (rst)
    handover_load |-> head_select[SELECT_PHI] == ENTRIES'(1) << head_pointer[4:0]);
  land_on_free_entry: assert property (@(posedge clk) disable iff (rst)
    land_valid |-> !entry_filled[land_pointer[4:0]]);

  for (genvar l = 0; l < 4; l++) begin : g_check
    select_copies_agree: assert property (@(posedge clk) disable iff (rst)
      g_lane[l].stage_valid[1] |-> g_lane[l].entry_enable[0] == ENTRIES'(1) << g_lane[l].stage1_entry
      && g_lane[l].entry_enable[1] == g_lane[l].entry_enable[0]);
    result_to_waiting_entry: assert property (@(posedge clk) disable iff (rst)
      lane_write[l] |-> entry_filled[lane_write_entry[l]] && !done_of[l][lane_write_entry[l]]);
  end

endmodule
