`timescale 1ns/1ps

module gate_watch #(
  parameter NAME = ""
) (
  input wire clk,
  input wire window,
  input wire gated_clk
);

  integer clock_edges = 0;
  integer gated_edges = 0;

  always @(posedge clk) begin
    if (window) clock_edges = clock_edges + 1;
  end

  always @(posedge gated_clk) begin
    if (window && gated_clk === 1'b1) gated_edges = gated_edges + 1;
  end

  always @(negedge window) begin
    if (clock_edges == 0 || gated_edges != clock_edges) begin
      xcheck_tb.held_gates = xcheck_tb.held_gates + 1;
      if (xcheck_tb.held_gates <= 20) begin
        $display("XCHECK gate %0s gave %0d of %0d clock edges in reset", NAME, gated_edges, clock_edges);
      end
    end
  end

endmodule
