module return_router (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          head_valid,
  input  wire [255:0]  head_data,
  input  wire [5:0]    head_tag,
  input  wire [1:0]    head_texel,
  input  wire [1:0]    head_row,
  input  wire [7:0]    head_lanes,
  input  wire          head_last,
  output wire          head_take,

  input  wire          lookup_valid,
  input  wire [5:0]    lookup_tag,
  input  wire [63:0]   context_data,

  input  wire          allocate,
  input  wire [5:0]    allocate_tag,
  output reg  [63:0]   live,
  output reg  [6:0]    live_count,

  output wire          dead_beat,
  output wire [5:0]    dead_tag,

  output wire [3:0]    beat_valid,
  output wire [1023:0] beat_data,
  output wire [15:0]   beat_slot,
  output wire [7:0]    beat_texel,
  output wire [7:0]    beat_row,
  output wire [31:0]   beat_lanes,
  output wire [3:0]    beat_last,
  output wire [11:0]   beat_format,
  output wire [3:0]    beat_offset,
  output wire [47:0]   beat_swizzle,
  output wire [31:0]   beat_reg,
  output wire [127:0]  beat_mask,
  input  wire [3:0]    beat_credit
);

  // the head's context is read in the cycle before it becomes head, and the
  // macro drives it for one cycle only, so a head that waits for a credit keeps it here
  reg        lookup_live;
  reg        context_held;
  reg [63:0] held_context;

  wire [3:0] credit_ready;
  wire [3:0] send;
  wire       freed = (|send) & head_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_live <= 1'b0;
      context_held <= 1'b0;
    end else begin
      lookup_live <= lookup_valid & live[lookup_tag] & ~(freed & (head_tag == lookup_tag));
      context_held <= head_valid & ~head_take;
    end
  end

  wire hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (head_valid & ~head_take & ~context_held),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    held_context <= context_data;
  end

  wire [63:0] beat_context = context_held ? held_context : context_data;

  // context fields
  wire [31:0] lane_mask = beat_context[31:0];
  wire [7:0]  destination = beat_context[39:32];
  wire [11:0] swizzle = beat_context[51:40];
  wire [2:0]  format = beat_context[54:52];
  wire        offset = beat_context[55];
  wire [1:0]  partition = beat_context[57:56];
  wire [3:0]  slot = beat_context[61:58];
  wire [1:0]  offset_texel = beat_context[63:62];
  wire [1:0]  texel = offset ? offset_texel : head_texel;

  // a beat whose tag was not live when its context was read, or was freed by
  // the beat ahead of it, has no valid context and is dropped
  wire tag_live = context_held | lookup_live;

  assign head_take = head_valid & (~tag_live | credit_ready[partition]);
  assign dead_beat = head_valid & ~tag_live;
  assign dead_tag = head_tag;

  // live tags
  integer index;
  reg [63:0] live_set;
  reg [63:0] live_clear;

  always @(*) begin
    for (index = 0; index < 64; index = index + 1) begin
      live_set[index] = allocate & (allocate_tag == index[5:0]);
      live_clear[index] = (|send) & head_last & (head_tag == index[5:0]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      live <= 64'd0;
      live_count <= 7'd0;
    end else begin
      live <= (live | live_set) & ~live_clear;
      live_count <= live_count + {6'd0, allocate} - {6'd0, freed};
    end
  end

  // partition credits and spine registers
  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_partition
      reg [3:0] credits;

      assign credit_ready[part] = (credits != 4'd0);
      assign send[part] = head_valid & tag_live & credit_ready[part] & (partition == part);

      always @(posedge clk) begin
        if (!rst_n) begin
          credits <= 4'd0;
        end else begin
          credits <= credits + {3'd0, beat_credit[part]} - {3'd0, send[part]};
        end
      end

      spine_register u_spine (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .load         (send[part]),
        .data         (head_data),
        .slot         (slot),
        .texel        (texel),
        .row          (head_row),
        .lanes        (head_lanes),
        .last         (head_last),
        .format       (format),
        .offset       (offset),
        .swizzle      (swizzle),
        .destination  (destination),
        .mask         (lane_mask),
        .beat_valid   (beat_valid[part]),
        .beat_data    (beat_data[part * 256 +: 256]),
        .beat_slot    (beat_slot[part * 4 +: 4]),
        .beat_texel   (beat_texel[part * 2 +: 2]),
        .beat_row     (beat_row[part * 2 +: 2]),
        .beat_lanes   (beat_lanes[part * 8 +: 8]),
        .beat_last    (beat_last[part]),
        .beat_format  (beat_format[part * 3 +: 3]),
        .beat_offset  (beat_offset[part]),
        .beat_swizzle (beat_swizzle[part * 12 +: 12]),
        .beat_reg     (beat_reg[part * 8 +: 8]),
        .beat_mask    (beat_mask[part * 32 +: 32])
      );
    end
  endgenerate

endmodule
