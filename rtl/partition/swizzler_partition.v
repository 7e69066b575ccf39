module swizzler_partition #(
  parameter WARP_SLOTS = 12
) (
  input  wire          clk,
  input  wire          rst_n,

  input  wire          scan_en,
  input  wire          scan_mode,
  input  wire [7:0]    scan_in,
  output wire [7:0]    scan_out,

  input  wire          beat_valid,
  input  wire [255:0]  beat_data,
  input  wire [3:0]    beat_slot,
  input  wire [1:0]    beat_texel,
  input  wire [1:0]    beat_row,
  input  wire [7:0]    beat_lanes,
  input  wire          beat_last,
  input  wire [2:0]    beat_format,
  input  wire          beat_offset,
  input  wire [11:0]   beat_swizzle,
  input  wire [7:0]    beat_reg,
  input  wire [31:0]   beat_mask,
  output wire          beat_credit,

  output wire          slot_free_valid,
  output wire [3:0]    slot_free_id,

  output wire [3:0]    rf_wr_valid,
  output wire [31:0]   rf_wr_reg,
  output wire [7:0]    rf_wr_row,
  output wire [31:0]   rf_wr_mask,
  output wire [1023:0] rf_wr_data,
  input  wire [3:0]    rf_grant_bank
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // intake
  wire         context_write;
  wire [3:0]   context_slot;
  wire         context_offset;
  wire [11:0]  context_swizzle;
  wire [7:0]   context_reg;
  wire [31:0]  context_mask;
  wire         head_valid;
  wire [255:0] head_data;
  wire [3:0]   head_slot;
  wire [1:0]   head_texel;
  wire [1:0]   head_row;
  wire [7:0]   head_lanes;
  wire         head_last;
  wire [2:0]   head_format;
  wire         head_take;

  beat_intake u_beat_intake (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_slot       (beat_slot),
    .beat_texel      (beat_texel),
    .beat_row        (beat_row),
    .beat_lanes      (beat_lanes),
    .beat_last       (beat_last),
    .beat_format     (beat_format),
    .beat_offset     (beat_offset),
    .beat_swizzle    (beat_swizzle),
    .beat_reg        (beat_reg),
    .beat_mask       (beat_mask),
    .beat_credit     (beat_credit),
    .context_write   (context_write),
    .context_slot    (context_slot),
    .context_offset  (context_offset),
    .context_swizzle (context_swizzle),
    .context_reg     (context_reg),
    .context_mask    (context_mask),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_slot       (head_slot),
    .head_texel      (head_texel),
    .head_row        (head_row),
    .head_lanes      (head_lanes),
    .head_last       (head_last),
    .head_format     (head_format),
    .head_take       (head_take)
  );

  // per-slot gather context
  wire [WARP_SLOTS-1:0] slot_offset;
  wire [3:0]            drain_read_slot;
  wire [11:0]           drain_swizzle;
  wire [7:0]            drain_reg;
  wire [31:0]           drain_mask;

  slot_context #(
    .WARP_SLOTS (WARP_SLOTS)
  ) u_slot_context (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (context_write),
    .write_slot    (context_slot),
    .write_offset  (context_offset),
    .write_swizzle (context_swizzle),
    .write_reg     (context_reg),
    .write_mask    (context_mask),
    .offset        (slot_offset),
    .read_slot     (drain_read_slot),
    .read_swizzle  (drain_swizzle),
    .read_reg      (drain_reg),
    .read_mask     (drain_mask)
  );

  // unpack
  wire         merge_valid;
  wire [255:0] merge_data;
  wire [3:0]   merge_slot;
  wire [1:0]   merge_texel;
  wire [1:0]   merge_row;
  wire [7:0]   merge_lanes;
  wire         merge_last;
  wire         merge_full;
  wire         merge_take;

  texel_unpack u_texel_unpack (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_slot   (head_slot),
    .head_texel  (head_texel),
    .head_row    (head_row),
    .head_lanes  (head_lanes),
    .head_last   (head_last),
    .head_format (head_format),
    .head_take   (head_take),
    .beat_valid  (merge_valid),
    .beat_data   (merge_data),
    .beat_slot   (merge_slot),
    .beat_texel  (merge_texel),
    .beat_row    (merge_row),
    .beat_lanes  (merge_lanes),
    .beat_last   (merge_last),
    .beat_full   (merge_full),
    .beat_take   (merge_take)
  );

  // merge and slot SRAMs
  wire [WARP_SLOTS-1:0] slot_complete;
  wire [WARP_SLOTS-1:0] slot_clear;
  wire                  drain_start;
  wire                  drain_owner;
  wire                  drain_advance;
  wire [5:0]            drain_address;
  wire [5:0]            drain_next_address;
  wire [3:0]            ram_enable;
  wire [3:0]            ram_write;
  wire [23:0]           ram_address;
  wire [1023:0]         ram_write_data;
  wire [1023:0]         ram_read_data;

  slot_merge #(
    .WARP_SLOTS (WARP_SLOTS)
  ) u_slot_merge (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .beat_valid         (merge_valid),
    .beat_data          (merge_data),
    .beat_slot          (merge_slot),
    .beat_texel         (merge_texel),
    .beat_row           (merge_row),
    .beat_lanes         (merge_lanes),
    .beat_last          (merge_last),
    .beat_full          (merge_full),
    .beat_take          (merge_take),
    .slot_offset        (slot_offset),
    .slot_complete      (slot_complete),
    .slot_clear         (slot_clear),
    .drain_start        (drain_start),
    .drain_owner        (drain_owner),
    .drain_advance      (drain_advance),
    .drain_address      (drain_address),
    .drain_next_address (drain_next_address),
    .ram_enable         (ram_enable),
    .ram_write          (ram_write),
    .ram_address        (ram_address),
    .ram_write_data     (ram_write_data),
    .ram_read_data      (ram_read_data)
  );

  slot_ram u_slot_ram_0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[5:0]),
    .write_data (ram_write_data[255:0]),
    .read_data  (ram_read_data[255:0])
  );

  slot_ram u_slot_ram_1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[11:6]),
    .write_data (ram_write_data[511:256]),
    .read_data  (ram_read_data[511:256])
  );

  slot_ram u_slot_ram_2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[17:12]),
    .write_data (ram_write_data[767:512]),
    .read_data  (ram_read_data[767:512])
  );

  slot_ram u_slot_ram_3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[23:18]),
    .write_data (ram_write_data[1023:768]),
    .read_data  (ram_read_data[1023:768])
  );

  // drain
  wire [19:0] port_select;
  wire [31:0] port_reg;
  wire [1:0]  port_row;
  wire [7:0]  port_mask;
  wire [3:0]  port_load;

  drain_control #(
    .WARP_SLOTS (WARP_SLOTS)
  ) u_drain_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_complete      (slot_complete),
    .slot_clear         (slot_clear),
    .read_slot          (drain_read_slot),
    .read_swizzle       (drain_swizzle),
    .read_reg           (drain_reg),
    .read_mask          (drain_mask),
    .start              (drain_start),
    .owner              (drain_owner),
    .advance            (drain_advance),
    .address            (drain_address),
    .next_address       (drain_next_address),
    .port_select        (port_select),
    .port_reg           (port_reg),
    .port_row           (port_row),
    .port_mask          (port_mask),
    .port_load          (port_load),
    .rf_wr_valid        (rf_wr_valid),
    .rf_grant_bank      (rf_grant_bank),
    .slot_free_valid    (slot_free_valid),
    .slot_free_id       (slot_free_id)
  );

  swizzle_crossbar u_swizzle_crossbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .texel_data  (ram_read_data),
    .port_select (port_select),
    .port_reg    (port_reg),
    .row         (port_row),
    .row_mask    (port_mask),
    .port_load   (port_load),
    .rf_wr_data  (rf_wr_data),
    .rf_wr_reg   (rf_wr_reg),
    .rf_wr_row   (rf_wr_row),
    .rf_wr_mask  (rf_wr_mask)
  );

endmodule
