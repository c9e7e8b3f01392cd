// Configuration and status crossing

module config_sync (
  input  logic         fabric_clk,
  input  logic         fabric_rst,
  input  logic         core_clk,
  input  logic         rst,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         scan_enable,

  input  logic [151:0] config_in,
  output logic [16:0]  applied_out,
  output logic [31:0]  counts_out,

  output logic         config_valid,
  output logic [151:0] config_out,
  input  logic         applied_valid,
  input  logic [7:0]   applied_generation,
  input  logic [7:0]   applied_event,
  input  logic         mismatch,
  input  logic [3:0]   stub_drop,
  input  logic         seed_drop,
  input  logic [3:0]   window_drop
);

  // configuration out of the fabric domain
  logic         request;
  logic         acknowledge;
  logic         acknowledge_seen;
  logic         request_seen;
  logic         send;
  logic         take;
  logic         send_clock;
  logic         take_clock;
  logic [151:0] transmit;

  sync_cell u_acknowledge_sync (
    .clk(fabric_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign send = !fabric_rst && request == acknowledge_seen;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      request <= 1'b0;
    end else if (send) begin
      request <= !request;
    end
  end

  clock_gate u_send_gate (
    .clk(fabric_clk),
    .enable(send),
    .test_enable(scan_enable),
    .gated_clk(send_clock)
  );

  always_ff @(posedge send_clock) begin
    transmit <= config_in;
  end

  // configuration into the core domain
  sync_cell u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_seen)
  );

  // Watch the fabric reset port from the core, and wait after either reset
  // request and transmit hold power-up or shifted values until the fabric's own reset has acted, which can be up to
  // two fabric_clk edges after its port rises. The core's reset clears acknowledge, and the fabric can still toggle
  // request in answer to the acknowledge from before that reset until it has seen the cleared one. The core takes
  // nothing while it sees fabric_rst_n low or is in reset, nor for 31 core_clk cycles after either.
  logic       fabric_released;
  logic [4:0] settle;

  sync_cell u_fabric_reset_sync (
    .clk(core_clk),
    .d(fabric_rst_n),
    .q(fabric_released)
  );

  always_ff @(posedge core_clk) begin
    if (rst || !fabric_released) begin
      settle <= 5'h1f;
    end else if (settle != 5'h00) begin
      settle <= settle - 5'h01;
    end
  end

  assign take = !rst && fabric_released && settle == 5'h00 && request_seen != acknowledge;

  // Acknowledge the first transfer after either reset without taking it
  // A reset on either side leaves request and acknowledge unequal or lets the fabric load transmit in its last
  // cycles before its reset acts, so the first transfer that the core sees after the wait can hold a transmit that
  // the fabric loaded before that reset, or when its own reset ended. taken_once is cleared by the core's reset and
  // while the core sees fabric_rst_n low. The fabric loads transmit afresh when it sees that acknowledge, and the
  // core takes the copy from the next transfer. config_valid stays set across a fabric reset, so the core keeps
  // fitting with the values it holds.
  logic taken_once;
  logic load;

  assign load = take && taken_once;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      taken_once <= 1'b0;
      config_valid <= 1'b0;
    end else if (!fabric_released) begin
      taken_once <= 1'b0;
    end else if (take) begin
      acknowledge <= request_seen;
      taken_once <= 1'b1;
      config_valid <= config_valid || taken_once;
    end
  end

  clock_gate u_take_gate (
    .clk(core_clk),
    .enable(load),
    .test_enable(scan_enable),
    .gated_clk(take_clock)
  );

  always_ff @(posedge take_clock) begin
    config_out <= transmit;
  end

  // status counters, saturating at 255
  logic [7:0] mismatch_count;
  logic [7:0] stub_count;
  logic [7:0] seed_count;
  logic [7:0] window_count;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      mismatch_count <= 8'd0;
      stub_count <= 8'd0;
      seed_count <= 8'd0;
      window_count <= 8'd0;
    end else begin
      mismatch_count <= saturate(mismatch_count, {2'd0, mismatch});
      stub_count <= saturate(stub_count, 3'(stub_drop[0]) + 3'(stub_drop[1]) + 3'(stub_drop[2]) + 3'(stub_drop[3]));
      seed_count <= saturate(seed_count, {2'd0, seed_drop});
      window_count <= saturate(window_count, 3'(window_drop[0]) + 3'(window_drop[1]) + 3'(window_drop[2]) + 3'(window_drop[3]));
    end
  end

  // status out of the core domain
  logic        status_request;
  logic        status_acknowledge;
  logic        status_acknowledge_seen;
  logic        status_request_seen;
  logic        report;
  logic        accept;
  logic        report_clock;
  logic        accept_clock;
  logic [48:0] status;

  sync_cell u_status_acknowledge_sync (
    .clk(core_clk),
    .d(status_acknowledge),
    .q(status_acknowledge_seen)
  );

  assign report = !rst && status_request == status_acknowledge_seen;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (report) begin
      status_request <= !status_request;
    end
  end

  clock_gate u_report_gate (
    .clk(core_clk),
    .enable(report),
    .test_enable(scan_enable),
    .gated_clk(report_clock)
  );

  always_ff @(posedge report_clock) begin
    status <= {applied_valid, applied_event, applied_generation, window_count, seed_count, stub_count, mismatch_count};
  end

  // status into the fabric domain
  sync_cell u_status_request_sync (
    .clk(fabric_clk),
    .d(status_request),
    .q(status_request_seen)
  );

  // Watch the core reset port from the fabric
  // status_request and status hold power-up or shifted values until the core's own reset has acted, up to two
  // core_clk edges after its port rises. The fabric takes nothing while it sees the port low and for one more cycle
  // after it sees it rise.
  logic core_released;
  logic core_settled;

  sync_cell u_core_reset_sync (
    .clk(fabric_clk),
    .d(core_rst_n),
    .q(core_released)
  );

  always_ff @(posedge fabric_clk) begin
    core_settled <= core_released;
  end

  assign accept = !fabric_rst && core_released && core_settled && status_request_seen != status_acknowledge;

  // Acknowledge the first record after the fabric's reset without showing it
  // The reset clears status_acknowledge but not the core's status_request, so the first record that the fabric sees
  // can be one that the core loaded before the reset. The core loads status afresh when it sees that acknowledge.
  logic accepted_once;
  logic show;

  assign show = accept && accepted_once;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      status_acknowledge <= 1'b0;
      accepted_once <= 1'b0;
    end else if (accept) begin
      status_acknowledge <= status_request_seen;
      accepted_once <= 1'b1;
    end
  end

  clock_gate u_accept_gate (
    .clk(fabric_clk),
    .enable(fabric_rst || show),
    .test_enable(scan_enable),
    .gated_clk(accept_clock)
  );

  always_ff @(posedge accept_clock) begin
    {applied_out, counts_out} <= fabric_rst ? 49'd0 : status;
  end

  function automatic logic [7:0] saturate(input logic [7:0] count, input logic [2:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + {6'd0, increment};
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

endmodule
