// Dispatch arbiter

module dispatch_arbiter #(
    parameter int WORKERS = 4
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_enable,

    // screened seeds
    input  logic        seed_out_valid,
    output logic        seed_out_ready,
    input  logic        seed_out_delimiter,
    input  logic [71:0] seed_out_state,
    input  logic [43:0] seed_out_path,
    input  logic [2:0]  seed_out_candidates,
    input  logic        seed_out_slot,

    // reorder buffer entry
    input  logic        admit_room,
    input  logic [6:0]  admit_entry,
    output logic        admit,

    // return register
    input  logic        return_continue,
    input  logic [3:0]  return_continue_copy,
    input  logic        return_end,
    input  logic [2:0]  return_span,
    input  logic [1:0]  return_next_layer,
    input  logic [7:0]  return_next_address,
    input  logic [2:0]  return_next_code,

    // grant of cycle g
    output logic        grant_second,
    output logic        grant_bypass,
    output logic [3:0]  grant_bypass_copy,
    output logic        grant_parked,
    output logic        grant_seed,
    output logic [2:0]  grant_offset,
    output logic        update_read_valid,
    output logic [1:0]  update_read_layer,
    output logic [7:0]  update_read_address,

    // seed head register
    output logic [71:0] head_state,
    output logic [43:0] head_path,
    output logic        head_slot,
    output logic [6:0]  head_entry,
    output logic [1:0]  head_layer,
    output logic        head_loaded,

    // parked store
    output logic        store_write,
    output logic        store_read,
    output logic [5:0]  store_row
);

    localparam int HOMES = 64;
    localparam logic [2:0] SKIPPED = 3'd7;

    logic [1:0] turn;
    logic       turn_open;

    logic       second_pending;
    logic [3:0] second_pending_copy;
    logic [1:0] second_layer;
    logic [7:0] second_address;
    logic [2:0] second_code;

    logic [12:0] parked_entry [HOMES];
    logic [12:0] parked_first;
    logic [12:0] parked_second;
    logic [5:0] parked_head;
    logic [5:0] parked_next;
    logic [HOMES-1:0] parked_next_select;
    logic [5:0] parked_tail;
    logic [6:0] parked_count;
    logic       parked_any;
    logic       park;

    logic       head_valid;
    logic       head_clk;
    logic [7:0] head_address;
    logic [2:0] head_code;

    logic [6:0] credits;
    logic       need_homes;
    logic       take_homes;
    logic [1:0] first_layer;

    logic       grant;
    logic [2:0] grant_code;
    logic       parting;

    // Count issue turns, of which some stay idle with fewer than four workers
    always_ff @(posedge clk) begin
        if (rst) begin
            turn <= '0;
        end else begin
            turn <= turn + 2'd1;
        end
    end

    assign turn_open = (WORKERS >= 4) || ({30'd0, turn} < WORKERS);

    // Choose the grant from registered state only
    assign parked_any = parked_count != '0;
    assign grant_second = turn_open && second_pending;
    assign grant_bypass = turn_open && !second_pending && return_continue;
    assign grant_parked = turn_open && !second_pending && !return_continue && parked_any;
    assign grant_seed = turn_open && !second_pending && !return_continue && !parked_any && head_valid;
    assign grant = grant_second || grant_bypass || grant_parked || grant_seed;

    // Select the stub of the granted node
    always_comb begin
        update_read_layer = head_layer;
        update_read_address = head_address;
        grant_code = head_code;
        if (second_pending) begin
            update_read_layer = second_layer;
            update_read_address = second_address;
            grant_code = '0;
        end else if (return_continue) begin
            update_read_layer = return_next_layer;
            update_read_address = return_next_address;
            grant_code = return_next_code;
        end else if (parked_any) begin
            {update_read_layer, update_read_address, grant_code} = parked_first;
        end
    end

    assign update_read_valid = grant;
    assign grant_offset = second_code;
    assign parting = grant_code != '0;

    // Hold the second child for the next turn
    // Synthesis merges equal flops, so the register and its copies carry the keep attribute.
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            second_pending <= 1'b0;
        end else if (grant_second) begin
            second_pending <= 1'b0;
        end else if (grant && parting) begin
            second_pending <= 1'b1;
        end
    end

    // Copy the pending flag for the crossbar's granted node register
    // Each copy selects the bypass for a quarter of that register's 256 bits, so no single net reaches them all.
    // The crossbar's copies of the continue flag take the same quarters.
    for (genvar copy = 0; copy < 4; copy++) begin : g_second_copy
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                second_pending_copy[copy] <= 1'b0;
            end else if (grant_second) begin
                second_pending_copy[copy] <= 1'b0;
            end else if (grant && parting) begin
                second_pending_copy[copy] <= 1'b1;
            end
        end

        assign grant_bypass_copy[copy] = turn_open && !second_pending_copy[copy] && return_continue_copy[copy];
    end

    always_ff @(posedge clk) begin
        if (grant && !grant_second) begin
            second_layer <= update_read_layer;
            second_address <= update_read_address + {5'd0, grant_code};
            second_code <= grant_code;
        end
    end

    // Park a continuing return that lost to a second child
    assign park = return_continue && second_pending;

    for (genvar row = 0; row < HOMES; row++) begin : g_parked
        logic        row_clk;
        logic [12:0] entry;

        clock_gate u_gate (
            .clk        (clk),
            .enable     (park && parked_tail == 6'(row)),
            .test_enable(scan_enable),
            .gated_clk  (row_clk)
        );

        always_ff @(posedge row_clk) begin
            entry <= {return_next_layer, return_next_address, return_next_code};
        end

        assign parked_entry[row] = entry;
    end

    // Prefetch the head entry
    // A parked grant takes its layer and stub address from this register, which keeps the queue's 64-way
    // select out of the path from the grant to the stub banks. Parks and parked grants never meet in a cycle.
    assign parked_next = parked_head + 6'd1;

    // Mark the entry behind the head in a one-hot register beside the binary pointer
    // Each bit gates only its own row into the prefetch, so no pointer bit reaches all rows of the select. The
    // reset joins the load enable, so that synthesis gates the register's clock rather than hang 64 enable
    // selects on the grant.
    always_ff @(posedge clk) begin
        if (rst || grant_parked) begin
            parked_next_select <= rst ? HOMES'(2) : {parked_next_select[HOMES-2:0], parked_next_select[HOMES-1]};
        end
    end

    always_comb begin
        parked_second = '0;
        for (int row = 0; row < HOMES; row++) begin
            parked_second = parked_second | (parked_entry[row] & {13{parked_next_select[row]}});
        end
    end

    always_ff @(posedge clk) begin
        if (grant_parked) begin
            parked_first <= parked_second;
        end else if (park && !parked_any) begin
            parked_first <= {return_next_layer, return_next_address, return_next_code};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            parked_head <= '0;
            parked_tail <= '0;
            parked_count <= '0;
        end else begin
            if (park) begin
                parked_tail <= parked_tail + 6'd1;
            end
            if (grant_parked) begin
                parked_head <= parked_head + 6'd1;
            end
            parked_count <= parked_count + {6'd0, park} - {6'd0, grant_parked};
        end
    end

    // Use the queue position as the store row, because the queue is strictly in order
    assign store_write = park;
    assign store_read = grant_parked;
    assign store_row = park ? parked_tail : parked_head;

    // Admit a seed once its homes and a reorder buffer entry are free
    assign need_homes = !seed_out_delimiter && seed_out_candidates != '0;
    assign seed_out_ready = !rst && admit_room && (!need_homes || ({4'd0, seed_out_candidates} <= credits && (!head_valid || grant_seed)));
    assign admit = seed_out_valid && seed_out_ready;
    assign take_homes = admit && need_homes;

    always_ff @(posedge clk) begin
        if (rst) begin
            credits <= 7'(HOMES);
        end else begin
            credits <= credits + (return_end ? {4'd0, return_span} : 7'd0) - (take_homes ? {4'd0, seed_out_candidates} : 7'd0);
        end
    end

    // Find the first layer that is not skipped
    always_comb begin
        first_layer = 2'd3;
        for (int layer = 2; layer >= 0; layer--) begin
            if (seed_out_path[11 * layer + 8 +: 3] != SKIPPED) begin
                first_layer = 2'(layer);
            end
        end
    end

    // Load the seed head register
    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
        end else if (take_homes) begin
            head_valid <= 1'b1;
        end else if (grant_seed) begin
            head_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_loaded <= 1'b0;
        end else begin
            head_loaded <= take_homes;
        end
    end

    clock_gate u_head_gate (
        .clk        (clk),
        .enable     (take_homes),
        .test_enable(scan_enable),
        .gated_clk  (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_state <= seed_out_state;
        head_path <= seed_out_path;
        head_slot <= seed_out_slot;
        head_entry <= admit_entry;
        head_layer <= first_layer;
        head_address <= seed_out_path[11 * first_layer +: 8];
        head_code <= seed_out_path[11 * first_layer + 8 +: 3];
    end

    // Check grants, queue and homes
    one_grant_per_cycle: assert property (@(posedge clk) disable iff (rst)
        $onehot0({grant_second, grant_bypass, grant_parked, grant_seed}));
    queue_within_homes: assert property (@(posedge clk) disable iff (rst)
        park |-> parked_count < 7'(HOMES));
    homes_within_range: assert property (@(posedge clk) disable iff (rst)
        credits <= 7'(HOMES));
    second_copies_agree: assert property (@(posedge clk) disable iff (rst)
        second_pending_copy == {4{second_pending}});
    head_entry_prefetched: assert property (@(posedge clk) disable iff (rst)
        parked_any |-> parked_first == parked_entry[parked_head]);
    next_select_agrees: assert property (@(posedge clk) disable iff (rst)
        parked_any |-> parked_next_select == HOMES'(1) << parked_next);
    second_child_follows: assert property (@(posedge clk) disable iff (rst)
        (grant && parting && !grant_second && WORKERS >= 4) |=> grant_second);

endmodule
