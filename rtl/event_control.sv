// Event admission and slots

module event_control (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,

  input  logic [3:0]   stub_head_valid,
  input  logic [31:0]  stub_head_event,
  input  logic [7:0]   stub_head_region,
  input  logic [31:0]  stub_head_base,
  input  logic [31:0]  stub_head_count,
  output logic [3:0]   stub_head_pop,
  output logic [15:0]  stub_release,

  input  logic         seed_head_valid,
  input  logic [7:0]   seed_head_event,
  input  logic [7:0]   seed_head_count,
  input  logic [8:0]   seed_head_start,
  output logic         seed_head_pop,

  input  logic         config_valid,
  input  logic [151:0] config_word,

  output logic [1:0]   slot_pending,
  output logic [15:0]  slot_event,
  output logic [15:0]  slot_seeds,
  output logic [17:0]  slot_start,
  output logic [63:0]  slot_bases,
  output logic [63:0]  slot_counts,
  output logic [255:0] slot_windows,
  output logic [15:0]  cut_slot0,
  output logic [15:0]  cut_slot1,

  input  logic         fetch_start,
  input  logic         fetch_slot,
  input  logic         delimiter_done,
  input  logic         delimiter_slot,
  input  logic         seed_done,
  input  logic         seed_done_slot,
  input  logic [7:0]   layer_pending,

  output logic         mismatch,
  output logic         applied_valid,
  output logic [7:0]   applied_generation,
  output logic [7:0]   applied_event
);

  // head numbers, the seed head last
  logic [7:0] number [5];
  logic [4:0] older;
  logic       all_valid;
  logic       all_equal;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      number[i] = stub_head_event[8*i +: 8];
    end
    number[4] = seed_head_event;
  end

  // A difference of exactly 128 marks both heads as older, so two heads that far apart are both dropped rather
  // than waiting for each other.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      older[i] = 1'b0;
      for (int j = 0; j < 5; j++) begin
        logic [7:0] ahead;
        ahead = number[j] - number[i];
        if (ahead != 8'd0 && !(ahead[7] && ahead[6:0] != 7'd0)) begin
          older[i] = 1'b1;
        end
      end
    end
  end

  // Test the five numbers for equality, which is the same as no head being older and needs no subtraction
  assign all_valid = (&stub_head_valid) && seed_head_valid;
  assign all_equal = number[0] == number[4] && number[1] == number[4] && number[2] == number[4]
                     && number[3] == number[4];

  // decide, then act a cycle later on the same heads
  logic       act_admit;
  logic       act_discard;
  logic [4:0] act_mask;
  logic       next_slot;
  logic [1:0] busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      act_admit <= 1'b0;
      act_discard <= 1'b0;
      act_mask <= 5'd0;
    end else begin
      act_admit <= all_valid && all_equal && !busy[next_slot] && config_valid && !act_admit && !act_discard;
      act_discard <= all_valid && !all_equal && !act_admit && !act_discard;
      act_mask <= older;
    end
  end

  assign stub_head_pop = act_admit ? 4'hf : (act_discard ? act_mask[3:0] : 4'h0);
  assign seed_head_pop = act_admit || (act_discard && act_mask[4]);
  assign mismatch = act_discard;

  // slot bookkeeping
  logic [7:0] done_count [2];
  logic [1:0] delimiter_seen;
  logic [1:0] free_now;
  logic [7:0] holding;
  logic [7:0] release_now;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      free_now[s] = busy[s] && delimiter_seen[s] && done_count[s] == slot_seeds[8*s +: 8];
    end
  end

  // Release a layer's region once the slot's delimiter has been handed over and no node can read the layer
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < 4; l++) begin
        release_now[4*s + l] = holding[4*s + l] && delimiter_seen[s] && !layer_pending[4*s + l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 1'b0;
      busy <= 2'b00;
      holding <= 8'h00;
      slot_pending <= 2'b00;
      delimiter_seen <= 2'b00;
      done_count[0] <= 8'd0;
      done_count[1] <= 8'd0;
    end else begin
      if (act_admit) begin
        next_slot <= !next_slot;
      end
      holding <= (holding & ~release_now) | (act_admit ? (8'h0f << (4 * next_slot)) : 8'h00);
      for (int s = 0; s < 2; s++) begin
        if (act_admit && next_slot == s[0]) begin
          busy[s] <= 1'b1;
          slot_pending[s] <= 1'b1;
          delimiter_seen[s] <= 1'b0;
          done_count[s] <= 8'd0;
        end else begin
          if (free_now[s]) begin
            busy[s] <= 1'b0;
          end
          if (fetch_start && fetch_slot == s[0]) begin
            slot_pending[s] <= 1'b0;
          end
          if (delimiter_done && delimiter_slot == s[0]) begin
            delimiter_seen[s] <= 1'b1;
          end
          if (seed_done && seed_done_slot == s[0]) begin
            done_count[s] <= done_count[s] + 8'd1;
          end
        end
      end
    end
  end

  // release the regions of discarded heads and of finished layers
  logic [7:0] slot_regions [2];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      stub_release[4*l +: 4] = 4'h0;
      if (act_discard && act_mask[l]) begin
        stub_release[4*l +: 4] = 4'h1 << stub_head_region[2*l +: 2];
      end
      for (int s = 0; s < 2; s++) begin
        if (release_now[4*s + l]) begin
          stub_release[4*l +: 4] = stub_release[4*l +: 4] | (4'h1 << slot_regions[s][2*l +: 2]);
        end
      end
    end
  end

  regions_released_by_free: assert property (@(posedge clk) disable iff (rst)
    (free_now[0] -> (holding[3:0] & ~release_now[3:0]) == 4'h0) && (free_now[1] -> (holding[7:4] & ~release_now[7:4]) == 4'h0));

  // slot records, loaded at admission
  logic [15:0] slot_cut [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         slot_clock;
    logic [7:0]   event_number;
    logic [7:0]   seeds;
    logic [8:0]   start;
    logic [7:0]   regions;
    logic [31:0]  bases;
    logic [31:0]  counts;
    logic [127:0] windows;
    logic [15:0]  cut;

    clock_gate u_gate (
      .clk(clk),
      .enable(act_admit && next_slot == 1'(s)),
      .test_enable(scan_enable),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      event_number <= seed_head_event;
      seeds <= seed_head_count;
      start <= seed_head_start;
      regions <= stub_head_region;
      bases <= stub_head_base;
      counts <= stub_head_count;
      windows <= config_word[127:0];
      cut <= config_word[143:128];
    end

    assign slot_event[8*s +: 8] = event_number;
    assign slot_seeds[8*s +: 8] = seeds;
    assign slot_start[9*s +: 9] = start;
    assign slot_regions[s] = regions;
    assign slot_bases[32*s +: 32] = bases;
    assign slot_counts[32*s +: 32] = counts;
    assign slot_windows[128*s +: 128] = windows;
    assign slot_cut[s] = cut;
  end

  assign cut_slot0 = slot_cut[0];
  assign cut_slot1 = slot_cut[1];

  // generation record
  always_ff @(posedge clk) begin
    if (rst) begin
      applied_valid <= 1'b0;
      applied_generation <= 8'd0;
      applied_event <= 8'd0;
    end else if (act_admit && (!applied_valid || config_word[151:144] != applied_generation)) begin
      applied_valid <= 1'b1;
      applied_generation <= config_word[151:144];
      applied_event <= seed_head_event;
    end
  end

endmodule
