module request_splitter #(
  parameter WARP_SLOTS = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         head_valid,
  input  wire [112:0] head_data,
  output wire         head_take,

  input  wire [63:0]  live,
  input  wire [6:0]   live_count,
  output wire         allocate,
  output wire [5:0]   allocate_tag,

  input  wire [3:0]   slot_free_valid,
  input  wire [15:0]  slot_free_id,

  output wire [63:0]  context_data,
  output wire [63:0]  payload_data,

  output reg          tex_req_valid,
  output reg  [95:0]  tex_req_data,
  input  wire         tex_req_ready,

  output wire         busy,
  output wire         slots_idle
);

  localparam [15:0] SLOTS_PRESENT = {16{1'b1}} >> (16 - WARP_SLOTS);

  // instruction fields
  wire [31:0] lane_mask = head_data[31:0];
  wire        offset = head_data[55];
  wire [1:0]  partition = head_data[57:56];
  wire [54:0] payload = head_data[112:58];

  reg         active;
  reg  [1:0]  texel_index;
  reg  [3:0]  slot_held;
  reg  [63:0] free_slots;
  reg         pending_valid;
  reg  [95:0] pending_data;

  // tag choice, one cycle ahead
  reg  [5:0]  free_tag;
  reg         tag_found;
  reg  [63:0] candidate;
  wire [5:0]  next_tag;
  wire        next_found;

  // the tag offered now is left out of the next choice whether it is taken
  // or not, which keeps the allocation out of this path
  integer position;

  always @(*) begin
    for (position = 0; position < 64; position = position + 1) begin
      candidate[position] = ~live[position] & ~(tag_found & (free_tag == position[5:0]));
    end
  end

  priority_select #(
    .WIDTH       (64),
    .INDEX_WIDTH (6)
  ) u_tag_select (
    .request (candidate),
    .index   (next_tag),
    .any     (next_found)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_found <= 1'b0;
    end else begin
      tag_found <= next_found;
    end
  end

  always @(posedge clk) begin
    free_tag <= next_tag;
  end

  // slot choice per partition, one cycle ahead in the same way
  reg [15:0] slot_choice;
  reg [3:0]  slot_offered;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_slot_choice
      reg  [15:0] candidate_slots;
      wire [3:0]  next_slot;
      wire        next_offered;

      always @(*) begin
        for (position = 0; position < 16; position = position + 1) begin
          candidate_slots[position] = free_slots[part * 16 + position] & ~(slot_offered[part] & (slot_choice[part * 4 +: 4] == position[3:0]));
        end
      end

      priority_select #(
        .WIDTH       (16),
        .INDEX_WIDTH (4)
      ) u_slot_select (
        .request (candidate_slots),
        .index   (next_slot),
        .any     (next_offered)
      );

      always @(posedge clk) begin
        if (!rst_n) begin
          slot_offered[part] <= 1'b0;
        end else begin
          slot_offered[part] <= next_offered;
        end
      end

      always @(posedge clk) begin
        slot_choice[part * 4 +: 4] <= next_slot;
      end
    end
  endgenerate

  wire [3:0] free_slot = slot_choice[partition * 4 +: 4];
  wire       slot_found = slot_offered[partition];

  // an offset-array gather starts only with four tags free, so that each of
  // its later sub-requests finds one
  wire tags_enough = tag_found & (~offset | (live_count <= 7'd60));
  wire start = head_valid & ~active & ~pending_valid & slot_found & tags_enough;
  wire continue_gather = active & ~pending_valid & tag_found;
  wire [1:0] texel = active ? texel_index : 2'd0;
  wire [3:0] slot = active ? slot_held : free_slot;

  assign allocate = start | continue_gather;
  assign allocate_tag = free_tag;
  assign head_take = allocate & (~offset | (texel == 2'd3));

  assign context_data = {texel, slot, head_data[57:0]};
  assign payload_data = {9'd0, payload};

  wire [95:0] request_word = {payload, offset, texel, free_tag, lane_mask};

  // gather sequencing
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      texel_index <= 2'd0;
    end else if (start & offset) begin
      active <= 1'b1;
      texel_index <= 2'd1;
    end else if (continue_gather) begin
      active <= (texel_index != 2'd3);
      texel_index <= texel_index + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      slot_held <= free_slot;
    end
  end

  // slot bitmap, cleared at allocation and set by the partitions
  integer index;
  reg [63:0] slot_taken;
  reg [63:0] slot_released;

  always @(*) begin
    for (index = 0; index < 64; index = index + 1) begin
      slot_taken[index] = start & (partition == index[5:4]) & (free_slot == index[3:0]);
      slot_released[index] = slot_free_valid[index / 16] & (slot_free_id[(index / 16) * 4 +: 4] == index[3:0]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= {4{SLOTS_PRESENT}};
    end else begin
      free_slots <= (free_slots & ~slot_taken) | (slot_released & {4{SLOTS_PRESENT}});
    end
  end

  // sub-request port with a skid entry, so that allocation never waits on tex_req_ready
  wire port_free = ~tex_req_valid | tex_req_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      tex_req_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      tex_req_valid <= (tex_req_valid & ~tex_req_ready) | pending_valid | allocate;
      pending_valid <= ~port_free & (pending_valid | allocate);
    end
  end

  wire port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_free & (pending_valid | allocate)),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    tex_req_data <= pending_valid ? pending_data : request_word;
  end

  wire pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (allocate),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk) begin
    pending_data <= request_word;
  end

  assign busy = active | tex_req_valid | pending_valid;
  assign slots_idle = (free_slots == {4{SLOTS_PRESENT}});

endmodule
