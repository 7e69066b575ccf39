  localparam logic [31:0] FP32_ONE = 32'h3F800000;
  localparam logic [31:0] FP32_MINUS_ONE = 32'hBF800000;

  // numerator / denominator, both positive, rounded to nearest even
  function automatic logic [31:0] ratio_to_fp32(input logic [31:0] numerator, input logic [31:0] denominator);
    logic [63:0] scaled;
    logic [63:0] quotient;
    logic [63:0] remainder;
    int shift;
    if (numerator == 0)
      return 32'd0;
    shift = 0;
    while ((64'(numerator) << shift) < (64'(denominator) << 23))
      shift++;
    scaled = 64'(numerator) << shift;
    quotient = scaled / 64'(denominator);
    remainder = scaled % 64'(denominator);
    if (2 * remainder > 64'(denominator) || (2 * remainder == 64'(denominator) && quotient[0]))
      quotient++;
    if (quotient == 64'h1000000) begin
      quotient = 64'h800000;
      shift--;
    end
    return {1'b0, 8'(150 - shift), quotient[22:0]};
  endfunction

  function automatic logic [31:0] snorm_to_fp32(input int value, input int limit);
    if (value == 0)
      return 32'd0;
    if (value <= -limit)
      return FP32_MINUS_ONE;
    if (value < 0)
      return ratio_to_fp32(-value, limit) | 32'h80000000;
    return ratio_to_fp32(value, limit);
  endfunction

  function automatic logic [31:0] fp16_to_fp32(input logic [15:0] half);
    logic [4:0] exponent;
    logic [9:0] mantissa;
    logic [22:0] fraction;
    int lead;
    exponent = half[14:10];
    mantissa = half[9:0];
    if (exponent == 5'h1F)
      return {half[15], 8'hFF, mantissa, 13'd0};
    if (exponent == 0 && mantissa == 0)
      return {half[15], 31'd0};
    if (exponent != 0)
      return {half[15], 8'(exponent + 112), mantissa, 13'd0};

    // subnormal: move the leading one out of the fraction
    lead = 0;
    for (int bit_index = 0; bit_index < 10; bit_index++)
      if (mantissa[bit_index])
        lead = bit_index;
    fraction = 23'({13'd0, mantissa} << (23 - lead));
    return {half[15], 8'(lead + 103), fraction};
  endfunction

  function automatic logic [31:0] unpack_lane(input logic [2:0] texel_format, input logic [31:0] raw);
    case (texel_format)
      3'd0: return raw;
      3'd1: return fp16_to_fp32(raw[15:0]);
      3'd2: return ratio_to_fp32(32'(raw[7:0]), 255);
      3'd3: return snorm_to_fp32(int'($signed(raw[7:0])), 127);
      3'd4: return ratio_to_fp32(32'(raw[15:0]), 65535);
      3'd5: return snorm_to_fp32(int'($signed(raw[15:0])), 32767);
      3'd6: return ratio_to_fp32(32'(raw[15:0]), 1);
      default: return raw[0] ? FP32_ONE : 32'd0;
    endcase
  endfunction
