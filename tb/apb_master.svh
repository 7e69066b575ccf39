  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_ERROR_TAG = 12'h010;
  localparam logic [11:0] REG_BEAT_COUNT = 12'h020;
  localparam logic [11:0] REG_GATHER_COUNT = 12'h024;
  localparam logic [11:0] REG_LIVE_TAGS_LO = 12'h028;
  localparam logic [11:0] REG_LIVE_TAGS_HI = 12'h02C;
  localparam logic [11:0] REG_INSPECT_TAG = 12'h030;
  localparam logic [11:0] REG_INSPECT_LO = 12'h034;
  localparam logic [11:0] REG_INSPECT_HI = 12'h038;

  localparam int APB_WAIT_LIMIT = 64;

  logic [31:0] apb_data;
  logic apb_error;
  int apb_waits;
  bit apb_busy;

  function automatic string access_name(input bit write);
    return write ? "write" : "read";
  endfunction

  function automatic bit core_register(input logic [11:0] address);
    return address == REG_BEAT_COUNT || address == REG_GATHER_COUNT || address == REG_LIVE_TAGS_LO
        || address == REG_LIVE_TAGS_HI || address == REG_INSPECT_LO || address == REG_INSPECT_HI;
  endfunction

  function automatic bit mapped_register(input logic [11:0] address);
    return address == REG_ID || address == REG_CONTROL || address == REG_STATUS || address == REG_ERROR
        || address == REG_ERROR_TAG || address == REG_INSPECT_TAG || core_register(address);
  endfunction

  // one access, driven on the falling edge so that the rising edge sees it settled
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value);
    realtime started;
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    started = $realtime;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready)
        break;
      apb_waits++;
      if (apb_waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%03h, apb_psel high from %.1f ns, gets no apb_pready in %0d pclk cycles",
                       access_name(write), address, started, APB_WAIT_LIMIT));
        break;
      end
    end
    apb_data = apb_prdata;
    apb_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 0;
  endtask

  // the timing rules every access must keep, by offset and core state
  task automatic apb_check_timing(input bit write, input logic [11:0] address, input bit core_in_reset);
    if (!mapped_register(address)) begin
      if (!apb_error)
        fail($sformatf("APB access to unmapped 0x%03h ends without apb_pslverr", address));
    end else if (core_register(address) && !write) begin
      if (core_in_reset) begin
        if (!apb_error || apb_data != 0)
          fail($sformatf("read of 0x%03h in core reset: pslverr %0d data 0x%08h, expected pslverr 1 and 0",
                         address, apb_error, apb_data));
      end else begin
        if (apb_error)
          fail($sformatf("read of 0x%03h ends with apb_pslverr", address));
        if (apb_waits < 1)
          fail($sformatf("read of core register 0x%03h ends without a wait state", address));
      end
    end else begin
      if (apb_error)
        fail($sformatf("APB %s of 0x%03h ends with apb_pslverr", access_name(write), address));
      if (apb_waits != 0)
        fail($sformatf("APB %s of 0x%03h takes %0d wait states, expected none", access_name(write), address,
                       apb_waits));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    apb_access(1'b1, address, value);
    apb_check_timing(1'b1, address, 1'b0);
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb_access(1'b0, address, 32'd0);
    apb_check_timing(1'b0, address, 1'b0);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    apb_read(address);
    if (!apb_error && apb_data !== expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, apb_data, expected));
  endtask

  task automatic apb_expect_in_core_reset(input logic [11:0] address);
    apb_access(1'b0, address, 32'd0);
    apb_check_timing(1'b0, address, 1'b1);
  endtask

  // apb outputs stay low while the apb domain is in reset
  int apb_reset_age;
  int apb_after_reset;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_age = apb_reset_age + 1;
      apb_after_reset = 0;
    end else begin
      apb_reset_age = 0;
      if (apb_after_reset < 3)
        apb_after_reset = apb_after_reset + 1;
    end
    if ((apb_reset_age >= 2 || (apb_after_reset > 0 && apb_after_reset <= 2)) && (apb_pready || apb_pslverr))
      fail($sformatf("apb_pready %0d apb_pslverr %0d while the APB domain is in reset", apb_pready, apb_pslverr));
  end
