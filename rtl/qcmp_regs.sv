// Register port and job control
module qcmp_regs #(
  parameter int SNAP_DEPTH = 16
) (
  // Register port domain
  input  logic                  reg_clk,
  input  logic                  reg_rst,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // Core domain
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Job control
  output logic                  job_start,
  output logic                  job_busy,
  input  logic                  job_end,
  output logic [7:0]            run_mask,
  output logic                  tomb_enable,
  output logic [SNAP_DEPTH-1:0] snap_live,

  // Snapshot registers
  output logic                  snap_write,
  output logic [4:0]            snap_index,
  output logic                  snap_high,
  output logic [31:0]           snap_wdata,
  output logic [4:0]            snap_read_index,
  input  logic [55:0]           snap_read_value,

  // Tombstone list status
  input  logic                  tomb_order_error,
  input  logic                  tomb_overflow,
  input  logic [9:0]            tomb_count,

  // Memory BIST
  output logic                  mbist_start,
  input  logic                  mbist_busy,
  input  logic                  mbist_done,
  input  logic                  mbist_fail,
  input  logic [9:0]            mbist_fail_map,

  // Counter events
  input  logic                  inc_in,
  input  logic                  inc_out,
  input  logic                  inc_shadowed,
  input  logic                  inc_folded,
  input  logic                  inc_joined,
  input  logic                  inc_covered,
  input  logic                  inc_reserved
);

  localparam logic [7:0]  ADDR_ID             = 8'h00;
  localparam logic [7:0]  ADDR_CONFIG         = 8'h01;
  localparam logic [7:0]  ADDR_CONTROL        = 8'h02;
  localparam logic [7:0]  ADDR_STATUS         = 8'h03;
  localparam logic [7:0]  ADDR_RUN_MASK       = 8'h04;
  localparam logic [7:0]  ADDR_TOMB_ENABLE    = 8'h05;
  localparam logic [7:0]  ADDR_SNAP_LIVE      = 8'h06;
  localparam logic [7:0]  ADDR_TOMB_COUNT     = 8'h07;
  localparam logic [7:0]  ADDR_MBIST_FAIL_MAP = 8'h08;
  localparam logic [4:0]  ADDR_COUNTER_BASE   = 5'b00010;
  localparam logic [1:0]  ADDR_SNAP_BASE      = 2'b01;
  localparam logic [31:0] BLOCK_ID            = 32'h51434D50;
  localparam logic [31:0] BLOCK_CONFIG        = {6'd0, 10'd512, 4'd0, 4'd8, 2'd0, 6'(SNAP_DEPTH)};

  // Handle the port on reg_clk
  logic        cross_req;
  logic        ack_seen;
  logic        ack_q;
  logic        take;
  logic        capture;
  logic        hold_clk;
  logic        capture_clk;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  // Take a new request only once the previous acknowledge has cleared
  assign take = reg_req & ~ack_q & ~cross_req & ~ack_seen & ~reg_rst;
  assign capture = cross_req & ack_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cross_req <= 1'b0;
    end else if (take) begin
      cross_req <= 1'b1;
    end else if (ack_seen) begin
      cross_req <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ack_q <= 1'b0;
    end else if (capture) begin
      ack_q <= 1'b1;
    end else if (~reg_req) begin
      ack_q <= 1'b0;
    end
  end

  // Hold the access for the core
  qcmp_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we <= reg_we;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // Capture read data as the acknowledge arrives
  qcmp_clock_gate u_capture_gate (
    .clk         (reg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    reg_rdata <= core_rdata;
  end

  assign reg_ack = ack_q & ~reg_rst;

  qcmp_sync #(.WIDTH(1)) u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // Carry out accesses on clk
  logic req_seen;
  logic access_q;
  logic access_now;
  logic access_write;

  qcmp_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_seen)
  );

  // Start an access one cycle after the request is seen
  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
    end else begin
      access_q <= req_seen & ~core_ack & ~access_q;
    end
  end

  assign access_now = access_q & ~rst;
  assign access_write = access_now & hold_we;

  // The acknowledge has no reset value. It follows the request through a
  // core reset, so that an acknowledge in flight still completes and an
  // access waiting in reset is carried out once, after the reset ends.
  always_ff @(posedge clk) begin
    core_ack <= req_seen & (core_ack | access_now);
  end

  // Decode the address
  logic addr_control;
  logic addr_run_mask;
  logic addr_tomb_enable;
  logic addr_snap_live;
  logic addr_counter;
  logic addr_snap;
  logic addr_setting;

  assign addr_control = hold_addr == ADDR_CONTROL;
  assign addr_run_mask = hold_addr == ADDR_RUN_MASK;
  assign addr_tomb_enable = hold_addr == ADDR_TOMB_ENABLE;
  assign addr_snap_live = hold_addr == ADDR_SNAP_LIVE;
  assign addr_counter = hold_addr[7:3] == ADDR_COUNTER_BASE;
  assign addr_snap = (hold_addr[7:6] == ADDR_SNAP_BASE) & ({1'b0, hold_addr[5:1]} < 6'(SNAP_DEPTH));
  assign addr_setting = addr_run_mask | addr_tomb_enable | addr_snap_live | addr_snap;

  // Decide control writes
  logic write_control;
  logic start_bit;
  logic mbist_bit;
  logic engine_busy;
  logic start_accept;
  logic start_refuse;
  logic mbist_refuse;
  logic setting_write;
  logic setting_ignore;

  assign write_control = access_write & addr_control;
  assign start_bit = hold_wdata[0];
  assign mbist_bit = hold_wdata[1];
  assign engine_busy = job_busy | mbist_busy;
  assign start_accept = write_control & start_bit & ~engine_busy;
  assign start_refuse = write_control & start_bit & engine_busy;
  assign mbist_start = write_control & mbist_bit & ~start_bit & ~engine_busy;
  assign mbist_refuse = write_control & mbist_bit & (start_bit | engine_busy);
  assign setting_write = access_write & addr_setting & ~job_busy;
  assign setting_ignore = access_write & addr_setting & job_busy;

  // Track the job state
  logic job_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_busy <= 1'b0;
      job_done <= 1'b0;
    end else if (start_accept) begin
      job_busy <= 1'b1;
      job_done <= 1'b0;
    end else if (job_end) begin
      job_busy <= 1'b0;
      job_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_start <= 1'b0;
    end else begin
      job_start <= start_accept;
    end
  end

  // Raise refusal flags
  logic setting_ignored;
  logic start_refused;
  logic mbist_refused;

  always_ff @(posedge clk) begin
    if (rst | start_accept) begin
      setting_ignored <= 1'b0;
    end else if (setting_ignore) begin
      setting_ignored <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start_accept) begin
      start_refused <= 1'b0;
    end else if (start_refuse) begin
      start_refused <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | mbist_start) begin
      mbist_refused <= 1'b0;
    end else if (mbist_refuse) begin
      mbist_refused <= 1'b1;
    end
  end

  // Hold the settings
  logic settings_clk;

  qcmp_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (rst | setting_write),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      run_mask <= '0;
      tomb_enable <= 1'b0;
      snap_live <= '0;
    end else begin
      if (addr_run_mask) begin
        run_mask <= hold_wdata[7:0];
      end
      if (addr_tomb_enable) begin
        tomb_enable <= hold_wdata[0];
      end
      if (addr_snap_live) begin
        snap_live <= hold_wdata[SNAP_DEPTH-1:0];
      end
    end
  end

  // Pass snapshot accesses on
  assign snap_write = setting_write & addr_snap;
  assign snap_index = hold_addr[5:1];
  assign snap_high = hold_addr[0];
  assign snap_wdata = hold_wdata;
  assign snap_read_index = hold_addr[5:1];

  // Count job events
  logic [7:0]  count_event;
  logic [31:0] counter [8];

  assign count_event = {job_busy, inc_reserved, inc_covered, inc_joined, inc_folded, inc_shadowed, inc_out, inc_in};

  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    qcmp_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (rst | start_accept | count_event[index]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst | start_accept) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

  // Select read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {22'd0, mbist_refused, mbist_fail, mbist_done, mbist_busy, start_refused, setting_ignored, tomb_overflow, tomb_order_error, job_done, job_busy};

  always_comb begin
    read_value = '0;
    if (addr_snap) begin
      if (hold_addr[0]) begin
        read_value = {8'd0, snap_read_value[55:32]};
      end else begin
        read_value = snap_read_value[31:0];
      end
    end else if (addr_counter) begin
      read_value = counter[hold_addr[2:0]];
    end else begin
      case (hold_addr)
        ADDR_ID:             read_value = BLOCK_ID;
        ADDR_CONFIG:         read_value = BLOCK_CONFIG;
        ADDR_STATUS:         read_value = status;
        ADDR_RUN_MASK:       read_value = 32'(run_mask);
        ADDR_TOMB_ENABLE:    read_value = 32'(tomb_enable);
        ADDR_SNAP_LIVE:      read_value = 32'(snap_live);
        ADDR_TOMB_COUNT:     read_value = 32'(tomb_count);
        ADDR_MBIST_FAIL_MAP: read_value = 32'(mbist_fail_map);
        default:             read_value = '0;
      endcase
    end
  end

  // Hold read data for the register domain. It has no reset, so that a core
  // reset cannot change it while its acknowledge crosses to reg_clk.
  logic rdata_clk;

  qcmp_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access_now),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_value;
  end

endmodule
