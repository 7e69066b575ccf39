module issue_intake (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         issue_enable,

  input  wire         issue_valid,
  input  wire [112:0] issue_data,
  output reg          issue_ready,

  output reg          head_valid,
  output reg  [112:0] head_data,
  input  wire         head_take,

  output reg          gather_accepted,
  output wire         empty
);

  reg         skid_valid;
  reg [112:0] skid_data;

  wire accept = issue_valid & issue_ready;
  wire head_free = ~head_valid | head_take;
  wire skid_valid_next = ~head_free & (skid_valid | accept);

  // handshake state
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      issue_ready <= 1'b0;
      gather_accepted <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~head_take) | skid_valid | accept;
      skid_valid <= skid_valid_next;
      issue_ready <= issue_enable & ~skid_valid_next;
      gather_accepted <= accept;
    end
  end

  // The data registers load through enables rather than clock gates. Their enables follow
  // issue_valid late in the cycle, and a gate near the root of the top's clock tree is
  // clocked well ahead of the registers it drives.

  // head register, loaded from the skid entry first
  always @(posedge clk) begin
    if (head_free & (skid_valid | accept))
      head_data <= skid_valid ? skid_data : issue_data;
  end

  // skid entry takes a word that arrives while the head is held
  always @(posedge clk) begin
    if (accept & ~head_free)
      skid_data <= issue_data;
  end

  assign empty = ~head_valid & ~skid_valid;

endmodule
