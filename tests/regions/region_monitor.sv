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

  // Take a core reset while an intake waits for a full bank behind a region released out of order
  initial begin
    if ($test$plusargs("reset_when_full")) begin
      wait (full_behind_release != '0);
      $display("[region] cycle %0d intake waits for a full bank behind a released region (layers %b), core reset",
               cycle, full_behind_release);
      bench.core_reset_pulse(1'b0, 6);
    end
  end

  // Hold the seed stream at the first seed of an event, and count the whole events that each stub intake takes
  // meanwhile. The interface document lets an intake stop only while the bank's 256 entries are taken or four
  // events hold regions, so with small events every stub stream should deliver four delimiters.
  initial begin
    int hold_event;
    if ($value$plusargs("hold_seeds_at=%d", hold_event)) begin
      wait (bench.pause_at[0] == (1 << 30));
      bench.pause_at[0] = bench.first_index(0, hold_event);
      $display("[region] seed stream held at the first seed of event %0d", hold_event);
      wait (bench.track_event >= hold_event);
      repeat (2000) @(posedge bench.core_clk);
      for (int channel = 1; channel <= LAYERS; channel++) begin
        int taken;
        int allowed;
        int used;
        taken = 0;
        allowed = 0;
        used = 0;
        for (int e = hold_event; e < bench.event_total; e++) begin
          int stubs;
          if (bench.delimiter_index(channel, e) < bench.next_index[channel]) begin
            taken++;
          end
          stubs = bench.beats_in_event(channel, e);
          stubs = stubs > 128 ? 128 : stubs;
          if (allowed == 4 || used + stubs > 256) begin
            break;
          end
          used += stubs;
          allowed++;
        end
        $display("[region] stub%0d took %0d whole events while the seeds were held, the interface document allows %0d",
                 channel - 1, taken, allowed);
        if (taken < allowed) begin
          bench.fail($sformatf("stub%0d stopped after %0d whole events with the seeds held, the interface allows %0d",
                               channel - 1, taken, allowed));
        end
      end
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
