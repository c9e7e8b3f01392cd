// Stub region monitor

`timescale 1ns/1ps

`define INTAKE bench.dut.u_front.g_layer[l].u_stub_intake

module region_monitor_tb;

  snowdrop_kfs_tb bench ();

  localparam int LAYERS = 4;

  bit trace = 1'b0;
  int cycle = 0;

  // Counts by layer
  int allocations [LAYERS];
  int empty_events [LAYERS];
  int full_events [LAYERS];
  int most_regions [LAYERS];
  int wrapped_writes [LAYERS];
  int out_of_order [LAYERS];
  int back_to_back_reclaims [LAYERS];
  int stall_full [LAYERS];
  int stall_regions [LAYERS];
  int stall_list [LAYERS];
  int wrapped_reads [LAYERS];
  int wrapped_seconds [LAYERS];
  int resets_held [LAYERS];
  int resets_full [LAYERS];
  int resets_released [LAYERS];
  int fabric_resets_held [LAYERS];
  bit fabric_before [LAYERS];
  logic [LAYERS-1:0] full_behind_release;
  logic [LAYERS-1:0] waiting_full;
  int release_lag_most [LAYERS];
  int late_releases [LAYERS];
  bit reclaim_before [LAYERS];
  bit reset_before [LAYERS];

  // Cycle of the last delimiter hand-over of each slot
  int handover_cycle [2];

  initial begin
    trace = $test$plusargs("region_trace");
    for (int l = 0; l < LAYERS; l++) begin
      allocations[l] = 0;
      empty_events[l] = 0;
      full_events[l] = 0;
      most_regions[l] = 0;
      wrapped_writes[l] = 0;
      out_of_order[l] = 0;
      back_to_back_reclaims[l] = 0;
      stall_full[l] = 0;
      stall_regions[l] = 0;
      stall_list[l] = 0;
      wrapped_reads[l] = 0;
      wrapped_seconds[l] = 0;
      resets_held[l] = 0;
      resets_full[l] = 0;
      resets_released[l] = 0;
      fabric_resets_held[l] = 0;
      fabric_before[l] = 1'b1;
      release_lag_most[l] = 0;
      late_releases[l] = 0;
      reclaim_before[l] = 1'b0;
      reset_before[l] = 1'b0;
    end
    handover_cycle[0] = 0;
    handover_cycle[1] = 0;
  end

  // Watch each intake
  for (genvar l = 0; l < LAYERS; l++) begin : g_intake
    always @(posedge bench.core_clk) begin
      logic rst;
      logic beat;
      logic [3:0] held;
      logic [1:0] tail;
      logic [2:0] total;
      logic reclaim;
      logic [3:0] freed;
      logic [8:0] write_pointer;
      logic [8:0] free_pointer;
      logic released_behind;
      rst = bench.dut.rst;
      beat = `INTAKE.beat_valid && !`INTAKE.resync;
      held = `INTAKE.region_held;
      tail = `INTAKE.region_tail;
      total = `INTAKE.region_total;
      reclaim = `INTAKE.reclaim;
      freed = `INTAKE.release_region;
      write_pointer = `INTAKE.write_pointer;
      free_pointer = `INTAKE.free_pointer;

      // Find a region released behind a held older one, whose entries are not yet reclaimed
      released_behind = 1'b0;
      for (int i = 1; i < 4; i++) begin
        if (i < int'(total) && !held[2'(int'(tail) + i)]) begin
          released_behind = 1'b1;
        end
      end

      // Count resets taken while regions are held
      if (rst && !reset_before[l] && total != 3'd0) begin
        resets_held[l]++;
        if (write_pointer - free_pointer == 9'd256) begin
          resets_full[l]++;
        end
        if (released_behind) begin
          resets_released[l]++;
        end
        if (trace) begin
          $display("[region] cycle %0d layer %0d core reset with %0d regions, %0d entries in use", cycle, l, total,
                   write_pointer - free_pointer);
        end
      end
      reset_before[l] = rst;

      // Count fabric resets taken while regions are held
      if (!bench.fabric_rst_n && fabric_before[l] && !rst && total != 3'd0) begin
        fabric_resets_held[l]++;
      end
      fabric_before[l] = bench.fabric_rst_n;

      // Mark an intake that waits for a full bank, and one that waits behind a released region
      waiting_full[l] = !rst && beat && `INTAKE.filling && `INTAKE.store && !`INTAKE.space;
      full_behind_release[l] = waiting_full[l] && released_behind;

      if (!rst) begin
        // Count allocations, empty and full events
        if (`INTAKE.allocate) begin
          allocations[l]++;
        end
        if (`INTAKE.list_push) begin
          if (`INTAKE.use_count == 8'd0) begin
            empty_events[l]++;
          end
          if (`INTAKE.use_count == 8'd128) begin
            full_events[l]++;
          end
        end
        if (int'(total) > most_regions[l]) begin
          most_regions[l] = int'(total);
        end

        // Count writes that wrap past entry 255 within an event
        if (`INTAKE.write_stub && `INTAKE.filling && write_pointer[7:0] < `INTAKE.fill_base) begin
          wrapped_writes[l]++;
        end

        // Count releases of a region while an older one is still held
        if (freed != 4'h0 && held[tail] && !freed[tail]) begin
          out_of_order[l]++;
          if (trace) begin
            $display("[region] cycle %0d layer %0d region %b released while the older region %0d is held", cycle, l,
                     freed, tail);
          end
        end
        if (reclaim && reclaim_before[l]) begin
          back_to_back_reclaims[l]++;
        end
        reclaim_before[l] = reclaim;

        // Count the cycles in which a beat waits, by the reason
        if (beat && `INTAKE.filling && `INTAKE.store && !`INTAKE.space) begin
          stall_full[l]++;
        end
        if (beat && !`INTAKE.filling && total == 3'd4) begin
          stall_regions[l]++;
        end
        if (beat && !`INTAKE.filling && total != 3'd4 && `INTAKE.list_count == 2'd2) begin
          stall_list[l]++;
        end
      end
    end
  end

  // Stop rule of the interface document, section Stub stream ready, replayed on each stub stream. The model
  // keeps the untaken beats, the waiting events, the regions and the entries in use from the port's moves and
  // from the admissions, discards, releases and bank reads that the rule names, and predicts in every cycle
  // whether the intake takes its oldest beat and what stubN_ready shows.
  bit seeds_held = 1'b0;
  int rule_cycles [LAYERS];
  int rule_held_list [LAYERS];
  int rule_held_regions [LAYERS];
  int rule_held_full [LAYERS];
  int rule_held_read [LAYERS];
  int rule_list_while_held [LAYERS];
  int rule_admissions [LAYERS];
  int rule_discards [LAYERS];
  bit rule_failed [LAYERS];

  for (genvar l = 0; l < LAYERS; l++) begin : g_rule
    bit untaken_last [$];
    bit ready = 1'b0;
    bit discarding = 1'b1;
    bit filling = 1'b0;
    int fill_beats = 0;
    int fill_stored = 0;
    int fill_region = 0;
    int waiting = 0;
    bit region_used [4];
    bit region_held [4];
    int region_size [4];
    int region_next = 0;
    int region_tail = 0;
    int region_total = 0;
    int entries = 0;
    int edge_number = 0;

    initial begin
      rule_cycles[l] = 0;
      rule_held_list[l] = 0;
      rule_held_regions[l] = 0;
      rule_held_full[l] = 0;
      rule_held_read[l] = 0;
      rule_list_while_held[l] = 0;
      rule_admissions[l] = 0;
      rule_discards[l] = 0;
      rule_failed[l] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        region_used[r] = 1'b0;
        region_held[r] = 1'b0;
        region_size[r] = 0;
      end
    end

    always @(posedge bench.core_clk) begin
      logic rst;
      logic valid;
      logic last;
      logic ready_pin;
      logic bank_read;
      logic admit;
      logic discard;
      logic [3:0] release_regions;
      logic taken_by_intake;
      bit take;
      bit first;
      bit store;
      bit head_last;
      bit hold_list;
      bit hold_regions;
      bit hold_full;
      bit hold_read;
      bit reclaim;
      bit next_ready;
      int this_cycle;

      // Sample the cycle that this edge ends, counting the first edge as edge 1 and cycle c from edge c
      edge_number++;
      this_cycle = edge_number - 1;
      rst = bench.dut.rst;
      valid = bench.channel_valid[l + 1];
      last = bench.channel_last[l + 1];
      ready_pin = bench.channel_ready[l + 1];
      bank_read = bench.dut.u_front.update_read[l] || bench.dut.u_front.screen_read[l];
      admit = bench.dut.u_front.u_event_control.act_admit;
      discard = bench.dut.u_front.u_event_control.act_discard && bench.dut.u_front.u_event_control.act_mask[l];
      release_regions = bench.dut.u_front.stub_release[4 * l +: 4];
      taken_by_intake = `INTAKE.beat_pop;

      if (!rule_failed[l]) begin
        // Compare the ready pin with the rule
        if (ready_pin !== ready) begin
          rule_failed[l] = 1'b1;
          bench.fail($sformatf("stub%0d: stub%0d_ready is %b in cycle %0d, the stop rule gives %b (%0d beats untaken, %0d events waiting, %0d regions and %0d entries in use)",
                               l, l, ready_pin, this_cycle, ready, untaken_last.size(), waiting, region_total, entries));
        end

        if (rst) begin
          // A core reset drops everything, and a beat that moves at the edge ending a reset cycle is lost
          untaken_last.delete();
          ready = 1'b0;
          discarding = 1'b1;
          filling = 1'b0;
          fill_beats = 0;
          fill_stored = 0;
          waiting = 0;
          for (int r = 0; r < 4; r++) begin
            region_used[r] = 1'b0;
            region_held[r] = 1'b0;
          end
          region_next = 0;
          region_tail = 0;
          region_total = 0;
          entries = 0;
          if (taken_by_intake) begin
            rule_failed[l] = 1'b1;
            bench.fail($sformatf("stub%0d: the intake took a beat in cycle %0d in reset", l, this_cycle));
          end
        end else begin
          rule_cycles[l]++;

          // Decide whether the oldest untaken beat is taken in this cycle
          take = 1'b0;
          first = 1'b0;
          store = 1'b0;
          head_last = 1'b0;
          hold_list = 1'b0;
          hold_regions = 1'b0;
          hold_full = 1'b0;
          hold_read = 1'b0;
          if (untaken_last.size() != 0) begin
            head_last = untaken_last[0];
            if (discarding) begin
              take = 1'b1;
            end else begin
              first = !filling;
              store = !head_last && fill_stored < 128;
              hold_list = first && waiting >= 2;
              hold_regions = first && region_total >= 4;
              hold_full = store && entries >= 256;
              hold_read = store && bank_read;
              take = !(hold_list || hold_regions || hold_full || hold_read);
            end
          end
          if (hold_list) begin
            rule_held_list[l]++;
            if (seeds_held) begin
              rule_list_while_held[l]++;
            end
          end
          if (hold_regions) begin
            rule_held_regions[l]++;
          end
          if (hold_full) begin
            rule_held_full[l]++;
          end
          if (hold_read) begin
            rule_held_read[l]++;
          end
          if (taken_by_intake !== take) begin
            rule_failed[l] = 1'b1;
            bench.fail($sformatf("stub%0d: the intake %s its oldest beat in cycle %0d, the stop rule %s it (%0d beats untaken, %0d events waiting, %0d regions and %0d entries in use, bank read %b)",
                                 l, taken_by_intake ? "took" : "held", this_cycle, take ? "takes" : "holds",
                                 untaken_last.size(), waiting, region_total, entries, bank_read));
          end

          // A released region is reclaimed once it is the oldest in use, with the counts of this cycle
          reclaim = region_total != 0 && !region_held[region_tail];
          next_ready = int'(untaken_last.size()) - int'(take) + int'(ready) <= 1;

          // Take the beat
          if (take) begin
            void'(untaken_last.pop_front());
            if (discarding) begin
              discarding = !head_last;
            end else begin
              if (first) begin
                fill_region = region_next;
                region_used[region_next] = 1'b1;
                region_held[region_next] = 1'b1;
                region_next = (region_next + 1) % 4;
                region_total++;
              end
              if (head_last) begin
                region_size[fill_region] = fill_stored;
                waiting++;
                filling = 1'b0;
                fill_beats = 0;
                fill_stored = 0;
              end else begin
                filling = 1'b1;
                fill_beats++;
                if (store) begin
                  fill_stored++;
                  entries++;
                end
              end
            end
          end

          // End the wait of an admitted or discarded event
          if (admit || discard) begin
            if (admit) begin
              rule_admissions[l]++;
            end else begin
              rule_discards[l]++;
            end
            if (waiting == 0) begin
              rule_failed[l] = 1'b1;
              bench.fail($sformatf("stub%0d: event control took a head in cycle %0d with no event waiting", l, this_cycle));
            end else begin
              waiting--;
            end
          end

          // Reclaim, then release
          if (reclaim) begin
            entries -= region_size[region_tail];
            region_used[region_tail] = 1'b0;
            region_tail = (region_tail + 1) % 4;
            region_total--;
          end
          for (int r = 0; r < 4; r++) begin
            if (release_regions[r]) begin
              if (!region_held[r]) begin
                rule_failed[l] = 1'b1;
                bench.fail($sformatf("stub%0d: region %0d released in cycle %0d while not held", l, r, this_cycle));
              end
              region_held[r] = 1'b0;
            end
          end
          ready = next_ready;
        end

        // Keep the beat that moves at this edge
        if (valid === 1'b1 && ready_pin === 1'b1 && !rst) begin
          untaken_last.push_back(last);
          if (untaken_last.size() > 3) begin
            rule_failed[l] = 1'b1;
            bench.fail($sformatf("stub%0d: %0d beats untaken in cycle %0d, more than the intake keeps", l,
                                 untaken_last.size(), this_cycle));
          end
        end
      end
    end
  end

  // Take a core reset while an intake waits for a full bank behind a region released out of order
  initial begin
    if ($test$plusargs("reset_when_full")) begin
      wait (full_behind_release != '0);
      $display("[region] cycle %0d intake waits for a full bank behind a released region (layers %b), core reset",
               cycle, full_behind_release);
      bench.core_reset_pulse(1'b0, 6);
    end
  end

  // Hold the seed stream at the first seed of an event. The stop rule's model checks every stub stream by cycle
  // meanwhile, and the run fails unless every stream reached the wait for two events.
  initial begin
    int hold_event;
    if ($value$plusargs("hold_seeds_at=%d", hold_event)) begin
      wait (bench.pause_at[0] == (1 << 30));
      bench.pause_at[0] = bench.first_index(0, hold_event);
      seeds_held = 1'b1;
      $display("[region] seed stream held at the first seed of event %0d", hold_event);
      wait (bench.track_event >= hold_event);
      repeat (2000) @(posedge bench.core_clk);
      for (int channel = 1; channel <= LAYERS; channel++) begin
        int taken;
        taken = 0;
        for (int e = hold_event; e < bench.event_total; e++) begin
          if (bench.delimiter_index(channel, e) < bench.next_index[channel]) begin
            taken++;
          end
        end
        $display("[region] stub%0d took %0d whole events while the seeds were held, and held the first beat of the next for %0d cycles with two events waiting",
                 channel - 1, taken, rule_list_while_held[channel - 1]);
        if (rule_list_while_held[channel - 1] == 0) begin
          bench.fail($sformatf("stub%0d never waited for two events while the seeds were held", channel - 1));
        end
      end
      seeds_held = 1'b0;
      bench.pause_at[0] = 1 << 30;
    end
  end

  // Watch the lanes, the hand-over and the releases
  always @(posedge bench.core_clk) begin
    cycle++;
    if (!bench.dut.rst) begin
      logic [63:0] bases;
      bases = bench.dut.u_front.slot_bases;

      // Count lane reads whose address wraps past entry 255
      for (int l = 0; l < LAYERS; l++) begin
        logic issue;
        logic slot;
        logic [7:0] address;
        case (l)
          0: begin
            issue = bench.dut.u_front.u_stub_screen.g_lane[0].issue;
            slot = bench.dut.u_front.u_stub_screen.g_lane[0].current_slot;
            address = bench.dut.u_front.u_stub_screen.g_lane[0].current_address;
          end
          1: begin
            issue = bench.dut.u_front.u_stub_screen.g_lane[1].issue;
            slot = bench.dut.u_front.u_stub_screen.g_lane[1].current_slot;
            address = bench.dut.u_front.u_stub_screen.g_lane[1].current_address;
          end
          2: begin
            issue = bench.dut.u_front.u_stub_screen.g_lane[2].issue;
            slot = bench.dut.u_front.u_stub_screen.g_lane[2].current_slot;
            address = bench.dut.u_front.u_stub_screen.g_lane[2].current_address;
          end
          default: begin
            issue = bench.dut.u_front.u_stub_screen.g_lane[3].issue;
            slot = bench.dut.u_front.u_stub_screen.g_lane[3].current_slot;
            address = bench.dut.u_front.u_stub_screen.g_lane[3].current_address;
          end
        endcase
        if (issue && address < bases[32 * slot + 8 * l +: 8]) begin
          wrapped_reads[l]++;
        end
      end

      // Count parting layers whose second stub lies past entry 255
      if (bench.dut.seed_out_valid && bench.dut.seed_out_ready && !bench.dut.seed_out_delimiter) begin
        for (int l = 0; l < LAYERS; l++) begin
          logic [2:0] code;
          logic [7:0] address;
          code = bench.dut.seed_out_path[11 * l + 8 +: 3];
          address = bench.dut.seed_out_path[11 * l +: 8];
          if (code != 3'd0 && code != 3'd7 && 9'(address) + 9'(code) > 9'd255) begin
            wrapped_seconds[l]++;
          end
        end
      end

      // Time each release from the hand-over of its slot's delimiter
      if (bench.dut.u_front.delimiter_done) begin
        handover_cycle[bench.dut.u_front.delimiter_slot] = cycle;
      end
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < LAYERS; l++) begin
          if (bench.dut.u_front.u_event_control.release_now[4 * s + l]) begin
            int lag;
            lag = cycle - handover_cycle[s];
            if (lag > release_lag_most[l]) begin
              release_lag_most[l] = lag;
            end

            // A late release: the event admitted after this one has been screened to its delimiter, and the
            // stubs of the event after next still wait for this region
            if (handover_cycle[1 - s] > handover_cycle[s] && waiting_full[l]) begin
              late_releases[l]++;
              if (trace) begin
                $display("[region] cycle %0d layer %0d released %0d cycles after the next event's delimiter",
                         cycle, l, cycle - handover_cycle[1 - s]);
              end
            end
            if (trace) begin
              $display("[region] cycle %0d slot %0d (event 0x%02h) layer %0d released %0d cycles after its delimiter",
                       cycle, s, bench.dut.u_front.slot_event[8 * s +: 8], l, lag);
            end
          end
        end
      end
    end
  end

  final begin
    for (int l = 0; l < LAYERS; l++) begin
      string verdict;
      if (rule_failed[l]) begin
        verdict = "FAILED";
      end else begin
        verdict = "matched";
      end
      $display("REGIONS layer %0d: stop rule %s in %0d cycles, held %0d for two waiting events, %0d for four regions, %0d for a full bank, %0d for bank reads, after %0d admissions and %0d discards",
               l, verdict, rule_cycles[l], rule_held_list[l], rule_held_regions[l],
               rule_held_full[l], rule_held_read[l], rule_admissions[l], rule_discards[l]);
      if (rule_cycles[l] == 0) begin
        $display("REGIONS layer %0d: ERROR the stop rule was checked in no cycle", l);
        $display("BENCH FAIL");
      end
      $display("REGIONS layer %0d: %0d events (%0d empty, %0d of 128 stubs), at most %0d regions", l, allocations[l],
               empty_events[l], full_events[l], most_regions[l]);
      $display("REGIONS layer %0d: past entry 255 %0d writes, %0d lane reads, %0d second stubs", l, wrapped_writes[l],
               wrapped_reads[l], wrapped_seconds[l]);
      $display("REGIONS layer %0d: %0d releases out of order, %0d reclaims back to back", l, out_of_order[l],
               back_to_back_reclaims[l]);
      $display("REGIONS layer %0d: waits of %0d cycles for a full bank, %0d for four regions, %0d for the event list", l,
               stall_full[l], stall_regions[l], stall_list[l]);
      $display("REGIONS layer %0d: %0d core resets with regions held, %0d with the bank full, %0d with a released region not reclaimed, %0d fabric resets with regions held",
               l, resets_held[l], resets_full[l], resets_released[l], fabric_resets_held[l]);
      $display("REGIONS layer %0d: release at most %0d cycles after the delimiter, %0d releases after the next event's screen with stubs waiting",
               l, release_lag_most[l], late_releases[l]);
    end
  end

endmodule

`undef INTAKE
