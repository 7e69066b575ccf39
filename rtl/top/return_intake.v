module return_intake (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         tex_ret_valid,
  input  wire [255:0] tex_ret_data,
  input  wire [5:0]   tex_ret_tag,
  input  wire [1:0]   tex_ret_texel,
  input  wire [1:0]   tex_ret_row,
  input  wire [7:0]   tex_ret_lanes,
  input  wire         tex_ret_last,
  output reg          tex_ret_credit,
  input  wire         tex_req_ready,

  output wire         head_valid,
  output wire [255:0] head_data,
  output wire [5:0]   head_tag,
  output wire [1:0]   head_texel,
  output wire [1:0]   head_row,
  output wire [7:0]   head_lanes,
  output wire         head_last,
  input  wire         head_take,

  output wire         lookup_valid,
  output wire [5:0]   lookup_tag,

  output reg          beat_arrived,
  output wire         empty
);

  localparam ENTRIES = 7;
  localparam WIDTH = 275;

  // input register, the eighth entry of the return FIFO
  reg             input_valid;
  reg [WIDTH-1:0] input_entry;

  wire input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (tex_ret_valid),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    input_entry <= {tex_ret_last, tex_ret_lanes, tex_ret_row, tex_ret_texel, tex_ret_tag, tex_ret_data};
  end

  // queue of seven entries behind it
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [2:0] count;

  wire [2:0] read_after = (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
  wire [2:0] write_after = (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;

  // the input register waits while the queue is full, even in a cycle in which the
  // head leaves, to keep the context read off the entry clock gates, and nothing can
  // arrive behind it because no credit is out then
  wire move = input_valid & (count != ENTRIES);

  wire [WIDTH-1:0] entry_data [0:ENTRIES-1];

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      reg [WIDTH-1:0] stored;
      wire entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (move & (write_pointer == entry)),
        .reset       (~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        stored <= input_entry;
      end

      assign entry_data[entry] = stored;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
      beat_arrived <= 1'b0;
    end else begin
      input_valid <= tex_ret_valid | (input_valid & ~move);
      if (move) begin
        write_pointer <= write_after;
      end
      if (head_take) begin
        read_pointer <= read_after;
      end
      count <= count + {2'd0, move} - {2'd0, head_take};
      beat_arrived <= tex_ret_valid;
    end
  end

  wire [WIDTH-1:0] head_entry = entry_data[read_pointer];
  wire [5:0]       after_tag = entry_data[read_after][261:256];

  assign head_valid = (count != 3'd0);
  assign {head_last, head_lanes, head_row, head_texel, head_tag, head_data} = head_entry;

  // context read for the beat that becomes head if the current head leaves
  assign lookup_valid = (count > 3'd1) | input_valid;
  assign lookup_tag = (count > 3'd1) ? after_tag : input_entry[261:256];

  // eight texture credits once tex_req_ready is seen after reset, then one per beat leaving
  reg       ready_seen;
  reg [3:0] credits_owed;

  wire credit_now = ready_seen & ((credits_owed != 4'd0) | head_take);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      credits_owed <= 4'd8;
      tex_ret_credit <= 1'b0;
    end else begin
      ready_seen <= ready_seen | tex_req_ready;
      credits_owed <= credits_owed + {3'd0, head_take} - {3'd0, credit_now};
      tex_ret_credit <= credit_now;
    end
  end

  assign empty = ~head_valid & ~input_valid;

endmodule
