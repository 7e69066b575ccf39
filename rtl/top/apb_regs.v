module apb_regs (
  input  wire        pclk,
  input  wire        presetn,

  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  input  wire        core_in_reset,
  input  wire        core_idle,

  output reg  [1:0]  control,
  output reg  [5:0]  inspect_tag,

  output reg         read_request,
  output reg  [2:0]  read_select,
  input  wire        read_acknowledge,
  input  wire [31:0] read_value,
  input  wire        read_error,

  input  wire        dead_request,
  input  wire [5:0]  dead_request_tag,
  output reg         dead_acknowledge
);

  localparam [31:0] IDENTITY = 32'h54520001;

  // synchronizers from clk
  wire core_in_reset_sync;
  wire core_idle_sync;
  wire read_acknowledge_sync;
  wire dead_request_sync;

  synchronizer u_core_reset_sync (
    .clk      (pclk),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_sync)
  );

  synchronizer u_idle_sync (
    .clk      (pclk),
    .data_in  (core_idle),
    .data_out (core_idle_sync)
  );

  synchronizer u_read_acknowledge_sync (
    .clk      (pclk),
    .data_in  (read_acknowledge),
    .data_out (read_acknowledge_sync)
  );

  synchronizer u_dead_request_sync (
    .clk      (pclk),
    .data_in  (dead_request),
    .data_out (dead_request_sync)
  );

  // address decode
  reg        mapped;
  reg        core_register;
  reg [2:0]  core_select;
  reg [31:0] local_value;

  reg       dead_tag;
  reg [5:0] error_tag;

  always @(*) begin
    mapped = 1'b1;
    core_register = 1'b0;
    core_select = 3'd0;
    local_value = 32'd0;
    case (apb_paddr)
      12'h000: local_value = IDENTITY;
      12'h004: local_value = {30'd0, control};
      12'h008: local_value = {30'd0, core_idle_sync, core_in_reset_sync};
      12'h00C: local_value = {31'd0, dead_tag};
      12'h010: local_value = {26'd0, error_tag};
      12'h020: core_register = 1'b1;
      12'h024: begin
        core_register = 1'b1;
        core_select = 3'd1;
      end
      12'h028: begin
        core_register = 1'b1;
        core_select = 3'd2;
      end
      12'h02C: begin
        core_register = 1'b1;
        core_select = 3'd3;
      end
      12'h030: local_value = {26'd0, inspect_tag};
      12'h034: begin
        core_register = 1'b1;
        core_select = 3'd4;
      end
      12'h038: begin
        core_register = 1'b1;
        core_select = 3'd5;
      end
      default: mapped = 1'b0;
    endcase
  end

  // A transfer is taken once, in its setup phase or, if the setup phase fell
  // in the reset synchronizer's last cycles, in its access phase.
  reg taken;

  wire setup = apb_psel & ~taken;
  wire finish = apb_psel & apb_penable & apb_pready;

  always @(posedge pclk) begin
    if (!presetn) begin
      taken <= 1'b0;
    end else if (finish) begin
      taken <= 1'b0;
    end else if (setup) begin
      taken <= 1'b1;
    end
  end
  wire core_read = setup & core_register & ~apb_pwrite;
  wire dead_event = dead_request_sync & ~dead_acknowledge;
  wire write = finish & apb_pwrite;

  // a core-domain read waits for the handshake, and ends with an error if
  // the core domain is or goes into reset
  reg read_pending;

  wire read_abort = read_pending & core_in_reset_sync;
  wire read_done = read_request & read_acknowledge_sync & ~core_in_reset_sync;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      read_pending <= 1'b0;
      read_request <= 1'b0;
    end else if (finish) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (core_read & ~core_in_reset_sync) begin
      read_pending <= 1'b1;
    end else if (setup) begin
      apb_pready <= 1'b1;
      apb_pslverr <= ~mapped | core_read;
    end else if (read_abort | read_done) begin
      apb_pready <= 1'b1;
      apb_pslverr <= read_abort | read_error;
      read_pending <= 1'b0;
      read_request <= 1'b0;
    end else if (read_pending & ~read_request & ~read_acknowledge_sync) begin
      read_request <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (core_read) begin
      read_select <= core_select;
    end
    if (setup) begin
      apb_prdata <= local_value;
    end else if (read_abort | (read_done & read_error)) begin
      apb_prdata <= 32'd0;
    end else if (read_done) begin
      apb_prdata <= read_value;
    end
  end

  // registers
  always @(posedge pclk) begin
    if (!presetn) begin
      control <= 2'b11;
      inspect_tag <= 6'd0;
      dead_tag <= 1'b0;
      error_tag <= 6'd0;
    end else begin
      if (write & (apb_paddr == 12'h004)) begin
        control <= apb_pwdata[1:0];
      end
      if (write & (apb_paddr == 12'h030)) begin
        inspect_tag <= apb_pwdata[5:0];
      end
      if (dead_event) begin
        dead_tag <= 1'b1;
      end else if (write & (apb_paddr == 12'h00C) & apb_pwdata[0]) begin
        dead_tag <= 1'b0;
      end
      if (dead_event & ~dead_tag) begin
        error_tag <= dead_request_tag;
      end
    end
  end

  // the acknowledge follows the request even in reset, so an event is the
  // request's rising edge and one that arrives in reset is absorbed
  always @(posedge pclk) begin
    dead_acknowledge <= dead_request_sync;
  end

endmodule
