// AHB-Lite slave from a random power-up state
//
// The slave (config_regs behind the fabric reset synchronizer) starts with every flop at a random value. The bus
// master drives IDLE while fabric_rst_n is low, as AHB-Lite asks, and then issues one write to WINDOW0 whose address
// phase comes at a chosen edge after fabric_rst_n rises, and reads it back.
//
// Plusargs:
//   +reset_edges=N   rising edges of fabric_clk with fabric_rst_n low at power-up (2 or more)
//   +start_edge=N    edge after the rise (the first edge after fabric_rst_n rises is edge 1) of the write's address
//                    phase
//   +bus=tied|bus    ahb_hready tied to ahb_hreadyout (one slave), or from a bus that holds it high in reset
//
// Checks:
//   - ahb_hreadyout is high from the fourth edge on while fabric_rst_n is low (interface document, section Reset,
//     and the specification's section Registers without reset),
//   - ahb_hresp is always low,
//   - with fabric_rst_n low for 4 edges or more, the write's address phase is taken at start_edge, and the write
//     completes at edge 4 for an address phase at edge 1, 2 or 3, else one edge after it,
//   - with a shorter reset, the write completes by edge 8,
//   - the read returns the written value.

`timescale 1ns/1ps

module ahb_powerup_tb;

  localparam real HALF_PERIOD_NS = 2.0;
  localparam logic [31:0] WRITTEN = 32'h5A3C_0F96;

  logic fabric_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic fabric_rst;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [151:0] config_word;

  int  reset_edges = 6;
  int  start_edge = 1;
  bit  from_bus = 1'b0;
  string bus_name = "tied";
  int  errors = 0;

  always #(HALF_PERIOD_NS) fabric_clk = !fabric_clk;

  assign ahb_hready = from_bus ? (!fabric_rst_n || ahb_hreadyout) : ahb_hreadyout;

  reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .rst(fabric_rst)
  );

  config_regs dut (
    .fabric_clk(fabric_clk),
    .fabric_rst(fabric_rst),
    .scan_enable(1'b0),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .config_word(config_word),
    .applied(17'd0),
    .counts(32'd0)
  );

  task automatic fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
  endtask

  // Edge count from power-up, and from the rise of fabric_rst_n (edge 1 is the first edge after it)
  int edge_number = 0;
  int rise_edge = 0;

  always @(posedge fabric_clk) begin
    edge_number++;
  end

  // Sample between edges, so that no check races the flops
  always @(negedge fabric_clk) begin
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("hresp is %b after edge %0d", ahb_hresp, edge_number));
    end
    if (!fabric_rst_n && edge_number >= 4 && ahb_hreadyout !== 1'b1) begin
      fail($sformatf("hreadyout is %b after edge %0d with fabric_rst_n low", ahb_hreadyout, edge_number));
    end
  end

  // One transfer: the address phase from now until an edge with hready high, then the data phase until the next
  // such edge. Signals are sampled at the falling edge before each rising edge, and changed 0.3 ns after it, so no
  // sample races the flops. Returns the edges (after the rise) at which each phase ended.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output int address_edge, output int done_edge, output logic [31:0] read_data);
    logic ready_seen;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    do begin
      @(negedge fabric_clk);
      ready_seen = ahb_hready;
      @(posedge fabric_clk);
    end while (ready_seen !== 1'b1);
    #(0.3);
    address_edge = edge_number - rise_edge;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    do begin
      @(negedge fabric_clk);
      ready_seen = ahb_hready;
      read_data = ahb_hrdata;
      @(posedge fabric_clk);
    end while (ready_seen !== 1'b1);
    #(0.3);
    done_edge = edge_number - rise_edge;
    ahb_hwdata = 32'h0;
  endtask

  // Watchdog
  initial begin
    #(400.0);
    fail("watchdog: the run did not end in 400 ns");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int address_edge;
    int done_edge;
    logic [31:0] read_data;
    int read_address_edge;
    int read_done_edge;

    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("start_edge=%d", start_edge));
    void'($value$plusargs("bus=%s", bus_name));
    if (bus_name == "bus") begin
      from_bus = 1'b1;
    end else if (bus_name != "tied") begin
      $display("ERROR unknown +bus=%s", bus_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (reset_edges < 2 || start_edge < 1) begin
      $display("ERROR +reset_edges must be 2 or more and +start_edge 1 or more");
      $display("BENCH FAIL");
      $finish;
    end
    $display("run: reset_edges %0d, start_edge %0d, bus %s, power-up data_valid %b", reset_edges, start_edge,
             bus_name, dut.data_valid);

    // Power-up in reset, then the rise just after an edge
    repeat (reset_edges) @(posedge fabric_clk);
    #(0.5);
    fabric_rst_n = 1'b1;
    rise_edge = reset_edges;
    if (edge_number != reset_edges) begin
      fail($sformatf("edge count %0d at the rise, expected %0d", edge_number, reset_edges));
    end

    // The write's address phase is presented from the edge before start_edge on
    repeat (start_edge - 1) @(posedge fabric_clk);
    #(0.3);
    transfer(1'b1, 12'h010, WRITTEN, address_edge, done_edge, read_data);
    $display("write: address phase at edge %0d, completed at edge %0d", address_edge, done_edge);
    if (reset_edges >= 4) begin
      if (address_edge != start_edge) begin
        fail($sformatf("write address phase taken at edge %0d, expected %0d", address_edge, start_edge));
      end
      if (done_edge != (start_edge <= 3 ? 4 : start_edge + 1)) begin
        fail($sformatf("write completed at edge %0d, expected %0d", done_edge,
                       start_edge <= 3 ? 4 : start_edge + 1));
      end
    end else if (done_edge > 8) begin
      fail($sformatf("write completed at edge %0d, after edge 8", done_edge));
    end

    #(0.3);
    transfer(1'b0, 12'h010, 32'h0, read_address_edge, read_done_edge, read_data);
    $display("read: completed at edge %0d, data %08h", read_done_edge, read_data);
    if (read_done_edge != read_address_edge + 1) begin
      fail($sformatf("read completed at edge %0d with its address phase at %0d", read_done_edge,
                     read_address_edge));
    end
    if (read_data !== WRITTEN) begin
      fail($sformatf("read %08h from WINDOW0, expected %08h", read_data, WRITTEN));
    end

    repeat (3) @(posedge fabric_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
