`timescale 1ns/1ps

module scan_sim_tb;

  // CHAINS, WINDOW and the traced length and inversion of each chain
  `include "scan_chains.vh"

  localparam CYCLES = LONGEST + WINDOW;

  reg               clk = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  `include "scan_dut.vh"

  reg [CHAINS-1:0] sent [0:CYCLES-1];
  reg [CHAINS-1:0] seen [0:CYCLES-1];

  // xorshift pattern, so that no two chains and no two windows look alike
  reg [63:0] state = 64'h9E37_79B9_7F4A_7C15;

  function [CHAINS-1:0] next_pattern;
    input integer step;
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < CHAINS; bit_index = bit_index + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        next_pattern[bit_index] = state[0];
      end
    end
  endfunction

  // a chain of L flops shows at the falling edge t what entered at t - L
  function integer follows;
    input integer chain;
    input integer delay;
    input integer invert;
    integer t;
    begin
      follows = 1;
      for (t = delay; t < CYCLES && follows; t = t + 1) begin
        if (seen[t][chain] !== (sent[t - delay][chain] ^ invert[0])) follows = 0;
      end
    end
  endfunction

  integer t;
  integer k;
  integer delay;
  integer failures = 0;
  integer observed;

  initial begin
    for (t = 0; t < CYCLES; t = t + 1) begin
      @(negedge clk);
      seen[t] = scan_out;
      sent[t] = next_pattern(t);
      scan_in = sent[t];
    end

    for (k = 0; k < CHAINS; k = k + 1) begin
      if (!chain_traced[k]) begin
        $display("SCAN chain %0d not traced, so not judged", k);
        failures = failures + 1;
      end else if (follows(k, chain_length[k], chain_invert[k])) begin
        $display("SCAN chain %0d length %0d invert %0d shifts", k, chain_length[k], chain_invert[k]);
      end else begin
        observed = -1;
        for (delay = 0; delay <= LONGEST && observed < 0; delay = delay + 1) begin
          if (follows(k, delay, 0)) observed = delay * 2;
          else if (follows(k, delay, 1)) observed = delay * 2 + 1;
        end
        if (observed < 0) begin
          $display("SCAN chain %0d length %0d invert %0d fails: scan_out[%0d] follows no delay of scan_in[%0d]",
                   k, chain_length[k], chain_invert[k], k, k);
        end else begin
          $display("SCAN chain %0d length %0d invert %0d fails: scan_out[%0d] shows scan_in[%0d] after %0d cycles, invert %0d",
                   k, chain_length[k], chain_invert[k], k, k, observed / 2, observed % 2);
        end
        failures = failures + 1;
      end
    end

    $display("SCAN cycles %0d failures %0d", CYCLES, failures);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
