module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire [5:0]  waddr_in,
  input  wire [5:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] rows [0:63];

  always @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the row being written in the same cycle is undefined, and the
  // output holds its row for one cycle only
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= rows[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
