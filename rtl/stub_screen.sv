// Stub screen

module stub_screen (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,

  input  logic [1:0]   slot_pending,
  input  logic [15:0]  slot_event,
  input  logic [15:0]  slot_seeds,
  input  logic [17:0]  slot_start,
  input  logic [7:0]   slot_halves,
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

  localparam int ENTRIES = 8;

  // slot records by slot
  logic [7:0]   event_of [2];
  logic [7:0]   seeds_of [2];
  logic [8:0]   start_of [2];
  logic [3:0]   halves_of [2];
  logic [31:0]  counts_of [2];
  logic [127:0] windows_of [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      event_of[s] = slot_event[8*s +: 8];
      seeds_of[s] = slot_seeds[8*s +: 8];
      start_of[s] = slot_start[9*s +: 9];
      halves_of[s] = slot_halves[4*s +: 4];
      counts_of[s] = slot_counts[32*s +: 32];
      windows_of[s] = slot_windows[128*s +: 128];
    end
  end

  // seed entries, from fetch to hand-over
  logic [71:0] entry_state [ENTRIES];
  logic [7:0]  entry_event [ENTRIES];
  logic        entry_slot [ENTRIES];
  logic        entry_delimiter [ENTRIES];
  logic [43:0] entry_work [ENTRIES];
  logic [2:0]  entry_candidates [ENTRIES];
  logic [ENTRIES-1:0] filled;
  logic [ENTRIES-1:0] complete;
  logic [3:0]  alloc_pointer;
  logic [3:0]  head_pointer;
  logic [3:0]  issue_pointer;
  logic        space;

  assign space = !(alloc_pointer[3] != head_pointer[3] && alloc_pointer[2:0] == head_pointer[2:0]);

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
    end
  end

  // land the fetched seed a cycle later
  logic       land_valid;
  logic       land_delimiter;
  logic       land_slot;
  logic [2:0] land_pointer;
  logic [39:0] land_work;

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= fetch_seed || fetch_delimiter;
    end
  end

  always_ff @(posedge clk) begin
    land_delimiter <= fetch_delimiter;
    land_slot <= fetch_slot;
    land_pointer <= alloc_pointer[2:0];
  end

  // trim each list to the stubs stored for the event
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [6:0] first;
      logic [2:0] length;
      logic [7:0] stored;
      logic [7:0] left;
      first = queue_data[72 + 10*l +: 7];
      length = queue_data[79 + 10*l +: 3];
      stored = counts_of[land_slot][8*l +: 8];
      left = stored - {1'b0, first};
      if (land_delimiter || stored <= {1'b0, first}) begin
        land_work[10*l +: 10] = {3'd0, first};
      end else if (left < {5'd0, length}) begin
        land_work[10*l +: 10] = {left[2:0], first};
      end else begin
        land_work[10*l +: 10] = {length, first};
      end
    end
  end

  // issue one list entry a cycle in each lane
  logic       issuing;
  logic [2:0] lane_pointer;
  logic       lane_slot;
  logic [2:0] lane_left [4];
  logic [6:0] lane_index [4];
  logic [3:0] lane_go;
  logic [3:0] lane_done;
  logic       seed_end;
  logic       load;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic grant;
      grant = !(update_read_valid && update_read_layer == l[1:0]);
      bank_read[l] = issuing && lane_left[l] != 3'd0;
      bank_address[8*l +: 8] = {halves_of[lane_slot][l], lane_index[l]};
      lane_go[l] = bank_read[l] && grant;
      lane_done[l] = lane_left[l] == 3'd0 || (lane_left[l] == 3'd1 && grant);
    end
  end

  assign seed_end = issuing && (&lane_done);
  assign load = (!issuing || seed_end) && issue_pointer != alloc_pointer && filled[issue_pointer[2:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      issue_pointer <= 4'd0;
    end else begin
      if (load) begin
        issuing <= 1'b1;
        issue_pointer <= issue_pointer + 4'd1;
      end else if (seed_end) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lane_pointer <= issue_pointer[2:0];
      lane_slot <= entry_slot[issue_pointer[2:0]];
    end
    for (int l = 0; l < 4; l++) begin
      if (load) begin
        lane_left[l] <= entry_work[issue_pointer[2:0]][10*l + 7 +: 3];
        lane_index[l] <= entry_work[issue_pointer[2:0]][10*l +: 7];
      end else if (lane_go[l]) begin
        lane_left[l] <= lane_left[l] - 3'd1;
        lane_index[l] <= lane_index[l] + 7'd1;
      end
    end
  end

  // seed sequence beside the lanes, stages 1 to 6
  logic [6:1] step_end;
  logic [2:0] step_pointer [6:1];
  logic [6:1] step_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_end <= 6'd0;
    end else begin
      step_end <= {step_end[5:1], seed_end};
    end
  end

  always_ff @(posedge clk) begin
    step_slot <= {step_slot[5:1], lane_slot};
    step_pointer[1] <= lane_pointer;
    for (int k = 2; k <= 6; k++) begin
      step_pointer[k] <= step_pointer[k-1];
    end
  end

  // lane datapaths
  logic [3:0]  hit_valid;
  logic [6:0]  hit_index [4];
  logic [17:0] curv_at [ENTRIES];
  logic [17:0] tanl_at [ENTRIES];
  logic [17:0] phi0_at [ENTRIES];
  logic [17:0] z0_at [ENTRIES];
  logic signed [17:0] curv;
  logic signed [17:0] tanl;
  logic signed [17:0] phi0;
  logic signed [17:0] z0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      phi0_at[e] = entry_state[e][17:0];
      curv_at[e] = entry_state[e][35:18];
      z0_at[e] = entry_state[e][53:36];
      tanl_at[e] = entry_state[e][71:54];
    end
  end

  // pick the slopes a cycle ahead of the multiply and the intercepts a cycle ahead of their sum
  always_ff @(posedge clk) begin
    curv <= curv_at[step_pointer[1]];
    tanl <= tanl_at[step_pointer[1]];
    phi0 <= phi0_at[step_pointer[3]];
    z0 <= z0_at[step_pointer[3]];
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        read_valid;
    logic [6:0]  read_index;
    logic        stub_valid;
    logic [6:0]  stub_index;
    logic [47:0] stub;
    logic        product_valid;
    logic [6:0]  product_index;
    logic signed [21:0] phi_part [3];
    logic signed [21:0] z_part [3];
    logic signed [17:0] phi_measured;
    logic signed [17:0] z_measured;
    logic        quotient_valid;
    logic [6:0]  quotient_index;
    logic signed [17:0] phi_quotient;
    logic signed [17:0] z_quotient;
    logic signed [17:0] phi_measured_mid;
    logic signed [17:0] z_measured_mid;
    logic        project_valid;
    logic [6:0]  project_index;
    logic signed [17:0] phi_project;
    logic signed [17:0] z_project;
    logic signed [17:0] phi_measured_late;
    logic signed [17:0] z_measured_late;
    logic        in_window;
    logic        hit;
    logic [6:0]  hit_position;

    // valid bits of stages 1 to 6
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid <= 1'b0;
        stub_valid <= 1'b0;
        product_valid <= 1'b0;
        quotient_valid <= 1'b0;
        project_valid <= 1'b0;
        hit <= 1'b0;
      end else begin
        read_valid <= lane_go[l];
        stub_valid <= read_valid;
        product_valid <= stub_valid;
        quotient_valid <= product_valid;
        project_valid <= quotient_valid;
        hit <= project_valid && in_window;
      end
    end

    // register the stub from the bank
    always_ff @(posedge clk) begin
      read_index <= lane_index[l];
      stub_index <= read_index;
      stub <= bank_data[48*l +: 48];
    end

    // multiply slope and radius, one partial product for each 4 bits of radius
    always_ff @(posedge clk) begin
      product_index <= stub_index;
      for (int k = 0; k < 3; k++) begin
        phi_part[k] <= curv * $signed({1'b0, stub[36 + 4*k +: 4]});
        z_part[k] <= tanl * $signed({1'b0, stub[36 + 4*k +: 4]});
      end
      phi_measured <= stub[17:0];
      z_measured <= stub[35:18];
    end

    // sum the partial products and shift down by 12, which always fits 18 bits
    logic signed [29:0] phi_product;
    logic signed [29:0] z_product;

    assign phi_product = 30'(phi_part[0]) + (30'(phi_part[1]) <<< 4) + (30'(phi_part[2]) <<< 8);
    assign z_product = 30'(z_part[0]) + (30'(z_part[1]) <<< 4) + (30'(z_part[2]) <<< 8);

    always_ff @(posedge clk) begin
      quotient_index <= product_index;
      phi_quotient <= phi_product[29:12];
      z_quotient <= z_product[29:12];
      phi_measured_mid <= phi_measured;
      z_measured_mid <= z_measured;
    end

    // add the intercept and saturate
    always_ff @(posedge clk) begin
      project_index <= quotient_index;
      phi_project <= saturate(19'(phi0) + 19'(phi_quotient));
      z_project <= saturate(19'(z0) + 19'(z_quotient));
      phi_measured_late <= phi_measured_mid;
      z_measured_late <= z_measured_mid;
    end

    // test the residual against the layer's window
    logic signed [18:0] phi_residual;
    logic signed [18:0] z_residual;
    logic [15:0] phi_window;
    logic [15:0] z_window;

    assign phi_residual = 19'(phi_measured_late) - 19'(phi_project);
    assign z_residual = 19'(z_measured_late) - 19'(z_project);
    assign phi_window = windows_of[step_slot[5]][32*l +: 16];
    assign z_window = windows_of[step_slot[5]][32*l + 16 +: 16];
    assign in_window = in_limit(phi_residual, phi_window) && in_limit(z_residual, z_window);

    always_ff @(posedge clk) begin
      hit_position <= project_index;
    end

    assign hit_valid[l] = hit;
    assign hit_index[l] = hit_position;
  end

  // keep the first two hits of each lane
  logic [1:0] keep_count [4];
  logic [6:0] keep_first [4];
  logic [6:0] keep_second [4];
  logic [1:0] kept [4];
  logic [6:0] first [4];
  logic [6:0] second [4];
  logic       finish;
  logic [43:0] path;
  logic [2:0] candidates;

  assign finish = step_end[6];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      kept[l] = keep_count[l];
      first[l] = keep_first[l];
      second[l] = keep_second[l];
      if (hit_valid[l] && keep_count[l] == 2'd0) begin
        kept[l] = 2'd1;
        first[l] = hit_index[l];
      end
      if (hit_valid[l] && keep_count[l] == 2'd1) begin
        kept[l] = 2'd2;
        second[l] = hit_index[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_drop <= 4'd0;
      for (int l = 0; l < 4; l++) begin
        keep_count[l] <= 2'd0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        window_drop[l] <= hit_valid[l] && keep_count[l] == 2'd2;
        keep_count[l] <= finish ? 2'd0 : kept[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      keep_first[l] <= first[l];
      keep_second[l] <= second[l];
    end
  end

  // path codes: only the last two layers with two kept stubs part
  always_comb begin
    logic [1:0] parting;
    logic       any;
    parting = 2'd0;
    any = 1'b0;
    path = 44'd0;
    for (int l = 3; l >= 0; l--) begin
      logic [2:0] code;
      if (kept[l] == 2'd0) begin
        code = 3'd7;
      end else if (kept[l] == 2'd2 && parting != 2'd2) begin
        code = 3'(second[l] - first[l]);
      end else begin
        code = 3'd0;
      end
      if (kept[l] == 2'd2 && parting != 2'd2) begin
        parting = parting + 2'd1;
      end
      any = any || kept[l] != 2'd0;
      path[11*l +: 11] = {code, halves_of[step_slot[6]][l], first[l]};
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

  // entry storage behind clock gates
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic seed_clock;
    logic result_clock;
    logic land_here;
    logic finish_here;

    assign land_here = land_valid && land_pointer == 3'(e);
    assign finish_here = finish && step_pointer[6] == 3'(e);

    clock_gate u_seed_gate (
      .clk(clk),
      .enable(land_here),
      .test_enable(scan_enable),
      .gated_clk(seed_clock)
    );

    clock_gate u_result_gate (
      .clk(clk),
      .enable(land_here || finish_here),
      .test_enable(scan_enable),
      .gated_clk(result_clock)
    );

    logic [71:0] state;
    logic [7:0]  number;
    logic        slot;
    logic        delimiter;
    logic [43:0] work;
    logic [2:0]  count;

    always_ff @(posedge seed_clock) begin
      state <= queue_data[71:0];
      number <= event_of[land_slot];
      slot <= land_slot;
      delimiter <= land_delimiter;
    end

    always_ff @(posedge result_clock) begin
      work <= finish_here ? path : {4'd0, land_work};
      count <= candidates;
    end

    assign entry_state[e] = state;
    assign entry_event[e] = number;
    assign entry_slot[e] = slot;
    assign entry_delimiter[e] = delimiter;
    assign entry_work[e] = work;
    assign entry_candidates[e] = count;
  end

  // allocate, fill, complete and hand over
  logic [2:0] head;
  logic       hand_over;

  assign head = head_pointer[2:0];
  assign seed_out_valid = head_pointer != alloc_pointer && complete[head];
  assign hand_over = seed_out_valid && seed_out_ready;
  assign seed_out_delimiter = entry_delimiter[head];
  assign seed_out_event = entry_event[head];
  assign seed_out_state = entry_state[head];
  assign seed_out_path = entry_work[head];
  assign seed_out_candidates = entry_candidates[head];
  assign seed_out_slot = entry_slot[head];
  assign delimiter_done = hand_over && entry_delimiter[head];
  assign delimiter_slot = entry_slot[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= 4'd0;
      head_pointer <= 4'd0;
      filled <= '0;
      complete <= '0;
    end else begin
      if (fetch_seed || fetch_delimiter) begin
        alloc_pointer <= alloc_pointer + 4'd1;
      end
      if (hand_over) begin
        head_pointer <= head_pointer + 4'd1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (land_valid && land_pointer == 3'(e)) begin
          filled[e] <= 1'b1;
        end else if (hand_over && head == 3'(e)) begin
          filled[e] <= 1'b0;
        end
        if (finish && step_pointer[6] == 3'(e)) begin
          complete[e] <= 1'b1;
        end else if (hand_over && head == 3'(e)) begin
          complete[e] <= 1'b0;
        end
      end
    end
  end

  function automatic logic signed [17:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd131071) begin
      return 18'sd131071;
    end else if (value < -19'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic in_limit(input logic signed [18:0] residual, input logic [15:0] window);
    logic signed [19:0] wide;
    logic signed [19:0] limit;
    wide = 20'(residual);
    limit = {4'd0, window};
    return wide <= limit && wide >= -limit;
  endfunction

endmodule
