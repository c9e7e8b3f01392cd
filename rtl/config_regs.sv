// AHB-Lite configuration registers

module config_regs (
  input  logic         fabric_clk,
  input  logic         fabric_rst,
  input  logic         scan_enable,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic [151:0] config_word,
  input  logic [16:0]  applied,
  input  logic [31:0]  counts
);

  localparam logic [31:0] IDENTITY = 32'h4B465301;
  localparam logic [31:0] WINDOW_RESET = 32'h04000200;
  localparam logic [15:0] CUT_RESET = 16'h0400;

  // address phase
  // These flops have no reset, so that a transfer presented in the last cycles of the reset is kept and finished
  // once the reset ends. A master drives IDLE while it is in reset, which clears them.
  logic       data_valid;
  logic       data_write;
  logic       data_word;
  logic [9:0] data_address;

  // ahb_hready at the last three edges, without reset
  // A data_valid that powers up set holds ahb_hreadyout low in the reset, and with ahb_hready taken from
  // ahb_hreadyout it would never load. It is cleared at an edge at which ahb_hready is low for the fourth time in a
  // row with the internal reset in force. A transfer taken after fabric_rst_n rises sees ahb_hready low at two edges
  // in the reset, three if the synchronizer resolves the rise one edge late, so it is never cleared.
  logic [2:0] ready_history;
  logic       stale_clear;

  always_ff @(posedge fabric_clk) begin
    ready_history <= {ready_history[1:0], ahb_hready};
  end

  assign stale_clear = fabric_rst && ready_history == 3'b000;

  always_ff @(posedge fabric_clk) begin
    if (ahb_hready) begin
      data_valid <= ahb_hsel && ahb_htrans[1];
      data_write <= ahb_hwrite;
      data_word <= ahb_hsize == 3'd2;
      data_address <= ahb_haddr[11:2];
    end else if (stale_clear) begin
      data_valid <= 1'b0;
    end
  end

  assign ahb_hreadyout = !(data_valid && fabric_rst);
  assign ahb_hresp = 1'b0;

  // data phase writes
  logic        write;
  logic [31:0] window [4];
  logic [15:0] cut;
  logic [7:0]  generation;
  logic        write_setting;

  assign write = data_valid && data_write && data_word && !fabric_rst;
  assign write_setting = write && (data_address[9:2] == 8'd1 || data_address == 10'd8);

  for (genvar l = 0; l < 4; l++) begin : g_window
    logic        window_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk(fabric_clk),
      .enable(fabric_rst || (write && data_address == 10'(4 + l))),
      .test_enable(scan_enable),
      .gated_clk(window_clock)
    );

    always_ff @(posedge window_clock) begin
      value <= fabric_rst ? WINDOW_RESET : ahb_hwdata;
    end

    assign window[l] = value;
  end

  logic cut_clock;

  clock_gate u_cut_gate (
    .clk(fabric_clk),
    .enable(fabric_rst || (write && data_address == 10'd8)),
    .test_enable(scan_enable),
    .gated_clk(cut_clock)
  );

  always_ff @(posedge cut_clock) begin
    cut <= fabric_rst ? CUT_RESET : ahb_hwdata[15:0];
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      generation <= 8'd0;
    end else if (write_setting) begin
      generation <= generation + 8'd1;
    end
  end

  assign config_word = {generation, cut, window[3], window[2], window[1], window[0]};

  // read data from the registered address
  always_comb begin
    case (data_address)
      10'd0: ahb_hrdata = IDENTITY;
      10'd4: ahb_hrdata = window[0];
      10'd5: ahb_hrdata = window[1];
      10'd6: ahb_hrdata = window[2];
      10'd7: ahb_hrdata = window[3];
      10'd8: ahb_hrdata = {16'd0, cut};
      10'd9: ahb_hrdata = {24'd0, generation};
      10'd10: ahb_hrdata = {15'd0, applied};
      10'd11: ahb_hrdata = counts;
      default: ahb_hrdata = 32'd0;
    endcase
  end

endmodule
