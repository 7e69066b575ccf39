module unpack_decode (
  input  wire [31:0] lane,
  input  wire [2:0]  format,
  output reg         done,
  output reg  [31:0] word
);

  localparam [2:0] FP32 = 3'd0;
  localparam [2:0] FP16 = 3'd1;
  localparam [2:0] UNORM8 = 3'd2;
  localparam [2:0] SNORM8 = 3'd3;
  localparam [2:0] UNORM16 = 3'd4;
  localparam [2:0] SNORM16 = 3'd5;
  localparam [2:0] UINT16 = 3'd6;

  localparam [31:0] ONE = 32'h3F800000;

  // half precision fields
  wire       half_sign = lane[15];
  wire [4:0] half_exponent = lane[14:10];
  wire [9:0] half_fraction = lane[9:0];
  wire [7:0] half_rebiased = {3'd0, half_exponent} + 8'd112;

  // signed magnitudes
  wire [7:0]  byte_magnitude = lane[7] ? (~lane[7:0] + 8'd1) : lane[7:0];
  wire [15:0] half_magnitude = lane[15] ? (~lane[15:0] + 16'd1) : lane[15:0];

  // left-aligned source of the normalizer
  reg        sign;
  reg [15:0] pattern;

  always @(*) begin
    sign = 1'b0;
    pattern = 16'd0;
    done = 1'b1;
    word = 32'd0;
    case (format)
      FP32: begin
        word = lane;
      end
      FP16: begin
        if (half_exponent == 5'h1F) begin
          word = {half_sign, 8'hFF, half_fraction, 13'd0};
        end else if (half_exponent != 5'd0) begin
          word = {half_sign, half_rebiased, half_fraction, 13'd0};
        end else if (half_fraction == 10'd0) begin
          word = {half_sign, 31'd0};
        end else begin
          done = 1'b0;
          sign = half_sign;
          pattern = {half_fraction, 6'd0};
        end
      end
      UNORM8: begin
        if (lane[7:0] == 8'hFF) begin
          word = ONE;
        end else if (lane[7:0] != 8'd0) begin
          done = 1'b0;
          pattern = {lane[7:0], 8'd0};
        end
      end
      SNORM8: begin
        if (byte_magnitude[7] || byte_magnitude[6:0] == 7'h7F) begin
          word = {lane[7], ONE[30:0]};
        end else if (byte_magnitude != 8'd0) begin
          done = 1'b0;
          sign = lane[7];
          pattern = {byte_magnitude[6:0], 9'd0};
        end
      end
      UNORM16: begin
        if (lane[15:0] == 16'hFFFF) begin
          word = ONE;
        end else if (lane[15:0] != 16'd0) begin
          done = 1'b0;
          pattern = lane[15:0];
        end
      end
      SNORM16: begin
        if (half_magnitude[15] || half_magnitude[14:0] == 15'h7FFF) begin
          word = {lane[15], ONE[30:0]};
        end else if (half_magnitude != 16'd0) begin
          done = 1'b0;
          sign = lane[15];
          pattern = {half_magnitude[14:0], 1'b0};
        end
      end
      UINT16: begin
        if (lane[15:0] != 16'd0) begin
          done = 1'b0;
          pattern = lane[15:0];
        end
      end
      default: begin
        word = lane[0] ? ONE : 32'd0;
      end
    endcase

    if (!done) begin
      word = {sign, 11'd0, leading_zeros(pattern[15:1]), pattern};
    end
  end

  // the lowest bit never changes the count of a value that is not zero
  function [3:0] leading_zeros;
    input [15:1] value;
    reg [7:1] upper_byte;
    reg [3:1] upper_nibble;
    begin
      leading_zeros[3] = (value[15:8] == 8'd0);
      upper_byte = leading_zeros[3] ? value[7:1] : value[15:9];
      leading_zeros[2] = (upper_byte[7:4] == 4'd0);
      upper_nibble = leading_zeros[2] ? upper_byte[3:1] : upper_byte[7:5];
      leading_zeros[1] = (upper_nibble[3:2] == 2'd0);
      leading_zeros[0] = leading_zeros[1] ? ~upper_nibble[1] : ~upper_nibble[3];
    end
  endfunction

endmodule
