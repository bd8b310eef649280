// Four-state reset check
`timescale 1ns/1ps

module qcmp_four_state_tb;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [127:0] run_data [8];
  logic [7:0] run_valid = '0;
  logic [7:0] run_last = '0;
  logic [7:0] run_ready;
  logic [127:0] tomb_data = '0;
  logic tomb_valid = 1'b0;
  logic tomb_last = 1'b0;
  logic tomb_ready;
  logic [127:0] out_data;
  logic out_valid;
  logic out_last;
  logic out_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;
  int failures = 0;
  int checks = 0;
  bit skip_reset;

  qcmp dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .run0_data(run_data[0]), .run0_valid(run_valid[0]), .run0_last(run_last[0]), .run0_ready(run_ready[0]),
    .run1_data(run_data[1]), .run1_valid(run_valid[1]), .run1_last(run_last[1]), .run1_ready(run_ready[1]),
    .run2_data(run_data[2]), .run2_valid(run_valid[2]), .run2_last(run_last[2]), .run2_ready(run_ready[2]),
    .run3_data(run_data[3]), .run3_valid(run_valid[3]), .run3_last(run_last[3]), .run3_ready(run_ready[3]),
    .run4_data(run_data[4]), .run4_valid(run_valid[4]), .run4_last(run_last[4]), .run4_ready(run_ready[4]),
    .run5_data(run_data[5]), .run5_valid(run_valid[5]), .run5_last(run_last[5]), .run5_ready(run_ready[5]),
    .run6_data(run_data[6]), .run6_valid(run_valid[6]), .run6_last(run_last[6]), .run6_ready(run_ready[6]),
    .run7_data(run_data[7]), .run7_valid(run_valid[7]), .run7_last(run_last[7]), .run7_ready(run_ready[7]),
    .tomb_data(tomb_data), .tomb_valid(tomb_valid), .tomb_last(tomb_last), .tomb_ready(tomb_ready),
    .out_data(out_data), .out_valid(out_valid), .out_last(out_last), .out_ready(out_ready),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .test_clk(1'b0), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out)
  );

  always #0.46875 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // Check every control output for an unknown value
  task automatic check_known(input string when);
    logic [12:0] controls;
    controls = {run_ready, tomb_ready, out_valid, out_last, reg_ack, ^scan_out};
    checks++;
    if ($isunknown(controls)) begin
      failures++;
      $display("four_state: FAIL %s: control outputs %b (run_ready, tomb_ready, out_valid, out_last, reg_ack, scan_out)", when, controls);
    end else begin
      $display("four_state: PASS %s: control outputs known", when);
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    for (int run = 0; run < 8; run++)
      run_data[run] = '0;

    // Hold both resets for their minimum length
    if (!skip_reset) begin
      repeat (64) @(posedge clk);
      repeat (4) @(posedge reg_clk);
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("four_state: resets released at %0t ps", $time);

    // Allow the synchronizers to release
    repeat (4) @(posedge reg_clk);
    check_known("after reset");

    // Read ID through the register port
    @(negedge reg_clk);
    reg_addr = 8'h00;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    checks++;
    if (reg_rdata !== 32'h51434D50) begin
      failures++;
      $display("four_state: FAIL ID read %h", reg_rdata);
    end
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    repeat (200) @(posedge clk);
    check_known("after a register read");

    $display("four_state: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0)
      $display("four_state: PASS");
    else
      $display("four_state: FAIL");
    $finish;
  end

  // Stop a hang
  initial begin
    #20000;
    $display("four_state: FAIL watchdog");
    $finish;
  end
endmodule
