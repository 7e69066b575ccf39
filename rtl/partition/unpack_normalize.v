module unpack_normalize (
  input  wire        done,
  input  wire [31:0] word,
  input  wire [2:0]  format,
  output wire [31:0] value
);

  localparam [2:0] FP16 = 3'd1;
  localparam [2:0] SNORM8 = 3'd3;
  localparam [2:0] UNORM16 = 3'd4;
  localparam [2:0] SNORM16 = 3'd5;
  localparam [2:0] UINT16 = 3'd6;

  wire        sign = word[31];
  wire [3:0]  zeros = word[19:16];
  wire [15:0] pattern = word[15:0];

  // A fraction x / (2^n - 1) repeats its n-bit pattern forever, so 40 bits cover
  // 23 mantissa bits and a round bit after any shift. The leading one is dropped.
  reg [38:0] expansion;
  reg [7:0]  bias;

  always @(*) begin
    bias = 8'd126;
    case (format)
      FP16: begin
        expansion = {pattern[14:6], 30'd0};
        bias = 8'd112;
      end
      SNORM8: begin
        expansion = {pattern[14:9], {4{pattern[15:9]}}, pattern[15:11]};
      end
      UNORM16: begin
        expansion = {pattern[14:0], pattern, pattern[15:8]};
      end
      SNORM16: begin
        expansion = {pattern[14:1], pattern[15:1], pattern[15:6]};
      end
      UINT16: begin
        expansion = {pattern[14:0], 24'd0};
        bias = 8'd142;
      end
      default: begin
        expansion = {pattern[14:8], {4{pattern[15:8]}}};
      end
    endcase
  end

  // normalizing shift
  reg [26:0] coarse;
  reg [23:0] fine;

  always @(*) begin
    case (zeros[3:2])
      2'd0: coarse = expansion[38:12];
      2'd1: coarse = expansion[34:8];
      2'd2: coarse = expansion[30:4];
      default: coarse = expansion[26:0];
    endcase
    case (zeros[1:0])
      2'd0: fine = coarse[26:3];
      2'd1: fine = coarse[25:2];
      2'd2: fine = coarse[24:1];
      default: fine = coarse[23:0];
    endcase
  end

  // The discarded tail of a repeating fraction is never zero, so a set round bit
  // always rounds up. Exact formats leave the round bit clear.
  wire [22:0] mantissa = fine[23:1] + {22'd0, fine[0]};
  wire [7:0]  exponent = bias - {4'd0, zeros};

  assign value = done ? word : {sign, exponent, mantissa};

endmodule
