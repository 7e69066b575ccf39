module swizzler (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          pclk,
  input  wire          presetn,

  input  wire          issue_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [127:0]  issue_data,
  // verilator lint_on UNUSEDSIGNAL
  output wire          issue_ready,

  output wire          tex_req_valid,
  output wire [95:0]   tex_req_data,
  input  wire          tex_req_ready,

  input  wire          tex_ret_valid,
  input  wire [255:0]  tex_ret_data,
  input  wire [5:0]    tex_ret_tag,
  input  wire [1:0]    tex_ret_texel,
  input  wire [1:0]    tex_ret_row,
  input  wire [7:0]    tex_ret_lanes,
  input  wire          tex_ret_last,
  output wire          tex_ret_credit,

  output wire [15:0]   rf_wr_valid,
  output wire [127:0]  rf_wr_reg,
  output wire [31:0]   rf_wr_row,
  output wire [127:0]  rf_wr_mask,
  output wire [4095:0] rf_wr_data,
  input  wire [15:0]   rf_grant_bank,

  input  wire          apb_psel,
  input  wire          apb_penable,
  input  wire          apb_pwrite,
  input  wire [11:0]   apb_paddr,
  input  wire [31:0]   apb_pwdata,
  output wire [31:0]   apb_prdata,
  output wire          apb_pready,
  output wire          apb_pslverr,

  input  wire          scan_en,
  input  wire          scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [39:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [39:0]   scan_out
);

  // must equal the partition's own WARP_SLOTS
  localparam WARP_SLOTS = 12;

  // resets
  wire core_rst_n;
  wire apb_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  reset_synchronizer u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_rst_n)
  );

  // instruction intake
  wire         issue_enable;
  wire         instruction_valid;
  wire [112:0] instruction;
  wire         instruction_take;
  wire         gather_accepted;
  wire         intake_empty;

  issue_intake u_issue_intake (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .issue_enable    (issue_enable),
    .issue_valid     (issue_valid),
    .issue_data      (issue_data[112:0]),
    .issue_ready     (issue_ready),
    .head_valid      (instruction_valid),
    .head_data       (instruction),
    .head_take       (instruction_take),
    .gather_accepted (gather_accepted),
    .empty           (intake_empty)
  );

  // sub-requests and context
  wire [63:0] live;
  wire [6:0]  live_count;
  wire        allocate;
  wire [5:0]  allocate_tag;
  wire [3:0]  slot_free_valid;
  wire [15:0] slot_free_id;
  wire [63:0] context_write_data;
  wire [63:0] payload_write_data;
  wire        splitter_busy;
  wire        slots_idle;

  request_splitter #(
    .WARP_SLOTS (WARP_SLOTS)
  ) u_request_splitter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .head_valid      (instruction_valid),
    .head_data       (instruction),
    .head_take       (instruction_take),
    .live            (live),
    .live_count      (live_count),
    .allocate        (allocate),
    .allocate_tag    (allocate_tag),
    .slot_free_valid (slot_free_valid),
    .slot_free_id    (slot_free_id),
    .context_data    (context_write_data),
    .payload_data    (payload_write_data),
    .tex_req_valid   (tex_req_valid),
    .tex_req_data    (tex_req_data),
    .tex_req_ready   (tex_req_ready),
    .busy            (splitter_busy),
    .slots_idle      (slots_idle)
  );

  wire        lookup_valid;
  wire [5:0]  lookup_tag;
  wire [63:0] context_read_data;

  context_ram u_context_ram_0 (
    .clk           (clk),
    .write_enable  (allocate),
    .write_address (allocate_tag),
    .write_data    (context_write_data),
    .read_enable   (lookup_valid),
    .read_address  (lookup_tag),
    .read_data     (context_read_data)
  );

  wire        payload_read_enable;
  wire [5:0]  payload_read_tag;
  // verilator lint_off UNUSEDSIGNAL
  wire [63:0] payload_read_data;
  // verilator lint_on UNUSEDSIGNAL

  context_ram u_context_ram_1 (
    .clk           (clk),
    .write_enable  (allocate),
    .write_address (allocate_tag),
    .write_data    (payload_write_data),
    .read_enable   (payload_read_enable),
    .read_address  (payload_read_tag),
    .read_data     (payload_read_data)
  );

  // returns
  wire         head_valid;
  wire [255:0] head_data;
  wire [5:0]   head_tag;
  wire [1:0]   head_texel;
  wire [1:0]   head_row;
  wire [7:0]   head_lanes;
  wire         head_last;
  wire         head_take;
  wire         beat_arrived;
  wire         return_empty;

  return_intake u_return_intake (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tex_ret_valid  (tex_ret_valid),
    .tex_ret_data   (tex_ret_data),
    .tex_ret_tag    (tex_ret_tag),
    .tex_ret_texel  (tex_ret_texel),
    .tex_ret_row    (tex_ret_row),
    .tex_ret_lanes  (tex_ret_lanes),
    .tex_ret_last   (tex_ret_last),
    .tex_ret_credit (tex_ret_credit),
    .tex_req_ready  (tex_req_ready),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_tag       (head_tag),
    .head_texel     (head_texel),
    .head_row       (head_row),
    .head_lanes     (head_lanes),
    .head_last      (head_last),
    .head_take      (head_take),
    .lookup_valid   (lookup_valid),
    .lookup_tag     (lookup_tag),
    .beat_arrived   (beat_arrived),
    .empty          (return_empty)
  );

  wire         dead_beat;
  wire [5:0]   dead_tag;
  wire [3:0]   beat_valid;
  wire [1023:0] beat_data;
  wire [15:0]  beat_slot;
  wire [7:0]   beat_texel;
  wire [7:0]   beat_row;
  wire [31:0]  beat_lanes;
  wire [3:0]   beat_last;
  wire [11:0]  beat_format;
  wire [3:0]   beat_offset;
  wire [47:0]  beat_swizzle;
  wire [31:0]  beat_reg;
  wire [127:0] beat_mask;
  wire [3:0]   beat_credit;

  return_router u_return_router (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_tag     (head_tag),
    .head_texel   (head_texel),
    .head_row     (head_row),
    .head_lanes   (head_lanes),
    .head_last    (head_last),
    .head_take    (head_take),
    .lookup_valid (lookup_valid),
    .lookup_tag   (lookup_tag),
    .context_data (context_read_data),
    .allocate     (allocate),
    .allocate_tag (allocate_tag),
    .live         (live),
    .live_count   (live_count),
    .dead_beat    (dead_beat),
    .dead_tag     (dead_tag),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_slot    (beat_slot),
    .beat_texel   (beat_texel),
    .beat_row     (beat_row),
    .beat_lanes   (beat_lanes),
    .beat_last    (beat_last),
    .beat_format  (beat_format),
    .beat_offset  (beat_offset),
    .beat_swizzle (beat_swizzle),
    .beat_reg     (beat_reg),
    .beat_mask    (beat_mask),
    .beat_credit  (beat_credit)
  );

  // registers and crossings
  wire [1:0]  control;
  wire [5:0]  inspect_tag;
  wire        read_request;
  wire [2:0]  read_select;
  wire        read_acknowledge;
  wire [31:0] read_value;
  wire        read_error;
  wire        dead_request;
  wire [5:0]  dead_request_tag;
  wire        dead_acknowledge;
  wire        core_idle;

  wire idle_now = (live_count == 7'd0) & slots_idle & intake_empty & ~splitter_busy & return_empty;

  core_registers u_core_registers (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .control              (control),
    .issue_enable         (issue_enable),
    .read_request         (read_request),
    .read_select          (read_select),
    .inspect_tag          (inspect_tag),
    .read_acknowledge     (read_acknowledge),
    .read_value           (read_value),
    .read_error           (read_error),
    .dead_request         (dead_request),
    .dead_request_tag     (dead_request_tag),
    .dead_acknowledge     (dead_acknowledge),
    .idle_now             (idle_now),
    .idle                 (core_idle),
    .beat_arrived         (beat_arrived),
    .gather_accepted      (gather_accepted),
    .live                 (live),
    .dead_beat            (dead_beat),
    .dead_tag             (dead_tag),
    .payload_read_enable  (payload_read_enable),
    .payload_read_tag     (payload_read_tag),
    .payload_read_data    (payload_read_data[54:0]),
    .payload_write_enable (allocate),
    .payload_write_tag    (allocate_tag)
  );

  apb_regs u_apb_regs (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_in_reset    (~core_rst_n),
    .core_idle        (core_idle),
    .control          (control),
    .inspect_tag      (inspect_tag),
    .read_request     (read_request),
    .read_select      (read_select),
    .read_acknowledge (read_acknowledge),
    .read_value       (read_value),
    .read_error       (read_error),
    .dead_request     (dead_request),
    .dead_request_tag (dead_request_tag),
    .dead_acknowledge (dead_acknowledge)
  );

  // partitions
  swizzler_partition u_partition_0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .beat_valid      (beat_valid[0]),
    .beat_data       (beat_data[255:0]),
    .beat_slot       (beat_slot[3:0]),
    .beat_texel      (beat_texel[1:0]),
    .beat_row        (beat_row[1:0]),
    .beat_lanes      (beat_lanes[7:0]),
    .beat_last       (beat_last[0]),
    .beat_format     (beat_format[2:0]),
    .beat_offset     (beat_offset[0]),
    .beat_swizzle    (beat_swizzle[11:0]),
    .beat_reg        (beat_reg[7:0]),
    .beat_mask       (beat_mask[31:0]),
    .beat_credit     (beat_credit[0]),
    .slot_free_valid (slot_free_valid[0]),
    .slot_free_id    (slot_free_id[3:0]),
    .rf_wr_valid     (rf_wr_valid[3:0]),
    .rf_wr_reg       (rf_wr_reg[31:0]),
    .rf_wr_row       (rf_wr_row[7:0]),
    .rf_wr_mask      (rf_wr_mask[31:0]),
    .rf_wr_data      (rf_wr_data[1023:0]),
    .rf_grant_bank   (rf_grant_bank[3:0])
  );

  swizzler_partition u_partition_1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .beat_valid      (beat_valid[1]),
    .beat_data       (beat_data[511:256]),
    .beat_slot       (beat_slot[7:4]),
    .beat_texel      (beat_texel[3:2]),
    .beat_row        (beat_row[3:2]),
    .beat_lanes      (beat_lanes[15:8]),
    .beat_last       (beat_last[1]),
    .beat_format     (beat_format[5:3]),
    .beat_offset     (beat_offset[1]),
    .beat_swizzle    (beat_swizzle[23:12]),
    .beat_reg        (beat_reg[15:8]),
    .beat_mask       (beat_mask[63:32]),
    .beat_credit     (beat_credit[1]),
    .slot_free_valid (slot_free_valid[1]),
    .slot_free_id    (slot_free_id[7:4]),
    .rf_wr_valid     (rf_wr_valid[7:4]),
    .rf_wr_reg       (rf_wr_reg[63:32]),
    .rf_wr_row       (rf_wr_row[15:8]),
    .rf_wr_mask      (rf_wr_mask[63:32]),
    .rf_wr_data      (rf_wr_data[2047:1024]),
    .rf_grant_bank   (rf_grant_bank[7:4])
  );

  swizzler_partition u_partition_2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .beat_valid      (beat_valid[2]),
    .beat_data       (beat_data[767:512]),
    .beat_slot       (beat_slot[11:8]),
    .beat_texel      (beat_texel[5:4]),
    .beat_row        (beat_row[5:4]),
    .beat_lanes      (beat_lanes[23:16]),
    .beat_last       (beat_last[2]),
    .beat_format     (beat_format[8:6]),
    .beat_offset     (beat_offset[2]),
    .beat_swizzle    (beat_swizzle[35:24]),
    .beat_reg        (beat_reg[23:16]),
    .beat_mask       (beat_mask[95:64]),
    .beat_credit     (beat_credit[2]),
    .slot_free_valid (slot_free_valid[2]),
    .slot_free_id    (slot_free_id[11:8]),
    .rf_wr_valid     (rf_wr_valid[11:8]),
    .rf_wr_reg       (rf_wr_reg[95:64]),
    .rf_wr_row       (rf_wr_row[23:16]),
    .rf_wr_mask      (rf_wr_mask[95:64]),
    .rf_wr_data      (rf_wr_data[3071:2048]),
    .rf_grant_bank   (rf_grant_bank[11:8])
  );

  swizzler_partition u_partition_3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .beat_valid      (beat_valid[3]),
    .beat_data       (beat_data[1023:768]),
    .beat_slot       (beat_slot[15:12]),
    .beat_texel      (beat_texel[7:6]),
    .beat_row        (beat_row[7:6]),
    .beat_lanes      (beat_lanes[31:24]),
    .beat_last       (beat_last[3]),
    .beat_format     (beat_format[11:9]),
    .beat_offset     (beat_offset[3]),
    .beat_swizzle    (beat_swizzle[47:36]),
    .beat_reg        (beat_reg[31:24]),
    .beat_mask       (beat_mask[127:96]),
    .beat_credit     (beat_credit[3]),
    .slot_free_valid (slot_free_valid[3]),
    .slot_free_id    (slot_free_id[15:12]),
    .rf_wr_valid     (rf_wr_valid[15:12]),
    .rf_wr_reg       (rf_wr_reg[127:96]),
    .rf_wr_row       (rf_wr_row[31:24]),
    .rf_wr_mask      (rf_wr_mask[127:96]),
    .rf_wr_data      (rf_wr_data[4095:3072]),
    .rf_grant_bank   (rf_grant_bank[15:12])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[39:32] = 8'd0;

endmodule
