module core_registers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [1:0]  control,
  output wire        issue_enable,

  input  wire        read_request,
  input  wire [2:0]  read_select,
  input  wire [5:0]  inspect_tag,
  output reg         read_acknowledge,
  output reg  [31:0] read_value,
  output reg         read_error,

  output reg         dead_request,
  output reg  [5:0]  dead_request_tag,
  input  wire        dead_acknowledge,

  input  wire        idle_now,
  output reg         idle,

  input  wire        beat_arrived,
  input  wire        gather_accepted,
  input  wire [63:0] live,
  input  wire        dead_beat,
  input  wire [5:0]  dead_tag,

  output wire        payload_read_enable,
  output wire [5:0]  payload_read_tag,
  input  wire [54:0] payload_read_data,
  input  wire        payload_write_enable,
  input  wire [5:0]  payload_write_tag
);

  // synchronizers from pclk
  wire count_enable;
  wire read_request_sync;
  wire dead_acknowledge_sync;

  synchronizer u_issue_enable_sync (
    .clk      (clk),
    .data_in  (control[0]),
    .data_out (issue_enable)
  );

  synchronizer u_count_enable_sync (
    .clk      (clk),
    .data_in  (control[1]),
    .data_out (count_enable)
  );

  synchronizer u_read_request_sync (
    .clk      (clk),
    .data_in  (read_request),
    .data_out (read_request_sync)
  );

  synchronizer u_dead_acknowledge_sync (
    .clk      (clk),
    .data_in  (dead_acknowledge),
    .data_out (dead_acknowledge_sync)
  );

  // performance counters
  reg [31:0] beat_count;
  reg [31:0] gather_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 32'd0;
      gather_count <= 32'd0;
      idle <= 1'b0;
    end else begin
      if (beat_arrived & count_enable) begin
        beat_count <= beat_count + 32'd1;
      end
      if (gather_accepted & count_enable) begin
        gather_count <= gather_count + 32'd1;
      end
      idle <= idle_now;
    end
  end

  // read handshake: the request, its select and tag are stable from the
  // pclk side until the acknowledge is seen there
  localparam PHASE_IDLE = 2'd0;
  localparam PHASE_READ = 2'd1;
  localparam PHASE_DATA = 2'd2;

  reg [1:0] phase;
  reg [2:0] select;
  reg [5:0] tag;
  reg       read_clean;
  reg       stale;

  wire read_start = (phase == PHASE_IDLE) & read_request_sync & ~read_acknowledge;

  always @(posedge clk) begin
    if (read_start) begin
      select <= read_select;
      tag <= inspect_tag;
    end
  end

  // a request still up from before a core reset is answered with an error
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      read_acknowledge <= 1'b0;
      read_clean <= 1'b0;
      stale <= 1'b1;
    end else begin
      if (!read_request_sync) begin
        stale <= 1'b0;
      end
      if (read_acknowledge & ~read_request_sync) begin
        read_acknowledge <= 1'b0;
      end
      if (read_start) begin
        phase <= PHASE_READ;
      end else if (phase == PHASE_READ) begin
        read_clean <= ~(payload_write_enable & (payload_write_tag == tag));
        phase <= PHASE_DATA;
      end else if (phase == PHASE_DATA) begin
        read_acknowledge <= read_clean;
        phase <= read_clean ? PHASE_IDLE : PHASE_READ;
      end
    end
  end

  assign payload_read_enable = (phase == PHASE_READ);
  assign payload_read_tag = tag;

  reg [31:0] selected;

  always @(*) begin
    case (select)
      3'd0: selected = beat_count;
      3'd1: selected = gather_count;
      3'd2: selected = live[31:0];
      3'd3: selected = live[63:32];
      3'd4: selected = payload_read_data[31:0];
      default: selected = {live[tag], 8'd0, payload_read_data[54:32]};
    endcase
  end

  wire value_clk;

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      ((phase == PHASE_DATA) & read_clean),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always @(posedge value_clk) begin
    read_value <= selected;
    read_error <= stale;
  end

  // dead-tag events with one in flight and one waiting, into which later ones merge
  reg       waiting;
  reg [5:0] waiting_tag;

  wire launch = waiting & ~dead_request & ~dead_acknowledge_sync;

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      dead_request <= 1'b0;
    end else begin
      waiting <= (waiting & ~launch) | dead_beat;
      if (launch) begin
        dead_request <= 1'b1;
      end else if (dead_acknowledge_sync) begin
        dead_request <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (dead_beat & (~waiting | launch)) begin
      waiting_tag <= dead_tag;
    end
    if (launch) begin
      dead_request_tag <= waiting_tag;
    end
  end

endmodule
