module slot_merge #(
  parameter WARP_SLOTS = 12
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,

  input  wire                  beat_valid,
  input  wire [255:0]          beat_data,
  input  wire [3:0]            beat_slot,
  input  wire [1:0]            beat_texel,
  input  wire [1:0]            beat_row,
  input  wire [7:0]            beat_lanes,
  input  wire                  beat_last,
  input  wire                  beat_full,
  output wire                  beat_take,

  input  wire [WARP_SLOTS-1:0] slot_offset,
  output wire [WARP_SLOTS-1:0] slot_complete,
  input  wire [WARP_SLOTS-1:0] slot_clear,

  input  wire                  drain_start,
  input  wire                  drain_owner,
  input  wire                  drain_advance,
  input  wire [5:0]            drain_address,
  input  wire [5:0]            drain_next_address,

  output wire [3:0]            ram_enable,
  output wire [3:0]            ram_write,
  output wire [23:0]           ram_address,
  output wire [1023:0]         ram_write_data,
  input  wire [1023:0]         ram_read_data
);

  // write stage
  reg         stage_write;
  reg         stage_count;
  reg [3:0]   stage_slot;
  reg [1:0]   stage_texel;
  reg [5:0]   stage_address;
  reg [7:0]   stage_lanes;
  reg [255:0] stage_data;

  // issue from the head of the pipeline
  wire [5:0] beat_address = {beat_slot, beat_row};
  wire       hold = drain_start | drain_owner;
  wire       busy = stage_write & (stage_texel == beat_texel);
  wire       forward = busy & ~beat_full & (stage_address == beat_address);
  wire       issue = beat_valid & ~hold & (~busy | forward);
  wire       access = issue & ~forward;

  assign beat_take = issue;

  // A forwarded beat is folded into the row that the stage writes this cycle, so it
  // carries a whole row and needs no read of its own.
  wire [255:0] stage_old = ram_read_data[256*stage_texel +: 256];
  wire [255:0] stage_merged;
  wire [255:0] stage_next;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_lane
      assign stage_merged[32*i +: 32] = stage_lanes[i] ? stage_data[32*i +: 32] : stage_old[32*i +: 32];
      assign stage_next[32*i +: 32] = (forward & ~beat_lanes[i]) ? stage_merged[32*i +: 32] : beat_data[32*i +: 32];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      stage_count <= 1'b0;
    end else begin
      stage_write <= issue & ~beat_full;
      stage_count <= issue & beat_last;
    end
  end

  wire stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (issue),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_slot <= beat_slot;
    stage_texel <= beat_texel;
    stage_address <= beat_address;
    stage_lanes <= forward ? 8'hFF : beat_lanes;
    stage_data <= stage_next;
  end

  // slot SRAM ports
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : gen_macro
      wire         stage_hit = stage_write & (stage_texel == m);
      wire         issue_hit = access & (beat_texel == m);
      wire [255:0] read_data = ram_read_data[256*m +: 256];
      wire [255:0] merged;
      wire [5:0]   merge_address = stage_hit ? stage_address : beat_address;
      wire [5:0]   held_address = drain_owner ? drain_address : merge_address;

      for (i = 0; i < 8; i = i + 1) begin : gen_lane
        assign merged[32*i +: 32] = stage_lanes[i] ? stage_data[32*i +: 32] : read_data[32*i +: 32];
      end

      assign ram_enable[m] = drain_owner | stage_hit | issue_hit;
      assign ram_write[m] = stage_hit | (issue_hit & beat_full);
      assign ram_write_data[256*m +: 256] = stage_hit ? merged : beat_data;

      // the grant reaches the address only through this last select
      assign ram_address[6*m +: 6] = drain_advance ? drain_next_address : held_address;
    end
  endgenerate

  // completion
  genvar s;
  generate
    for (s = 0; s < WARP_SLOTS; s = s + 1) begin : gen_slot
      reg  [1:0] last_count;
      reg        complete;
      wire       counted = stage_count & (stage_slot == s);
      wire       finished = ~slot_offset[s] | (last_count == 2'd3);

      always @(posedge clk) begin
        if (!rst_n || slot_clear[s]) begin
          last_count <= 2'd0;
          complete <= 1'b0;
        end else if (counted) begin
          last_count <= finished ? 2'd0 : last_count + 2'd1;
          complete <= finished;
        end
      end

      assign slot_complete[s] = complete;
    end
  endgenerate

endmodule
