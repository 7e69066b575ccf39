module drain_control #(
  parameter WARP_SLOTS = 12
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,

  input  wire [WARP_SLOTS-1:0] slot_complete,
  output wire [WARP_SLOTS-1:0] slot_clear,
  output reg  [3:0]            read_slot,
  input  wire [11:0]           read_swizzle,
  input  wire [7:0]            read_reg,
  input  wire [31:0]           read_mask,

  output wire                  start,
  output reg                   owner,
  output wire                  advance,
  output wire [5:0]            address,
  output wire [5:0]            next_address,

  output reg  [19:0]           port_select,
  output wire [31:0]           port_reg,
  output wire [1:0]            port_row,
  output wire [7:0]            port_mask,
  output wire [3:0]            port_load,

  output reg  [3:0]            rf_wr_valid,
  input  wire [3:0]            rf_grant_bank,

  output reg                   slot_free_valid,
  output reg  [3:0]            slot_free_id
);

  // selection of a complete slot
  integer k;

  always @(*) begin
    read_slot = 4'd0;
    for (k = WARP_SLOTS - 1; k >= 0; k = k - 1) begin
      if (slot_complete[k]) begin
        read_slot = k[3:0];
      end
    end
  end

  assign start = ~owner & (|slot_complete);

  genvar s;
  generate
    for (s = 0; s < WARP_SLOTS; s = s + 1) begin : gen_clear
      assign slot_clear[s] = start & (read_slot == s);
    end
  endgenerate

  // own copy of the slot's drain state
  reg [3:0]  slot;
  reg [7:0]  first_reg;
  reg [31:0] mask;
  wire       copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  wire [19:0] select_next;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_port
      localparam [1:0] BANK = p;
      wire [1:0] component = BANK - read_reg[1:0];
      wire [2:0] selector = read_swizzle[3*component +: 3];

      assign select_next[5*p +: 5] = {selector == 3'd5, selector == 3'd3, selector == 3'd2, selector == 3'd1, selector == 3'd0};
      assign port_reg[8*p +: 8] = first_reg + {6'd0, BANK - first_reg[1:0]};
    end
  endgenerate

  always @(posedge copy_clk) begin
    slot <= read_slot;
    first_reg <= read_reg;
    mask <= read_mask;
    port_select <= select_next;
  end

  // row sequencing
  reg       reading;
  reg [1:0] row;
  reg [3:0] taken;
  reg [3:0] holds_last;
  reg [3:0] written;
  reg [3:0] free_slot;

  assign port_load = {4{reading}} & ~taken & (~rf_wr_valid | rf_grant_bank);

  wire [3:0] took = taken | port_load;
  wire       all_taken = &took;
  wire       release_macros = all_taken & (row == 2'd3);

  assign advance = all_taken;
  assign address = {slot, row};
  assign next_address = {slot, row + 2'd1};
  assign port_row = row;
  assign port_mask = mask[8*row +: 8];

  always @(posedge clk) begin
    if (!rst_n) begin
      owner <= 1'b0;
      reading <= 1'b0;
      row <= 2'd0;
      taken <= 4'd0;
      rf_wr_valid <= 4'd0;
    end else begin
      owner <= start | (owner & ~release_macros);
      reading <= owner & ~release_macros;
      row <= row + {1'b0, all_taken};
      taken <= all_taken ? 4'd0 : took;
      rf_wr_valid <= port_load | (rf_wr_valid & ~rf_grant_bank);
    end
  end

  // slot free once every port has written row 3
  wire [3:0] written_now = written | (rf_wr_valid & rf_grant_bank & holds_last);

  always @(posedge clk) begin
    if (release_macros) begin
      free_slot <= slot;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      holds_last <= 4'd0;
    end else begin
      holds_last <= (port_load & {4{row == 2'd3}}) | (holds_last & ~port_load);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      written <= 4'd0;
      slot_free_valid <= 1'b0;
      slot_free_id <= 4'd0;
    end else begin
      written <= (&written_now) ? 4'd0 : written_now;
      slot_free_valid <= &written_now;
      if (&written_now) begin
        slot_free_id <= free_slot;
      end
    end
  end

endmodule
