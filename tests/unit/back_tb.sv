// Back-end unit testbench

// The testbench stands in for the stream front: it offers screened seeds,
// serves update stub reads from its own banks and counts seed completions.
// Each track is checked against a reference fit that uses the worker model's
// update, so the test covers the schedule and not the arithmetic.
module back_tb;

    parameter int WORKERS = 4;
    localparam logic [15:0] CUT0 = 16'd180;
    localparam logic [15:0] CUT1 = 16'd120;
    localparam logic [96:0] ABORT_BEAT = {1'b1, 87'd0, 1'b1, 8'd0};

    typedef struct {
        bit        delimiter;
        bit [7:0]  event_number;
        bit [71:0] state;
        bit [43:0] path;
        bit [2:0]  candidates;
        bit        slot;
    } seed_t;

    typedef enum int {MIXED, FOUR, ZERO, HOMES, LAST_PART} mode_t;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    // seed and front signals
    logic                seed_out_valid = 1'b0;
    logic                seed_out_ready;
    logic                seed_out_delimiter;
    logic [7:0]          seed_out_event;
    logic [71:0]         seed_out_state;
    logic [43:0]         seed_out_path;
    logic [2:0]          seed_out_candidates;
    logic                seed_out_slot;
    logic                seed_done;
    logic                seed_done_slot;
    logic                update_read_valid;
    logic [1:0]          update_read_layer;
    logic [7:0]          update_read_address;
    logic [47:0]         update_read_data;

    logic                admit;
    logic                admit_room;
    logic [6:0]          admit_entry;
    logic                grant_second;
    logic                grant_bypass;
    logic [3:0]          grant_bypass_copy;
    logic                grant_parked;
    logic                grant_seed;
    logic [2:0]          grant_offset;
    logic [71:0]         head_state;
    logic [43:0]         head_path;
    logic                head_slot;
    logic [6:0]          head_entry;
    logic [1:0]          head_layer;
    logic                head_loaded;
    logic [7:0]          layer_pending;
    logic                store_write;
    logic                store_read;
    logic [5:0]          store_row;
    logic [255:0]        store_read_data;
    logic                issue_valid;
    logic [255:0]        issue_node;
    logic [47:0]         issue_stub;
    logic [15:0]         issue_cut;
    logic [WORKERS-1:0]  issue_capture;
    logic [WORKERS-1:0]  result_valid;
    logic [WORKERS*4-1:0] result_valid_copy;
    logic [WORKERS*256-1:0] result_node;
    logic [WORKERS-1:0]  result_failed;
    logic [255:0]        return_node;
    logic                return_continue;
    logic [3:0]          return_continue_copy;
    logic                return_end;
    logic [2:0]          return_span;
    logic [1:0]          return_next_layer;
    logic [7:0]          return_next_address;
    logic [2:0]          return_next_code;

    logic                track_valid;
    logic                track_last;
    logic [95:0]         track_data;
    logic                track_ready = 1'b0;

    // Units under test, wired as in the top
    dispatch_arbiter #(.WORKERS(WORKERS)) u_arbiter (
        .clk(clk), .rst(rst), .scan_enable(1'b0),
        .seed_out_valid(seed_out_valid), .seed_out_ready(seed_out_ready),
        .seed_out_delimiter(seed_out_delimiter), .seed_out_state(seed_out_state),
        .seed_out_path(seed_out_path), .seed_out_candidates(seed_out_candidates),
        .seed_out_slot(seed_out_slot),
        .admit_room(admit_room), .admit_entry(admit_entry), .admit(admit),
        .return_continue(return_continue), .return_continue_copy(return_continue_copy),
        .return_end(return_end), .return_span(return_span),
        .return_next_layer(return_next_layer), .return_next_address(return_next_address),
        .return_next_code(return_next_code),
        .grant_second(grant_second), .grant_bypass(grant_bypass), .grant_bypass_copy(grant_bypass_copy), .grant_parked(grant_parked),
        .grant_seed(grant_seed), .grant_offset(grant_offset),
        .update_read_valid(update_read_valid), .update_read_layer(update_read_layer),
        .update_read_address(update_read_address),
        .head_state(head_state), .head_path(head_path), .head_slot(head_slot),
        .head_entry(head_entry), .head_layer(head_layer), .head_loaded(head_loaded),
        .store_write(store_write), .store_read(store_read), .store_row(store_row)
    );

    parked_store u_store (
        .clk(clk), .rst(rst), .write(store_write), .read(store_read), .row(store_row),
        .write_data(return_node), .read_data(store_read_data)
    );

    state_crossbar #(.WORKERS(WORKERS)) u_crossbar (
        .clk(clk), .rst(rst), .scan_enable(1'b0),
        .grant_second(grant_second), .grant_bypass(grant_bypass), .grant_bypass_copy(grant_bypass_copy), .grant_parked(grant_parked),
        .grant_seed(grant_seed), .grant_offset(grant_offset),
        .grant_layer(update_read_layer), .grant_address(update_read_address),
        .head_state(head_state), .head_path(head_path), .head_slot(head_slot),
        .head_entry(head_entry), .head_layer(head_layer), .head_loaded(head_loaded),
        .update_read_data(update_read_data), .store_read_data(store_read_data),
        .cut_slot0(CUT0), .cut_slot1(CUT1),
        .issue_valid(issue_valid), .issue_node(issue_node), .issue_stub(issue_stub),
        .issue_cut(issue_cut), .issue_capture(issue_capture),
        .result_valid(result_valid), .result_valid_copy(result_valid_copy), .result_node(result_node),
        .result_failed(result_failed), .return_node(return_node), .return_continue(return_continue),
        .return_continue_copy(return_continue_copy), .return_end(return_end),
        .return_span(return_span), .return_next_layer(return_next_layer),
        .return_next_address(return_next_address), .return_next_code(return_next_code),
        .layer_pending(layer_pending)
    );

    for (genvar worker = 0; worker < WORKERS; worker++) begin : g_worker
        back_worker_model u_worker (
            .clk(clk), .rst(rst), .issue_capture(issue_capture[worker]),
            .issue_valid(issue_valid), .issue_node(issue_node), .issue_stub(issue_stub),
            .issue_cut(issue_cut), .result_valid(result_valid[worker]),
            .result_valid_copy(result_valid_copy[4 * worker +: 4]),
            .result_node(result_node[256 * worker +: 256]), .result_failed(result_failed[worker])
        );
    end

    reorder_buffer u_reorder (
        .clk(clk), .rst(rst), .scan_enable(1'b0),
        .admit(admit), .admit_delimiter(seed_out_delimiter), .admit_event(seed_out_event),
        .admit_state(seed_out_state), .admit_candidates(seed_out_candidates),
        .admit_slot(seed_out_slot), .admit_room(admit_room), .admit_entry(admit_entry),
        .result_end(return_end), .result_entry(return_node[208:202]),
        .result_state(return_node[71:0]), .result_chi2(return_node[195:180]),
        .result_hits(return_node[198:196]), .result_lo(return_node[210:209]),
        .result_span(return_span), .result_slot(return_node[201]),
        .seed_done(seed_done), .seed_done_slot(seed_done_slot),
        .track_valid(track_valid), .track_last(track_last), .track_data(track_data),
        .track_ready(track_ready)
    );

    // Stub banks, read in cycle g and returned in g + 1
    bit [47:0] bank [4][256];

    always @(posedge clk) begin
        update_read_data <= bank[update_read_layer][update_read_address];
    end

    // Reference fit of one seed with the worker model's update
    function automatic bit [96:0] expected_track(seed_t seed);
        int parting [$];
        bit [2:0] code;
        bit [7:0] address;
        bit [47:0] stub;
        bit [71:0] state;
        bit [15:0] chi2;
        bit [2:0] hits;
        bit [71:0] best_state;
        bit [15:0] best_chi2;
        bit [2:0] best_hits;
        bit [1:0] best_candidate;
        bit choice;
        int sum;
        best_state = seed.state;
        best_chi2 = 0;
        best_hits = 0;
        best_candidate = 0;
        for (int layer = 0; layer < 4; layer++) begin
            code = seed.path[11 * layer + 8 +: 3];
            if (code != 0 && code != 7) parting.push_back(layer);
        end
        for (int candidate = 0; candidate < seed.candidates; candidate++) begin
            state = seed.state;
            chi2 = 0;
            hits = 0;
            for (int layer = 0; layer < 4; layer++) begin
                code = seed.path[11 * layer + 8 +: 3];
                address = seed.path[11 * layer +: 8];
                if (code == 7) continue;
                if (code != 0) begin
                    if (parting.size() == 2 && layer == parting[0]) choice = candidate[1];
                    else choice = candidate[0];
                    if (choice) address = address + 8'(code);
                end
                stub = bank[layer][address];
                if (16'(stub[7:0]) > (seed.slot ? CUT1 : CUT0)) break;
                state[17:0] = state[17:0] + stub[17:0];
                state[53:36] = state[53:36] + stub[35:18];
                sum = int'(chi2) + int'(stub[7:0]);
                chi2 = sum > 65535 ? 16'hffff : 16'(sum);
                hits = hits + 1;
            end
            if (candidate == 0 || hits > best_hits || (hits == best_hits && chi2 < best_chi2)) begin
                best_state = state;
                best_chi2 = chi2;
                best_hits = hits;
                best_candidate = 2'(candidate);
            end
        end
        return {1'b0, 2'b00, best_hits != 0, best_candidate, best_hits, best_chi2, best_state};
    endfunction

    // Seeds waiting to be offered and beats expected on the track stream
    seed_t send_queue [$];
    bit [96:0] expected [$];
    int seeds_sent;
    int seeds_done_count;
    bit [7:0] event_number;
    bit slot;

    // Build one seed's path for a test mode
    function automatic seed_t make_seed(mode_t mode);
        seed_t seed;
        bit [2:0] codes [4];
        int parting_layers;
        int first_part;
        int second_part;
        seed.delimiter = 0;
        seed.event_number = event_number;
        seed.slot = slot;
        seed.state = {$urandom, $urandom, $urandom};
        for (int layer = 0; layer < 4; layer++) codes[layer] = 3'd0;
        case (mode)
            FOUR: begin
                first_part = $urandom_range(0, 2);
                second_part = $urandom_range(first_part + 1, 3);
                codes[first_part] = 3'($urandom_range(1, 6));
                codes[second_part] = 3'($urandom_range(1, 6));
            end
            ZERO: begin
                for (int layer = 0; layer < 4; layer++) codes[layer] = 3'd7;
            end
            HOMES: begin
                codes[1] = 3'($urandom_range(1, 6));
                codes[2] = $urandom_range(0, 1) ? 3'd7 : 3'd0;
            end
            LAST_PART: begin
                codes[0] = $urandom_range(0, 1) ? 3'd7 : 3'd0;
                codes[3] = 3'($urandom_range(1, 6));
            end
            default: begin
                parting_layers = 0;
                for (int layer = 0; layer < 4; layer++) begin
                    case ($urandom_range(0, 5))
                        0, 1: codes[layer] = 3'd7;
                        2, 3: codes[layer] = 3'd0;
                        default: begin
                            if (parting_layers < 2) begin
                                codes[layer] = 3'($urandom_range(1, 6));
                                parting_layers++;
                            end
                        end
                    endcase
                end
            end
        endcase
        parting_layers = 0;
        seed.candidates = 3'd1;
        for (int layer = 0; layer < 4; layer++) begin
            seed.path[11 * layer +: 11] = {codes[layer], 8'($urandom)};
            if (codes[layer] != 0 && codes[layer] != 7) seed.candidates = seed.candidates * 2;
        end
        if (codes[0] == 7 && codes[1] == 7 && codes[2] == 7 && codes[3] == 7) seed.candidates = 0;
        return seed;
    endfunction

    // Queue one event of seeds and its delimiter
    task automatic queue_event(int count, mode_t mode);
        seed_t seed;
        for (int index = 0; index < count; index++) begin
            seed = make_seed(mode);
            send_queue.push_back(seed);
            expected.push_back(expected_track(seed));
            seeds_sent++;
        end
        seed.delimiter = 1;
        seed.event_number = event_number;
        seed.state = {$urandom, $urandom, $urandom};
        seed.path = {$urandom, $urandom};
        seed.candidates = 3'($urandom);
        seed.slot = slot;
        send_queue.push_back(seed);
        expected.push_back({1'b1, 79'd0, 1'b0, 8'd0, event_number});
        event_number++;
        slot = !slot;
    endtask

    // Offer seeds on the falling edge, take them on the rising edge
    int seed_gap_percent = 0;

    always @(negedge clk) begin
        if (!rst && send_queue.size() > 0 && ($urandom_range(0, 99) >= seed_gap_percent || seed_out_valid)) begin
            seed_out_valid <= 1'b1;
            seed_out_delimiter <= send_queue[0].delimiter;
            seed_out_event <= send_queue[0].event_number;
            seed_out_state <= send_queue[0].state;
            seed_out_path <= send_queue[0].path;
            seed_out_candidates <= send_queue[0].candidates;
            seed_out_slot <= send_queue[0].slot;
        end else begin
            seed_out_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst && seed_out_valid && seed_out_ready) begin
            void'(send_queue.pop_front());
        end
        if (!rst && seed_done) begin
            seeds_done_count++;
        end
    end

    // Drive track_ready with the stall pattern of the phase
    int stall_percent = 0;
    int errors = 0;
    int beats = 0;
    bit held_valid = 0;
    bit [96:0] held_beat;

    always @(negedge clk) begin
        track_ready <= $urandom_range(0, 99) >= stall_percent;
    end

    // Check every beat and the hold rule of the stream
    always @(posedge clk) begin
        if (rst) begin
            held_valid <= 0;
        end else begin
            if (held_valid && (!track_valid || {track_last, track_data} != held_beat)) begin
                $display("BENCH FAIL: track beat changed before it moved");
                errors++;
            end
            held_valid <= track_valid && !track_ready;
            held_beat <= {track_last, track_data};
            if (track_valid && track_ready) begin
                beats++;
                if (expected.size() == 0) begin
                    $display("BENCH FAIL: unexpected beat %h", {track_last, track_data});
                    errors++;
                end else begin
                    if ({track_last, track_data} != expected[0]) begin
                        $display("BENCH FAIL: beat %0d is %h, expected %h", beats, {track_last, track_data}, expected[0]);
                        errors++;
                    end
                    void'(expected.pop_front());
                end
            end
        end
    end

    // Count the events each test must reach
    int parks = 0;
    int parked_grants = 0;
    int bypasses = 0;
    int seconds = 0;
    int forwards = 0;
    int homes_empty = 0;
    int homes_blocked = 0;
    int stalled = 0;
    int parked_peak = 0;
    bit rst_seen = 0;

    always @(posedge clk) begin
        if (!rst) begin
            parks += int'(store_write);
            parked_grants += int'(grant_parked);
            bypasses += int'(grant_bypass);
            seconds += int'(grant_second);
            forwards += int'(u_reorder.merge_valid && u_reorder.forward_hit);
            homes_blocked += int'(seed_out_valid && !seed_out_delimiter && 7'(seed_out_candidates) > u_arbiter.credits);
            if (u_arbiter.credits == 0) homes_empty = 1;
            stalled += int'(track_valid && !track_ready);
            if (int'(u_arbiter.parked_count) > parked_peak) parked_peak = int'(u_arbiter.parked_count);
        end else if (rst_seen && (track_valid || seed_out_ready)) begin
            $display("BENCH FAIL: valid or ready high in reset");
            errors++;
        end
        rst_seen <= rst;
    end

    // Check that no stub read of an event comes after the release of its layer
    // The front releases a layer's half in the first cycle after the event's delimiter in which layer_pending is
    // low for the slot, and may write the half from the next cycle. Reads are seen in the issue register, two
    // cycles after the read.
    bit [7:0] entry_event [128];
    bit       delimiter_taken [256];
    bit       delimiter_slot [256];
    longint   released_at [256][4];
    longint   cycle = 0;
    int       release_checks = 0;
    int       releases = 0;

    task automatic clear_releases();
        for (int number = 0; number < 256; number++) begin
            delimiter_taken[number] = 0;
            for (int layer = 0; layer < 4; layer++) released_at[number][layer] = -1;
        end
    endtask

    initial clear_releases();

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            clear_releases();
        end else begin
            for (int number = 0; number < 256; number++) begin
                for (int layer = 0; layer < 4; layer++) begin
                    if (delimiter_taken[number] && released_at[number][layer] < 0
                        && !layer_pending[4 * int'(delimiter_slot[number]) + layer]) begin
                        released_at[number][layer] = cycle;
                        releases++;
                    end
                end
            end
            if (issue_valid) begin
                bit [7:0] number;
                longint   read_cycle;
                number = entry_event[issue_node[208:202]];
                read_cycle = cycle - 2;
                release_checks++;
                if (released_at[number][issue_node[200:199]] >= 0 && read_cycle > released_at[number][issue_node[200:199]]) begin
                    $display("BENCH FAIL: event %0d reads layer %0d in cycle %0d, after its release in cycle %0d", number,
                             issue_node[200:199], read_cycle, released_at[number][issue_node[200:199]]);
                    errors++;
                end
            end
            if (admit && !seed_out_delimiter) begin
                entry_event[admit_entry] = seed_out_event;
            end
            if (seed_out_valid && seed_out_ready && seed_out_delimiter) begin
                delimiter_taken[seed_out_event] = 1;
                delimiter_slot[seed_out_event] = seed_out_slot;
                for (int layer = 0; layer < 4; layer++) released_at[seed_out_event][layer] = -1;
            end
        end
    end

    // Wait until every queued beat has left, or give up
    task automatic drain(string name, int limit);
        int cycles = 0;
        while ((send_queue.size() > 0 || expected.size() > 0) && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        repeat (40) @(posedge clk);
        if (layer_pending != 8'h00) begin
            $display("BENCH FAIL: %s: layers %b still pending after the drain", name, layer_pending);
            errors++;
        end
        if (expected.size() > 0 || send_queue.size() > 0) begin
            $display("BENCH FAIL: %s: %0d beats and %0d seeds left after %0d cycles", name, expected.size(), send_queue.size(), cycles);
            errors++;
        end else begin
            $display("%s: done in %0d cycles, beats %0d, parks %0d, forwards %0d", name, cycles, beats, parks, forwards);
        end
    endtask

    task automatic expect_at_least(string name, int value, int least);
        if (value < least) begin
            $display("BENCH FAIL: %s is %0d, expected at least %0d", name, value, least);
            errors++;
        end
    endtask

    task automatic core_reset(int cycles);
        @(negedge clk);
        rst = 1'b1;
        repeat (cycles) @(negedge clk);
        send_queue.delete();
        expected.delete();
        expected.push_back(ABORT_BEAT);
        seeds_sent = 0;
        seeds_done_count = 0;
        rst = 1'b0;
    endtask

    initial begin
        for (int layer = 0; layer < 4; layer++) begin
            for (int address = 0; address < 256; address++) begin
                bank[layer][address] = {$urandom, $urandom};
            end
        end
        event_number = 8'd1;
        slot = 0;

        // Start with the abort delimiter of the first reset
        core_reset(5);

        $display("test parting: mixed paths, free stream");
        stall_percent = 0;
        for (int index = 0; index < 4; index++) queue_event(12, MIXED);
        drain("parting", 4000);
        expect_at_least("second children", seconds, 10);

        $display("test parking: four candidates per seed");
        for (int index = 0; index < 3; index++) queue_event(20, FOUR);
        drain("parking", 6000);
        expect_at_least("parks", parks, 20);
        expect_at_least("parked grants", parked_grants, 20);

        $display("test merge: back-to-back results of one seed");
        for (int index = 0; index < 2; index++) queue_event(30, LAST_PART);
        drain("merge", 6000);
        expect_at_least("forwarded merges", forwards, 5);

        $display("test empty: seeds without candidates and empty events");
        queue_event(10, ZERO);
        queue_event(0, MIXED);
        queue_event(5, MIXED);
        queue_event(0, ZERO);
        drain("empty", 3000);

        $display("test homes: 64 seeds with two stubs in layer 1, then 64 with four candidates");
        queue_event(64, HOMES);
        queue_event(64, FOUR);
        drain("homes", 12000);
        expect_at_least("seeds waiting for homes, cycles", homes_blocked, 5);
        expect_at_least("homes used up", homes_empty, 1);

        $display("test stalls: track_ready low 70 percent");
        stall_percent = 70;
        seed_gap_percent = 30;
        for (int index = 0; index < 3; index++) queue_event(25, MIXED);
        drain("stalls", 12000);
        expect_at_least("stalled beats", stalled, 50);
        if (seeds_done_count != seeds_sent) begin
            $display("BENCH FAIL: %0d seeds done, %0d sent", seeds_done_count, seeds_sent);
            errors++;
        end

        $display("test reset: core reset in mid-traffic");
        stall_percent = 20;
        for (int index = 0; index < 3; index++) queue_event(30, FOUR);
        repeat (150) @(posedge clk);
        core_reset(4);
        for (int index = 0; index < 2; index++) queue_event(20, MIXED);
        drain("reset", 6000);
        if (seeds_done_count != seeds_sent) begin
            $display("BENCH FAIL: %0d seeds done, %0d sent after reset", seeds_done_count, seeds_sent);
            errors++;
        end

        $display("summary: beats %0d, bypasses %0d, seconds %0d, parks %0d, parked peak %0d, forwards %0d", beats, bypasses, seconds, parks, parked_peak, forwards);
        $display("layer release: %0d releases, %0d reads checked against them", releases, release_checks);
        expect_at_least("layer releases", releases, 40);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
