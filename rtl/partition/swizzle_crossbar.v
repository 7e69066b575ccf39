module swizzle_crossbar (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [1023:0] texel_data,
  input  wire [19:0]   port_select,
  input  wire [31:0]   port_reg,
  input  wire [1:0]    row,
  input  wire [7:0]    row_mask,
  input  wire [3:0]    port_load,

  output wire [1023:0] rf_wr_data,
  output wire [31:0]   rf_wr_reg,
  output wire [7:0]    rf_wr_row,
  output wire [31:0]   rf_wr_mask
);

  localparam [31:0] ONE = 32'h3F800000;

  genvar p;
  genvar j;
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_port
      // one-hot: texel 0 to 3, then the constant 1.0; none set gives 0.0
      wire [4:0]   select = port_select[5*p +: 5];
      wire [255:0] component;

      for (j = 0; j < 256; j = j + 1) begin : gen_bit
        assign component[j] = (select[0] & texel_data[j])
                            | (select[1] & texel_data[256 + j])
                            | (select[2] & texel_data[512 + j])
                            | (select[3] & texel_data[768 + j])
                            | (select[4] & ONE[j % 32]);
      end

      wire port_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (port_load[p]),
        .reset       (~rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
      );

      reg [255:0] data_out;
      reg [7:0]   reg_out;
      reg [1:0]   row_out;
      reg [7:0]   mask_out;

      always @(posedge port_clk) begin
        data_out <= component;
        reg_out <= port_reg[8*p +: 8];
        row_out <= row;
        mask_out <= row_mask;
      end

      assign rf_wr_data[256*p +: 256] = data_out;
      assign rf_wr_reg[8*p +: 8] = reg_out;
      assign rf_wr_row[2*p +: 2] = row_out;
      assign rf_wr_mask[8*p +: 8] = mask_out;
    end
  endgenerate

endmodule
