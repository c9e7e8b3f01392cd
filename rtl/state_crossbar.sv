// Issue and return buses

module state_crossbar #(
    parameter int WORKERS = 4
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     scan_enable,

    // grant of cycle g
    input  logic                     grant_second,
    input  logic                     grant_bypass,
    input  logic [3:0]               grant_bypass_copy,
    input  logic                     grant_parked,
    input  logic                     grant_seed,
    input  logic [2:0]               grant_offset,
    input  logic [1:0]               grant_layer,
    input  logic [7:0]               grant_address,

    // seed head register
    input  logic [71:0]              head_state,
    input  logic [43:0]              head_path,
    input  logic                     head_slot,
    input  logic [6:0]               head_entry,
    input  logic [1:0]               head_layer,
    input  logic                     head_loaded,

    // stub and parked node of cycle g + 1
    input  logic [47:0]              update_read_data,
    input  logic [255:0]             store_read_data,

    // chi-square cut of each event slot
    input  logic [15:0]              cut_slot0,
    input  logic [15:0]              cut_slot1,

    // issue bus
    output logic                     issue_valid,
    output logic [255:0]             issue_node,
    output logic [47:0]              issue_stub,
    output logic [15:0]              issue_cut,
    output logic [WORKERS-1:0]       issue_capture,

    // worker results
    input  logic [WORKERS-1:0]       result_valid,
    input  logic [WORKERS*4-1:0]     result_valid_copy,
    input  logic [WORKERS*256-1:0]   result_node,
    input  logic [WORKERS-1:0]       result_failed,

    // return register
    output logic [255:0]             return_node,
    output logic                     return_continue,
    output logic [3:0]               return_continue_copy,
    output logic                     return_end,
    output logic [2:0]               return_span,
    output logic [1:0]               return_next_layer,
    output logic [7:0]               return_next_address,
    output logic [2:0]               return_next_code,

    // layers that nodes of each slot may still read, bit 4 * slot + layer
    output logic [7:0]               layer_pending
);

    localparam int PATH = 212;
    localparam int LAYER = 199;
    localparam int SLOT = 201;
    localparam int HITS = 196;
    localparam int LO = 209;
    localparam logic [2:0] SKIPPED = 3'd7;
    localparam logic [31:0] BLOCK_COPY = {2'd3, 2'd2, 2'd2, 2'd3, 2'd1, 2'd3, 2'd2, 2'd3, 2'd0, 2'd0, 2'd0, 2'd1, 2'd2, 2'd1, 2'd1, 2'd0};
    localparam int LO_COPY = int'(BLOCK_COPY[2 * (LO / 16) +: 2]);

    // start covariances: r-phi 2048, 0, 2048 and r-z 8192, 0, 8192
    localparam logic [107:0] START_COVARIANCE = {18'd8192, 18'd0, 18'd8192, 18'd2048, 18'd0, 18'd2048};

    logic [255:0] root_node;
    logic [255:0] granted_node;
    logic         granted_clk;
    logic         issue_clk;
    logic         slot_valid;
    logic         from_issue;
    logic [7:0]   select_store;
    logic [3:0]   select_issue;
    logic [1:0]   slot_layer;
    logic [7:0]   slot_address;
    logic [2:0]   slot_offset;
    logic [255:0] source_node;
    logic [255:0] next_issue_node;
    logic         later_parting;
    logic [1:0]   child_step;
    logic [3:0]   capture_turn;

    logic [255:0] merged_node;
    logic         merged_valid;
    logic         merged_failed;
    logic [1:0]   merged_layer;
    logic         has_next;
    logic [1:0]   next_layer;
    logic [1:0]   parting_count;

    logic         issue_parting;
    logic         issue_cut_slot;
    logic         issue_first;
    logic         issue_slot;
    logic [1:0]   issue_layer;
    logic         issue_has_next;
    logic [1:0]   issue_next_layer;
    logic         return_cut;
    logic [7:0]   layer_counted;

    // Build the root node of the seed head
    assign root_node = {head_path, 1'b0, 2'b00, head_entry, head_slot, head_layer, 3'd0, 16'd0, START_COVARIANCE, head_state};

    // Register the grant
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= grant_second || grant_bypass || grant_parked || grant_seed;
        end
    end

    always_ff @(posedge clk) begin
        slot_address <= grant_address;
        slot_offset <= grant_offset;
    end

    // Load the slot's layer on a grant only
    // The stream front registers the same layer for its bank data select, and synthesis would merge the two and hang
    // that select on the crossbar's flop. The layer is read only in the cycle after a grant.
    always_ff @(posedge clk) begin
        if (grant_second || grant_bypass || grant_parked || grant_seed) begin
            slot_layer <= grant_layer;
        end
    end

    clock_gate u_granted_gate (
        .clk        (clk),
        .enable     (grant_bypass || grant_seed),
        .test_enable(scan_enable),
        .gated_clk  (granted_clk)
    );

    // Select each 16-bit block with its own copy of the bypass grant
    // The blocks are shared out by their place in flow run 6, from south (copy 0) to north (copy 3). BLOCK_COPY
    // holds the copy of block N in bits 2N + 1 and 2N.
    for (genvar block = 0; block < 16; block++) begin : g_granted
        always_ff @(posedge granted_clk) begin
            granted_node[16 * block +: 16] <= grant_bypass_copy[BLOCK_COPY[2 * block +: 2]] ? return_node[16 * block +: 16] : root_node[16 * block +: 16];
        end
    end

    // Select the node word of the slot with copies of the source decode
    // Copy N of the issue select takes the blocks that BLOCK_COPY gives to copy N of the bypass grant, and copies
    // 2N and 2N + 1 of the store select take their low and high bytes. The copies are equal flops, so each sits in
    // its own block with the keep attribute. from_issue, which also steps lo for a second child, is the copy that
    // selects lo's block, so that the field's two selects are one signal.
    for (genvar copy = 0; copy < 8; copy++) begin : g_select_store
        (* keep *)
        always_ff @(posedge clk) begin
            select_store[copy] <= grant_parked;
        end
    end

    for (genvar copy = 0; copy < 4; copy++) begin : g_select_issue
        (* keep *)
        always_ff @(posedge clk) begin
            select_issue[copy] <= grant_second;
        end
    end

    assign from_issue = select_issue[LO_COPY];

    for (genvar block = 0; block < 16; block++) begin : g_source
        localparam int COPY = int'(BLOCK_COPY[2 * block +: 2]);

        for (genvar half = 0; half < 2; half++) begin : g_half
            localparam int LOW = 16 * block + 8 * half;

            assign source_node[LOW +: 8] = select_store[2 * COPY + half] ? store_read_data[LOW +: 8]
                : select_issue[COPY] ? issue_node[LOW +: 8] : granted_node[LOW +: 8];
        end
    end

    // Count later parting layers of a first child, which set the second child's step
    always_comb begin
        later_parting = 1'b0;
        for (int layer = 1; layer < 4; layer++) begin
            if (layer > slot_layer && issue_node[PATH + 11 * layer + 8 +: 3] != 3'd0 && issue_node[PATH + 11 * layer + 8 +: 3] != SKIPPED) begin
                later_parting = 1'b1;
            end
        end
    end

    assign child_step = later_parting ? 2'd2 : 2'd1;

    // Fix the layer's stub in the path and the second child's lowest candidate
    always_comb begin
        next_issue_node = source_node;
        for (int layer = 0; layer < 4; layer++) begin
            if (slot_layer == 2'(layer)) begin
                next_issue_node[PATH + 11 * layer +: 11] = {3'd0, slot_address};
            end
        end
        if (from_issue) begin
            next_issue_node[LO +: 2] = issue_node[LO +: 2] + child_step;
        end
    end

    // Load the issue register
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= slot_valid;
        end
    end

    clock_gate u_issue_gate (
        .clk        (clk),
        .enable     (slot_valid),
        .test_enable(scan_enable),
        .gated_clk  (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        issue_node <= next_issue_node;
        issue_stub <= update_read_data;
    end

    // Copy the slot bit for the cut select, which the slot's node counters would otherwise share
    // The copy loads on the free-running clock under the same enable, so synthesis cannot merge it into the
    // issue register, whose other bits keep their enable decodes.
    always_ff @(posedge clk) begin
        if (slot_valid) begin
            issue_cut_slot <= next_issue_node[SLOT];
        end
    end

    assign issue_cut = issue_cut_slot ? cut_slot1 : cut_slot0;

    // Mark a first child whose sibling reads the same layer after it
    always_ff @(posedge clk) begin
        issue_parting <= !from_issue && grant_offset != '0;
    end

    // Rotate the capture turn, two cycles behind the grant turn
    always_ff @(posedge clk) begin
        if (rst) begin
            capture_turn <= 4'b0100;
        end else begin
            capture_turn <= {capture_turn[2:0], capture_turn[3]};
        end
    end

    assign issue_capture = capture_turn[WORKERS-1:0];

    // Merge the worker results
    // Each quarter of a worker's node word is selected by its own copy of the worker's valid flag.
    always_comb begin
        merged_node = '0;
        merged_valid = 1'b0;
        merged_failed = 1'b0;
        for (int worker = 0; worker < WORKERS; worker++) begin
            for (int quarter = 0; quarter < 4; quarter++) begin
                merged_node[64 * quarter +: 64] = merged_node[64 * quarter +: 64]
                    | (result_node[256 * worker + 64 * quarter +: 64] & {64{result_valid_copy[4 * worker + quarter]}});
            end
            merged_valid = merged_valid | result_valid[worker];
            merged_failed = merged_failed | (result_valid[worker] & result_failed[worker]);
        end
    end

    // Find the next layer that is not skipped
    assign merged_layer = merged_node[LAYER +: 2];

    always_comb begin
        has_next = 1'b0;
        next_layer = merged_layer;
        for (int layer = 3; layer >= 1; layer--) begin
            if (2'(layer) > merged_layer && merged_node[PATH + 11 * layer + 8 +: 3] != SKIPPED) begin
                has_next = 1'b1;
                next_layer = 2'(layer);
            end
        end
    end

    // Count the parting layers the node still spans
    always_comb begin
        parting_count = '0;
        for (int layer = 0; layer < 4; layer++) begin
            if (2'(layer) >= merged_layer && merged_node[PATH + 11 * layer + 8 +: 3] != 3'd0 && merged_node[PATH + 11 * layer + 8 +: 3] != SKIPPED) begin
                parting_count = parting_count + 2'd1;
            end
        end
    end

    // Load the return register
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            return_continue <= 1'b0;
        end else begin
            return_continue <= merged_valid && !merged_failed && has_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            return_end <= 1'b0;
            return_cut <= 1'b0;
        end else begin
            return_end <= merged_valid && (merged_failed || !has_next);
            return_cut <= merged_valid && merged_failed && has_next;
        end
    end

    // Copy the continue flag for the arbiter's bypass grant copies
    // Synthesis folds each grant copy into the bypass select of its blocks of the granted node register, which
    // would hang every block on the one flag.
    for (genvar copy = 0; copy < 4; copy++) begin : g_continue
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                return_continue_copy[copy] <= 1'b0;
            end else begin
                return_continue_copy[copy] <= merged_valid && !merged_failed && has_next;
            end
        end
    end

    // Keep the node's layer field apart from the equal next layer, which loads every row of the parked queue
    (* keep *)
    always_ff @(posedge clk) begin
        return_node <= merged_node;
        return_node[LAYER +: 2] <= next_layer;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        return_next_layer <= next_layer;
    end

    always_ff @(posedge clk) begin
        return_next_address <= merged_node[PATH + 11 * next_layer +: 8];
        return_next_code <= merged_node[PATH + 11 * next_layer + 8 +: 3];
        return_span <= 3'd1 << parting_count;
    end

    // Find the layer after the issued one
    assign issue_slot = issue_node[SLOT];
    assign issue_layer = issue_node[LAYER +: 2];

    always_comb begin
        issue_has_next = 1'b0;
        issue_next_layer = issue_layer;
        for (int layer = 3; layer >= 1; layer--) begin
            if (2'(layer) > issue_layer && issue_node[PATH + 11 * layer + 8 +: 3] != SKIPPED) begin
                issue_has_next = 1'b1;
                issue_next_layer = 2'(layer);
            end
        end
    end

    // Count the nodes of each slot by the next layer that they may read
    // A seed counts at layer 0 until its first read, whatever that read's layer. A node moves past the layer it read
    // when its slot reaches the issue register, except a first child that parts, whose sibling still reads the
    // layer, and a cut takes it out. A layer's stub halves are released once no node counts at it or below.
    assign issue_first = issue_node[HITS +: 3] == '0;

    for (genvar index = 0; index < 8; index++) begin : g_count
        // Layer 0 holds at most four seeds between the head register and their first issue, so three bits are enough.
        localparam int WIDTH = index % 4 == 0 ? 3 : 7;

        logic             enter;
        logic             leave_issue;
        logic             leave_cut;
        logic [2:0]       step;
        logic [WIDTH-1:0] count;

        if (index % 4 == 0) begin : g_first
            assign enter = head_loaded && head_slot == 1'(index / 4);
            assign leave_issue = issue_valid && !issue_parting && issue_first && issue_slot == 1'(index / 4);
            assign leave_cut = 1'b0;
        end else begin : g_later
            assign enter = issue_valid && issue_has_next && {issue_slot, issue_next_layer} == 3'(index);
            assign leave_issue = issue_valid && !issue_parting && !issue_first && {issue_slot, issue_layer} == 3'(index);
            assign leave_cut = return_cut && {return_node[SLOT], return_node[LAYER +: 2]} == 3'(index);
        end

        assign step = {2'd0, enter} - {2'd0, leave_issue} - {2'd0, leave_cut};

        always_ff @(posedge clk) begin
            if (rst) begin
                count <= '0;
            end else begin
                count <= count + {{(WIDTH - 3){step[2]}}, step};
            end
        end

        assign layer_counted[index] = count != '0;

        count_in_range: assert property (@(posedge clk) disable iff (rst)
            {2'd0, count} + {{(WIDTH - 1){step[2]}}, step} <= (WIDTH + 2)'((1 << WIDTH) - 1));
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_pending
        assign layer_pending[4 * slot] = layer_counted[4 * slot];
        for (genvar layer = 1; layer < 4; layer++) begin : g_layer
            assign layer_pending[4 * slot + layer] = layer_pending[4 * slot + layer - 1] || layer_counted[4 * slot + layer];
        end
    end

    // Check the bus and the slot latency
    one_capture_per_cycle: assert property (@(posedge clk) disable iff (rst)
        $onehot0(issue_capture));
    slot_captured_once: assert property (@(posedge clk) disable iff (rst)
        issue_valid |-> $onehot(issue_capture));
    /* verilator lint_off TICKCOUNT */
    return_24_after_grant: assert property (@(posedge clk) disable iff (rst)
        (return_continue || return_end) |-> $past(slot_valid, 23));
    /* verilator lint_on TICKCOUNT */
    stub_matches_path: assert property (@(posedge clk) disable iff (rst)
        (slot_valid && !from_issue) |-> (source_node[LAYER +: 2] == slot_layer && source_node[PATH + 11 * slot_layer +: 8] == slot_address));
    issued_node_counted: assert property (@(posedge clk) disable iff (rst)
        issue_valid |-> layer_counted[{issue_slot, issue_first ? 2'd0 : issue_layer}]);
    cut_node_counted: assert property (@(posedge clk) disable iff (rst)
        return_cut |-> layer_counted[{return_node[SLOT], return_next_layer}]);
    source_copies_agree: assert property (@(posedge clk) disable iff (rst)
        slot_valid |-> select_store == {8{select_store[0]}} && select_issue == {4{select_issue[0]}});
    continue_copies_agree: assert property (@(posedge clk) disable iff (rst)
        return_continue_copy == {4{return_continue}});
    cut_slot_agrees: assert property (@(posedge clk) disable iff (rst)
        issue_valid |-> issue_cut_slot == issue_node[SLOT]);
    second_stub_matches_path: assert property (@(posedge clk) disable iff (rst)
        (slot_valid && from_issue) |-> (issue_node[LAYER +: 2] == slot_layer && issue_node[PATH + 11 * slot_layer +: 8] + {5'd0, slot_offset} == slot_address));

endmodule
