// AHB-Lite slave checker

`timescale 1ns/1ps

module ahb_lite_checker (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        ahb_hsel,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hready,
    input  logic        ahb_hreadyout,
    input  logic        ahb_hresp,
    output int          error_count
);

  // Edges are numbered from the first rising edge after fabric_rst_n rises (edge 1)
  int edge_number = 0;
  int rise_edge = -100;
  logic port_sampled = 1'b0;
  bit data_phase = 1'b0;
  bit data_phase_in_reset = 1'b0;
  int data_phase_start = 0;
  int low_cycles = 0;

  initial error_count = 0;

  task automatic report(string message);
    error_count++;
    $display("[%0t] ERROR ahb: %s", $realtime, message);
  endtask

  always @(posedge fabric_clk) begin
    edge_number++;
    if (fabric_rst_n && !port_sampled) begin
      rise_edge = edge_number;
    end
    port_sampled = fabric_rst_n;

    // Check the response once the reset has acted
    if (edge_number > 4) begin
      if (ahb_hresp !== 1'b0) begin
        report($sformatf("hresp is %b, the slave must always answer OKAY", ahb_hresp));
      end
      if (ahb_hreadyout !== 1'b1) begin
        low_cycles++;
        if (!data_phase) begin
          report($sformatf("hreadyout is %b with no transfer in its data phase", ahb_hreadyout));
        end else if (!data_phase_in_reset) begin
          report($sformatf("hreadyout is %b in the data phase of a transfer that began at edge %0d after fabric_rst_n rose",
                           ahb_hreadyout, data_phase_start - rise_edge + 1));
        end else if (edge_number > rise_edge + 2) begin
          report($sformatf("hreadyout still low at edge %0d after fabric_rst_n rose, the transfer must complete at edge 4",
                           edge_number - rise_edge + 1));
        end
      end
    end

    // Follow the transfer in its data phase
    if (ahb_hready === 1'b1) begin
      data_phase = ahb_hsel && ahb_htrans[1];
      data_phase_start = edge_number;
      data_phase_in_reset = fabric_rst_n && rise_edge > 0 && edge_number >= rise_edge && edge_number <= rise_edge + 2;
    end
  end

endmodule
