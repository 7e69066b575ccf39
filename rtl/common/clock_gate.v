module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire reset,
  input  wire test_enable,
  output wire gated_clk
);

  // reset opens the gate so that registers behind it see their synchronous reset
  wire open_gate = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
