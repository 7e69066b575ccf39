module priority_select #(
  parameter WIDTH = 64,
  parameter INDEX_WIDTH = 6
) (
  input  wire [WIDTH-1:0]       request,
  output wire [INDEX_WIDTH-1:0] index,
  output wire                   any
);

  // prefix or of the lower bits, built as a log-depth tree
  wire [WIDTH-1:0] below [0:INDEX_WIDTH];
  wire [WIDTH-1:0] grant;

  assign below[0] = {request[WIDTH-2:0], 1'b0};

  genvar level;
  genvar position;
  generate
    for (level = 0; level < INDEX_WIDTH; level = level + 1) begin : g_level
      localparam SPAN = 1 << level;
      assign below[level + 1] = below[level] | {below[level][WIDTH-1-SPAN:0], {SPAN{1'b0}}};
    end
  endgenerate

  assign grant = request & ~below[INDEX_WIDTH];
  assign any = |request;

  // binary encoding of the one-hot grant
  generate
    for (level = 0; level < INDEX_WIDTH; level = level + 1) begin : g_index
      wire [WIDTH-1:0] members;
      for (position = 0; position < WIDTH; position = position + 1) begin : g_member
        localparam [31:0] POSITION = position;
        assign members[position] = grant[position] & POSITION[level];
      end
      assign index[level] = |members;
    end
  endgenerate

endmodule
