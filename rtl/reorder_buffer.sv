// Reorder buffer and track output

module reorder_buffer (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_enable,

    // admission of a seed or an event delimiter
    input  logic        admit,
    input  logic        admit_delimiter,
    input  logic [7:0]  admit_event,
    input  logic [71:0] admit_state,
    input  logic [2:0]  admit_candidates,
    input  logic        admit_slot,
    output logic        admit_room,
    output logic [6:0]  admit_entry,

    // ended node from the return register
    input  logic        result_end,
    input  logic [6:0]  result_entry,
    input  logic [71:0] result_state,
    input  logic [15:0] result_chi2,
    input  logic [2:0]  result_hits,
    input  logic [1:0]  result_lo,
    input  logic [2:0]  result_span,
    input  logic        result_slot,

    // seed completion
    output logic        seed_done,
    output logic        seed_done_slot,

    // track stream
    output logic        track_valid,
    output logic        track_last,
    output logic [95:0] track_data,
    input  logic        track_ready
);

    // entry word: track_data in [95:0], track_last in [96]
    localparam int WORD = 97;
    localparam logic [WORD-1:0] ABORT_WORD = {1'b1, 87'd0, 1'b1, 8'd0};

    // Give each copy of a select a quarter of the word, with the ranked fields (bits 92 to 72) in the top one
    function automatic int word_quarter(int index);
        return (index >= 72) ? 3 : index / 24;
    endfunction

    logic [6:0]      head;
    logic [6:0]      tail;
    logic [7:0]      count;
    logic [2:0]      pending [8][16];
    logic [63:0]     entry_open [2];
    logic [1:0][5:0] head_read;
    logic [1:0]      half_open;
    logic            head_open;
    logic            drain;
    logic            in_flight;

    logic            read;
    logic [6:0]      read_address;
    // The top 31 bits of the high register file are not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0]    read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic            write;
    logic [6:0]      write_address;
    logic [127:0]    write_word;

    logic            merge_valid;
    logic [3:0]      merge_valid_copy;
    logic [6:0]      merge_entry;
    logic [6:0]      merge_write_entry;
    logic [7:0][3:0] merge_read_entry;
    logic [2:0]      group_pending [8];
    logic [71:0]     merge_state;
    logic [15:0]     merge_chi2;
    logic [2:0]      merge_hits;
    logic [1:0]      merge_lo;
    logic [2:0]      merge_span;
    logic            merge_slot;
    logic            forward_hit;
    logic [2:0]      forward_hit_copy;
    logic [3:0]      forward_select;
    logic [WORD-1:0] forward_word;
    logic [WORD-1:0] best_word;
    logic [WORD-1:0] merged_word;
    logic            better;
    logic [2:0]      pending_left;
    logic [WORD-1:0] admit_word;

    logic            abort_pending;
    logic [1:0]      abort_pending_copy;
    logic            skid_valid;
    logic [3:0]      skid_valid_copy;
    logic [WORD-1:0] skid_word;
    logic            in_valid;
    logic [WORD-1:0] in_word;
    logic            take;
    logic            track_clk;
    logic            skid_clk;

    // Two register files hold the 97-bit entry word
    regfile_128x64 u_low (
        .clk          (clk),
        .read         (read),
        .read_address (read_address),
        .read_data    (read_word[63:0]),
        .write        (write),
        .write_address(write_address),
        .write_data   (write_word[63:0]),
        .write_mask   ({64{1'b1}})
    );

    regfile_128x64 u_high (
        .clk          (clk),
        .read         (read),
        .read_address (read_address),
        .read_data    (read_word[127:64]),
        .write        (write),
        .write_address(write_address),
        .write_data   (write_word[127:64]),
        .write_mask   ({64{1'b1}})
    );

    // Keep the ring pointers
    assign admit_entry = tail;

    // Refuse admission in a merge write cycle, which owns the write port
    assign admit_room = !count[7] && !merge_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            head <= '0;
            tail <= '0;
            count <= '0;
        end else begin
            if (admit) begin
                tail <= tail + 7'd1;
            end
            if (drain) begin
                head <= head + 7'd1;
            end
            count <= count + {7'd0, admit} - {7'd0, drain};
        end
    end

    // Register the ended node and read its entry
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= result_end;
        end
    end

    // Copy the merge flag for each quarter of the write word
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_merge_valid
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                merge_valid_copy[quarter] <= 1'b0;
            end else begin
                merge_valid_copy[quarter] <= result_end;
            end
        end
    end

    // Copy the entry number for the count's write decode and for each eighth of its read
    // The copies and the original carry the keep attribute, because synthesis merges equal flops.
    (* keep *)
    always_ff @(posedge clk) begin
        merge_entry <= result_entry;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        merge_write_entry <= result_entry;
    end

    for (genvar group = 0; group < 8; group++) begin : g_merge_read
        (* keep *)
        always_ff @(posedge clk) begin
            merge_read_entry[group] <= result_entry[3:0];
        end

        assign group_pending[group] = pending[group][merge_read_entry[group]];
    end

    always_ff @(posedge clk) begin
        merge_state <= result_state;
        merge_chi2 <= result_chi2;
        merge_hits <= result_hits;
        merge_lo <= result_lo;
        merge_span <= result_span;
        merge_slot <= result_slot;
    end

    // Take the previous cycle's write of the same entry, which the read missed
    // The match and its copies each select one quarter of the word.
    assign forward_select = {forward_hit, forward_hit_copy};

    always_comb begin
        for (int index = 0; index < WORD; index++) begin
            best_word[index] = forward_select[word_quarter(index)] ? forward_word[index] : read_word[index];
        end
    end

    // Keep the most layers hit, then the lowest chi-square, then the lowest candidate
    // The three tests in turn are one unsigned comparison of {hits, ~chi2, ~lo}, which needs a single carry chain.
    assign better = {merge_hits, ~merge_chi2, ~merge_lo} > {best_word[90:88], ~best_word[87:72], ~best_word[92:91]};

    assign merged_word = better ? {1'b0, 2'b00, merge_hits != 3'd0, merge_lo, merge_hits, merge_chi2, merge_state} : best_word;

    // Compare the entries a cycle ahead, so that the merge select starts from a register
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            forward_hit <= 1'b0;
        end else begin
            forward_hit <= merge_valid && result_entry == merge_entry;
        end
    end

    for (genvar copy = 0; copy < 3; copy++) begin : g_forward_hit
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                forward_hit_copy[copy] <= 1'b0;
            end else begin
                forward_hit_copy[copy] <= merge_valid && result_entry == merge_entry;
            end
        end
    end

    always_ff @(posedge clk) begin
        forward_word <= merged_word;
    end

    // Start a seed entry as the not-fitted track, so that any result replaces it
    assign admit_word = admit_delimiter ? {1'b1, 79'd0, 1'b0, 8'd0, admit_event} : {1'b0, 24'd0, admit_state};

    assign write = merge_valid || admit;
    assign write_address = merge_valid ? merge_entry : tail;

    always_comb begin
        write_word = '0;
        for (int index = 0; index < WORD; index++) begin
            write_word[index] = merge_valid_copy[word_quarter(index)] ? merged_word[index] : admit_word[index];
        end
    end

    // Count the candidates that have not ended
    assign pending_left = group_pending[merge_entry[6:4]] - merge_span;

    for (genvar group = 0; group < 8; group++) begin : g_pending
        for (genvar place = 0; place < 16; place++) begin : g_entry
            logic [2:0] left;

            always_ff @(posedge clk) begin
                if (merge_valid && merge_write_entry == 7'(16 * group + place)) begin
                    left <= pending_left;
                end else if (admit && tail == 7'(16 * group + place)) begin
                    left <= admit_delimiter ? 3'd0 : admit_candidates;
                end
            end

            assign pending[group][place] = left;
            assign entry_open[group / 4][16 * (group % 4) + place] = left != '0;
        end
    end

    // Signal a seed whose candidates have all ended
    always_ff @(posedge clk) begin
        if (rst) begin
            seed_done <= 1'b0;
        end else begin
            seed_done <= (merge_valid && pending_left == '0) || (admit && !admit_delimiter && admit_candidates == '0);
        end
    end

    always_ff @(posedge clk) begin
        seed_done_slot <= merge_valid ? merge_slot : admit_slot;
    end

    // Copy the head pointer for each half of the open test
    for (genvar half = 0; half < 2; half++) begin : g_head_read
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                head_read[half] <= '0;
            end else if (drain) begin
                head_read[half] <= head_read[half] + 6'd1;
            end
        end

        assign half_open[half] = entry_open[half][head_read[half]];
    end

    // Drain the head entry when the read port and the skid register are free
    assign head_open = half_open[head[6]];
    assign drain = count != '0 && !head_open && !result_end && !skid_valid && !in_flight;
    assign read = result_end || drain;
    assign read_address = result_end ? result_entry : head;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_flight <= 1'b0;
        end else begin
            in_flight <= drain;
        end
    end

    // Send the abort delimiter first after every reset
    // Each copy of the flag selects one half of the word.
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            abort_pending <= 1'b1;
        end else begin
            abort_pending <= 1'b0;
        end
    end

    for (genvar half = 0; half < 2; half++) begin : g_abort_pending
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                abort_pending_copy[half] <= 1'b1;
            end else begin
                abort_pending_copy[half] <= 1'b0;
            end
        end
    end

    assign in_valid = in_flight || abort_pending;

    always_comb begin
        for (int index = 0; index < WORD; index++) begin
            in_word[index] = abort_pending_copy[word_quarter(index) / 2] ? ABORT_WORD[index] : read_word[index];
        end
    end

    // Hold the output register until the beat moves, with one skid register behind it
    assign take = !track_valid || track_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            track_valid <= 1'b0;
            track_last <= 1'b0;
        end else if (take) begin
            track_valid <= skid_valid || in_valid;
            track_last <= skid_valid ? skid_word[96] : in_word[96];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
        end else if (take) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid || in_valid;
        end
    end

    // Copy the skid flag for each quarter of the track data
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_skid_valid
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                skid_valid_copy[quarter] <= 1'b0;
            end else if (take) begin
                skid_valid_copy[quarter] <= 1'b0;
            end else begin
                skid_valid_copy[quarter] <= skid_valid || in_valid;
            end
        end
    end

    clock_gate u_track_gate (
        .clk        (clk),
        .enable     (take),
        .test_enable(scan_enable),
        .gated_clk  (track_clk)
    );

    always_ff @(posedge track_clk) begin
        for (int index = 0; index < 96; index++) begin
            track_data[index] <= skid_valid_copy[word_quarter(index)] ? skid_word[index] : in_word[index];
        end
    end

    clock_gate u_skid_gate (
        .clk        (clk),
        .enable     (!skid_valid),
        .test_enable(scan_enable),
        .gated_clk  (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_word <= in_word;
    end

    // Check the ring, the counts and the skid register
    ring_within_size: assert property (@(posedge clk) disable iff (rst)
        count <= 8'd128);
    admit_only_with_room: assert property (@(posedge clk) disable iff (rst)
        admit |-> admit_room);
    pending_no_underflow: assert property (@(posedge clk) disable iff (rst)
        merge_valid |-> pending[merge_entry[6:4]][merge_entry[3:0]] >= merge_span);
    merge_copies_agree: assert property (@(posedge clk) disable iff (rst)
        merge_valid |-> merge_write_entry == merge_entry && merge_read_entry == {8{merge_entry[3:0]}});
    head_copies_agree: assert property (@(posedge clk) disable iff (rst)
        head_read[0] == head[5:0] && head_read[1] == head[5:0]);
    flag_copies_agree: assert property (@(posedge clk) disable iff (rst)
        merge_valid_copy == {4{merge_valid}} && forward_hit_copy == {3{forward_hit}}
        && skid_valid_copy == {4{skid_valid}} && abort_pending_copy == {2{abort_pending}});
    skid_never_overruns: assert property (@(posedge clk) disable iff (rst)
        !(skid_valid && in_valid));

endmodule
