// Workload phase probe
`timescale 1ns/1ps
module qcmp_workload_probe (
  input logic       clk,
  input logic       reg_clk,
  input logic       reg_req,
  input logic       reg_we,
  input logic [7:0] reg_addr,
  input logic       reg_wdata_start,
  input logic       reg_ack,
  input logic [7:0] run_valid,
  input logic [7:0] run_ready,
  input logic [7:0] run_last,
  input logic       tomb_valid,
  input logic       tomb_ready,
  input logic       tomb_last,
  input logic       out_valid,
  input logic       out_ready,
  input logic       out_last
);
  localparam real BIN_NS = 250.0;

  logic request_seen = 1'b0;
  logic run_started = 1'b0;
  logic tomb_started = 1'b0;
  logic out_started = 1'b0;
  longint unsigned out_beats = 0;
  longint unsigned run_beats = 0;
  longint unsigned bin_out = 0;
  longint unsigned bin_run = 0;
  real bin_start = 0.0;

  // Mark the START request and its acknowledge
  always @(posedge reg_clk) begin
    if (reg_req && !request_seen && reg_we && reg_addr == 8'h02 && reg_wdata_start) begin
      request_seen <= 1'b1;
      $display("PROBE start_request_ns %0.3f", $realtime);
    end
    if (request_seen && reg_ack) begin
      request_seen <= 1'b0;
      $display("PROBE start_ack_ns %0.3f", $realtime);
    end
  end

  // Mark the first and last transfers of each port
  always @(posedge clk) begin
    if (tomb_valid && tomb_ready) begin
      if (!tomb_started)
        $display("PROBE tomb_first_beat_ns %0.3f", $realtime);
      tomb_started <= 1'b1;
      if (tomb_last)
        $display("PROBE tomb_last_beat_ns %0.3f", $realtime);
    end
    for (int run = 0; run < 8; run++) begin
      if (run_valid[run] && run_ready[run]) begin
        if (!run_started)
          $display("PROBE run_first_beat_ns %0.3f", $realtime);
        run_started = 1'b1;
        run_beats++;
        bin_run++;
        if (run_last[run])
          $display("PROBE run%0d_last_beat_ns %0.3f", run, $realtime);
      end
    end
    if (out_valid && out_ready) begin
      if (!out_started)
        $display("PROBE out_first_beat_ns %0.3f", $realtime);
      out_started <= 1'b1;
      out_beats++;
      bin_out++;
      if (out_last)
        $display("PROBE out_last_beat_ns %0.3f beats %0d", $realtime, out_beats);
    end
    if ($realtime - bin_start >= BIN_NS) begin
      if (bin_out != 0 || bin_run != 0)
        $display("PROBE bin_ns %0.1f run_beats %0d out_beats %0d", bin_start, bin_run, bin_out);
      bin_start = bin_start + BIN_NS;
      bin_out = 0;
      bin_run = 0;
    end
  end
endmodule

// Count the enabled SRAM cycles over the whole run and in the power window
module qcmp_sram_duty_probe (
  input logic clk,
  input logic chip_enable
);
  real from_ns = 0.0;
  real to_ns = 0.0;
  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  longint unsigned window_cycles = 0;
  longint unsigned window_enabled = 0;

  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns))
      $display("PROBE no power window given");
  end

  always @(posedge clk) begin
    cycles++;
    if (chip_enable)
      enabled++;
    if ($realtime >= from_ns && $realtime < to_ns) begin
      window_cycles++;
      if (chip_enable)
        window_enabled++;
    end
  end

  final
    $display("PROBE sram_duty %m whole_run %0d of %0d window %0d of %0d", enabled, cycles, window_enabled,
             window_cycles);
endmodule

bind qcmp_sram_256x64 qcmp_sram_duty_probe sram_duty_probe (
  .clk(clk),
  .chip_enable(chip_enable)
);

bind qcmp qcmp_workload_probe workload_probe (
  .clk(clk),
  .reg_clk(reg_clk),
  .reg_req(reg_req),
  .reg_we(reg_we),
  .reg_addr(reg_addr),
  .reg_wdata_start(reg_wdata[0]),
  .reg_ack(reg_ack),
  .run_valid({run7_valid, run6_valid, run5_valid, run4_valid, run3_valid, run2_valid, run1_valid, run0_valid}),
  .run_ready({run7_ready, run6_ready, run5_ready, run4_ready, run3_ready, run2_ready, run1_ready, run0_ready}),
  .run_last({run7_last, run6_last, run5_last, run4_last, run3_last, run2_last, run1_last, run0_last}),
  .tomb_valid(tomb_valid),
  .tomb_ready(tomb_ready),
  .tomb_last(tomb_last),
  .out_valid(out_valid),
  .out_ready(out_ready),
  .out_last(out_last)
);
