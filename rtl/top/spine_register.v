module spine_register (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         load,

  input  wire [255:0] data,
  input  wire [3:0]   slot,
  input  wire [1:0]   texel,
  input  wire [1:0]   row,
  input  wire [7:0]   lanes,
  input  wire         last,
  input  wire [2:0]   format,
  input  wire         offset,
  input  wire [11:0]  swizzle,
  input  wire [7:0]   destination,
  input  wire [31:0]  mask,

  output reg          beat_valid,
  output reg  [255:0] beat_data,
  output reg  [3:0]   beat_slot,
  output reg  [1:0]   beat_texel,
  output reg  [1:0]   beat_row,
  output reg  [7:0]   beat_lanes,
  output reg          beat_last,
  output reg  [2:0]   beat_format,
  output reg          beat_offset,
  output reg  [11:0]  beat_swizzle,
  output reg  [7:0]   beat_reg,
  output reg  [31:0]  beat_mask
);

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= load;
    end
  end

  wire bank_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always @(posedge bank_clk) begin
    beat_data <= data;
    beat_slot <= slot;
    beat_texel <= texel;
    beat_row <= row;
    beat_lanes <= lanes;
    beat_last <= last;
    beat_format <= format;
    beat_offset <= offset;
    beat_swizzle <= swizzle;
    beat_reg <= destination;
    beat_mask <= mask;
  end

endmodule
