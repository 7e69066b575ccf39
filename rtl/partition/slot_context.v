module slot_context #(
  parameter WARP_SLOTS = 12
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,

  input  wire                  write,
  input  wire [3:0]            write_slot,
  input  wire                  write_offset,
  input  wire [11:0]           write_swizzle,
  input  wire [7:0]            write_reg,
  input  wire [31:0]           write_mask,

  output wire [WARP_SLOTS-1:0] offset,

  input  wire [3:0]            read_slot,
  output wire [11:0]           read_swizzle,
  output wire [7:0]            read_reg,
  output wire [31:0]           read_mask
);

  wire [52*WARP_SLOTS-1:0] entries;

  genvar s;
  generate
    for (s = 0; s < WARP_SLOTS; s = s + 1) begin : gen_slot
      wire slot_clk;
      reg  offset_bit;
      reg  [51:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write && write_slot == s),
        .reset       (~rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        offset_bit <= write_offset;
        entry <= {write_mask, write_reg, write_swizzle};
      end

      assign offset[s] = offset_bit;
      assign entries[52*s +: 52] = entry;
    end
  endgenerate

  wire [51:0] selected = entries[52*read_slot +: 52];

  assign read_swizzle = selected[11:0];
  assign read_reg = selected[19:12];
  assign read_mask = selected[51:20];

endmodule
