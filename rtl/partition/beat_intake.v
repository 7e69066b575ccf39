module beat_intake (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         beat_valid,
  input  wire [255:0] beat_data,
  input  wire [3:0]   beat_slot,
  input  wire [1:0]   beat_texel,
  input  wire [1:0]   beat_row,
  input  wire [7:0]   beat_lanes,
  input  wire         beat_last,
  input  wire [2:0]   beat_format,
  input  wire         beat_offset,
  input  wire [11:0]  beat_swizzle,
  input  wire [7:0]   beat_reg,
  input  wire [31:0]  beat_mask,
  output reg          beat_credit,

  output wire         context_write,
  output wire [3:0]   context_slot,
  output wire         context_offset,
  output wire [11:0]  context_swizzle,
  output wire [7:0]   context_reg,
  output wire [31:0]  context_mask,

  output wire         head_valid,
  output wire [255:0] head_data,
  output wire [3:0]   head_slot,
  output wire [1:0]   head_texel,
  output wire [1:0]   head_row,
  output wire [7:0]   head_lanes,
  output wire         head_last,
  output wire [2:0]   head_format,
  input  wire         head_take
);

  localparam DEPTH = 8;
  localparam ENTRY_BITS = 276;

  // input register
  reg         in_valid;
  reg [255:0] in_data;
  reg [3:0]   in_slot;
  reg [1:0]   in_texel;
  reg [1:0]   in_row;
  reg [7:0]   in_lanes;
  reg         in_last;
  reg [2:0]   in_format;
  reg         in_offset;
  reg [11:0]  in_swizzle;
  reg [7:0]   in_reg;
  reg [31:0]  in_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid;
    end
  end

  always @(posedge clk) begin
    in_data <= beat_data;
    in_slot <= beat_slot;
    in_texel <= beat_texel;
    in_row <= beat_row;
    in_lanes <= beat_lanes;
    in_last <= beat_last;
    in_format <= beat_format;
    in_offset <= beat_offset;
    in_swizzle <= beat_swizzle;
    in_reg <= beat_reg;
    in_mask <= beat_mask;
  end

  assign context_write = in_valid;
  assign context_slot = in_slot;
  assign context_offset = in_offset;
  assign context_swizzle = in_swizzle;
  assign context_reg = in_reg;
  assign context_mask = in_mask;

  // queue control
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] count;

  wire empty = (count == 4'd0);
  wire take = head_take & head_valid;
  wire push = in_valid & ~(empty & take);
  wire pop = ~empty & take;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // queue entries
  wire [ENTRY_BITS-1:0] in_entry = {in_format, in_last, in_lanes, in_row, in_texel, in_slot, in_data};
  wire [DEPTH*ENTRY_BITS-1:0] entries;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : gen_entry
      wire entry_clk;
      reg [ENTRY_BITS-1:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == e),
        .reset       (~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= in_entry;
      end

      assign entries[e*ENTRY_BITS +: ENTRY_BITS] = entry;
    end
  endgenerate

  // head of queue, or the input register when the queue is empty
  wire [ENTRY_BITS-1:0] queue_head = entries[read_pointer*ENTRY_BITS +: ENTRY_BITS];
  wire [ENTRY_BITS-1:0] head = empty ? in_entry : queue_head;

  assign head_valid = ~empty | in_valid;
  assign head_data = head[255:0];
  assign head_slot = head[259:256];
  assign head_texel = head[261:260];
  assign head_row = head[263:262];
  assign head_lanes = head[271:264];
  assign head_last = head[272];
  assign head_format = head[275:273];

  // credits: eight after reset, then one per beat that leaves
  reg [3:0] credits_owed;
  wire [3:0] credits_due = credits_owed + {3'd0, take};
  wire credit_next = (credits_due != 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'd8;
      beat_credit <= 1'b0;
    end else begin
      credits_owed <= credits_due - {3'd0, credit_next};
      beat_credit <= credit_next;
    end
  end

endmodule
