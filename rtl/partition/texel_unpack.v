module texel_unpack (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         head_valid,
  input  wire [255:0] head_data,
  input  wire [3:0]   head_slot,
  input  wire [1:0]   head_texel,
  input  wire [1:0]   head_row,
  input  wire [7:0]   head_lanes,
  input  wire         head_last,
  input  wire [2:0]   head_format,
  output wire         head_take,

  output reg          beat_valid,
  output reg  [255:0] beat_data,
  output reg  [3:0]   beat_slot,
  output reg  [1:0]   beat_texel,
  output reg  [1:0]   beat_row,
  output reg  [7:0]   beat_lanes,
  output reg          beat_last,
  output reg          beat_full,
  input  wire         beat_take
);

  // handshake
  reg  decode_valid;
  wire beat_ready = ~beat_valid | beat_take;
  wire decode_ready = ~decode_valid | beat_ready;
  wire decode_load = head_valid & decode_ready;
  wire beat_load = decode_valid & beat_ready;

  assign head_take = decode_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (decode_ready) begin
        decode_valid <= head_valid;
      end
      if (beat_ready) begin
        beat_valid <= decode_valid;
      end
    end
  end

  // stage 1
  wire [7:0]   lane_done;
  wire [255:0] lane_word;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_decode
      unpack_decode u_decode (
        .lane   (head_data[32*i +: 32]),
        .format (head_format),
        .done   (lane_done[i]),
        .word   (lane_word[32*i +: 32])
      );
    end
  endgenerate

  wire decode_clk;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_load),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  reg [7:0]   decode_done;
  reg [255:0] decode_word;
  reg [2:0]   decode_format;
  reg [3:0]   decode_slot;
  reg [1:0]   decode_texel;
  reg [1:0]   decode_row;
  reg [7:0]   decode_lanes;
  reg         decode_last;

  always @(posedge decode_clk) begin
    decode_done <= lane_done;
    decode_word <= lane_word;
    decode_format <= head_format;
    decode_slot <= head_slot;
    decode_texel <= head_texel;
    decode_row <= head_row;
    decode_lanes <= head_lanes;
    decode_last <= head_last;
  end

  // stage 2
  wire [255:0] lane_value;

  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_normalize
      unpack_normalize u_normalize (
        .done   (decode_done[i]),
        .word   (decode_word[32*i +: 32]),
        .format (decode_format),
        .value  (lane_value[32*i +: 32])
      );
    end
  endgenerate

  wire beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_data <= lane_value;
    beat_slot <= decode_slot;
    beat_texel <= decode_texel;
    beat_row <= decode_row;
    beat_lanes <= decode_lanes;
    beat_last <= decode_last;
    beat_full <= &decode_lanes;
  end

endmodule
