// Memory BIST, March C-
module qcmp_mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         mbist_start,
  output logic         mbist_busy,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic [9:0]   mbist_fail_map,

  // Memory port, broadcast to all ten memories
  output logic         mbist_active,
  output logic         mbist_ce,
  output logic         mbist_we,
  output logic [7:0]   mbist_addr,
  output logic [63:0]  mbist_wdata,
  input  logic [639:0] sram_rdata
);

  localparam int MEMORIES = 10;

  // March C- elements in order
  localparam logic [2:0] ELEMENT_W0      = 3'd0;
  localparam logic [2:0] ELEMENT_R0_W1_U = 3'd1;
  localparam logic [2:0] ELEMENT_R1_W0_U = 3'd2;
  localparam logic [2:0] ELEMENT_R0_W1_D = 3'd3;
  localparam logic [2:0] ELEMENT_R1_W0_D = 3'd4;
  localparam logic [2:0] ELEMENT_R0      = 3'd5;

  logic       running;
  logic [2:0] element;
  logic       second_op;
  logic       op_write;
  logic       op_data;

  // Walk the elements, one operation per cycle
  logic       two_ops;
  logic       descending;
  logic       element_last_addr;
  logic       last_op;
  logic       step_element;
  logic [2:0] next_element;
  logic       next_second_op;
  logic       next_descending;
  logic [7:0] next_addr;

  assign two_ops = (element >= ELEMENT_R0_W1_U) & (element <= ELEMENT_R1_W0_D);
  assign descending = (element == ELEMENT_R0_W1_D) | (element == ELEMENT_R1_W0_D);
  assign element_last_addr = descending ? (mbist_addr == 8'h00) : (mbist_addr == 8'hFF);
  assign step_element = (~two_ops | second_op) & element_last_addr;
  assign last_op = (element == ELEMENT_R0) & element_last_addr;
  assign next_element = step_element ? element + 3'd1 : element;
  assign next_second_op = two_ops & ~second_op;
  assign next_descending = (next_element == ELEMENT_R0_W1_D) | (next_element == ELEMENT_R1_W0_D);

  always_comb begin
    if (two_ops & ~second_op) begin
      next_addr = mbist_addr;
    end else if (step_element) begin
      next_addr = next_descending ? 8'hFF : 8'h00;
    end else if (descending) begin
      next_addr = mbist_addr - 8'd1;
    end else begin
      next_addr = mbist_addr + 8'd1;
    end
  end

  // Derive the next operation. The first operation of r1 elements expects
  // ones and the second writes zeros, the other way round for r0 elements.
  logic next_write;
  logic next_data;
  logic next_reads_one;

  assign next_reads_one = (next_element == ELEMENT_R1_W0_U) | (next_element == ELEMENT_R1_W0_D);
  assign next_write = (next_element == ELEMENT_W0) | next_second_op;
  assign next_data = (next_element != ELEMENT_W0) & (next_element != ELEMENT_R0) & (next_reads_one ^ next_second_op);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= ELEMENT_W0;
      second_op <= 1'b0;
      op_write <= 1'b0;
      op_data <= 1'b0;
      mbist_addr <= '0;
    end else if (mbist_start) begin
      running <= 1'b1;
      element <= ELEMENT_W0;
      second_op <= 1'b0;
      op_write <= 1'b1;
      op_data <= 1'b0;
      mbist_addr <= '0;
    end else if (running) begin
      running <= ~last_op;
      element <= next_element;
      second_op <= next_second_op;
      op_write <= next_write;
      op_data <= next_data;
      mbist_addr <= next_addr;
    end
  end

  assign mbist_ce = running;
  assign mbist_we = op_write;
  assign mbist_wdata = {64{op_data}};
  assign mbist_active = mbist_busy;

  // Compare read data the cycle after each read
  logic                compare_valid;
  logic                expect_one;
  logic                end_read;
  logic                end_compare;
  logic [MEMORIES-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      end_read <= 1'b0;
      end_compare <= 1'b0;
    end else begin
      compare_valid <= running & ~op_write;
      end_read <= running & last_op;
      end_compare <= end_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= op_data;
  end

  // Reduce each word instead of comparing bit by bit, since a background
  // word is either all zeros or all ones
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_compare
    logic any_one;
    logic all_ones;

    assign any_one = |sram_rdata[64*memory +: 64];
    assign all_ones = &sram_rdata[64*memory +: 64];

    always_ff @(posedge clk) begin
      if (rst) begin
        mismatch[memory] <= 1'b0;
      end else begin
        mismatch[memory] <= compare_valid & (expect_one ? ~all_ones : any_one);
      end
    end
  end

  // Collect failures and end the test
  always_ff @(posedge clk) begin
    if (rst | mbist_start) begin
      mbist_fail_map <= '0;
    end else begin
      mbist_fail_map <= mbist_fail_map | mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (mbist_start) begin
      mbist_busy <= 1'b1;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (end_compare) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b1;
      mbist_fail <= |(mbist_fail_map | mismatch);
    end
  end

endmodule
