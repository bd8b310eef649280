// Quanzhou-CMP merge engine
module qcmp #(
  parameter int SNAP_DEPTH = 12
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Run port 0
  input  logic [127:0] run0_data,
  input  logic         run0_valid,
  input  logic         run0_last,
  output logic         run0_ready,

  // Run port 1
  input  logic [127:0] run1_data,
  input  logic         run1_valid,
  input  logic         run1_last,
  output logic         run1_ready,

  // Run port 2
  input  logic [127:0] run2_data,
  input  logic         run2_valid,
  input  logic         run2_last,
  output logic         run2_ready,

  // Run port 3
  input  logic [127:0] run3_data,
  input  logic         run3_valid,
  input  logic         run3_last,
  output logic         run3_ready,

  // Run port 4
  input  logic [127:0] run4_data,
  input  logic         run4_valid,
  input  logic         run4_last,
  output logic         run4_ready,

  // Run port 5
  input  logic [127:0] run5_data,
  input  logic         run5_valid,
  input  logic         run5_last,
  output logic         run5_ready,

  // Run port 6
  input  logic [127:0] run6_data,
  input  logic         run6_valid,
  input  logic         run6_last,
  output logic         run6_ready,

  // Run port 7
  input  logic [127:0] run7_data,
  input  logic         run7_valid,
  input  logic         run7_last,
  output logic         run7_ready,

  // Tombstone load
  input  logic [127:0] tomb_data,
  input  logic         tomb_valid,
  input  logic         tomb_last,
  output logic         tomb_ready,

  // Merged output
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Build the group clock roots
  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic reg_clk_g0;

  qcmp_clock_root #(.GROUP(0)) u_root_g0 (
    .func_clk  (clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .root_clk  (clk_g0)
  );

  qcmp_clock_root #(.GROUP(1)) u_root_g1 (
    .func_clk  (clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .root_clk  (clk_g1)
  );

  qcmp_clock_root #(.GROUP(2)) u_root_g2 (
    .func_clk  (clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .root_clk  (clk_g2)
  );

  qcmp_clock_root #(.GROUP(3)) u_root_g3 (
    .func_clk  (clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .root_clk  (clk_g3)
  );

  qcmp_clock_root #(.GROUP(0)) u_root_reg (
    .func_clk  (reg_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .root_clk  (reg_clk_g0)
  );

  // Synchronize the resets
  logic rst_n_synced;
  logic reg_rst_n_synced;
  logic rst;
  logic reg_rst;

  qcmp_sync #(.WIDTH(1)) u_rst_sync (
    .clk (clk_g0),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  qcmp_sync #(.WIDTH(1)) u_reg_rst_sync (
    .clk (reg_clk_g0),
    .d   (reg_rst_n),
    .q   (reg_rst_n_synced)
  );

  assign rst = ~rst_n_synced;
  assign reg_rst = ~reg_rst_n_synced;

  // Tie off scan outputs, since the chains are stitched in the layout
  assign scan_out = '0;

  // Connect the register port and job control
  logic                  job_start;
  logic                  job_busy;
  logic                  job_end;
  logic [7:0]            run_mask;
  logic                  tomb_enable;
  logic [SNAP_DEPTH-1:0] snap_live;
  logic                  snap_write;
  logic [4:0]            snap_index;
  logic                  snap_high;
  logic [31:0]           snap_wdata;
  logic [4:0]            snap_read_index;
  logic [55:0]           snap_read_value;
  logic                  tomb_loaded;
  logic                  tomb_order_error;
  logic                  tomb_overflow;
  logic [9:0]            tomb_count;
  logic                  mbist_start;
  logic                  mbist_busy;
  logic                  mbist_done;
  logic                  mbist_fail;
  logic [9:0]            mbist_fail_map;
  logic                  inc_in;
  logic                  inc_out;
  logic                  inc_shadowed;
  logic                  inc_folded;
  logic                  inc_joined;
  logic                  inc_covered;
  logic                  inc_reserved;

  qcmp_regs #(.SNAP_DEPTH(SNAP_DEPTH)) u_regs (
    .reg_clk          (reg_clk_g0),
    .reg_rst          (reg_rst),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk_g0),
    .rst              (rst),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .job_busy         (job_busy),
    .job_end          (job_end),
    .run_mask         (run_mask),
    .tomb_enable      (tomb_enable),
    .snap_live        (snap_live),
    .snap_write       (snap_write),
    .snap_index       (snap_index),
    .snap_high        (snap_high),
    .snap_wdata       (snap_wdata),
    .snap_read_index  (snap_read_index),
    .snap_read_value  (snap_read_value),
    .tomb_order_error (tomb_order_error),
    .tomb_overflow    (tomb_overflow),
    .tomb_count       (tomb_count),
    .mbist_start      (mbist_start),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_map   (mbist_fail_map),
    .inc_in           (inc_in),
    .inc_out          (inc_out),
    .inc_shadowed     (inc_shadowed),
    .inc_folded       (inc_folded),
    .inc_joined       (inc_joined),
    .inc_covered      (inc_covered),
    .inc_reserved     (inc_reserved)
  );

  // Test the memories
  logic         mbist_active;
  logic         mbist_ce;
  logic         mbist_we;
  logic [7:0]   mbist_addr;
  logic [63:0]  mbist_wdata;
  logic [639:0] sram_rdata;

  qcmp_mbist u_mbist (
    .clk            (clk_g0),
    .rst            (rst),
    .mbist_start    (mbist_start),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_fail_map (mbist_fail_map),
    .mbist_active   (mbist_active),
    .mbist_ce       (mbist_ce),
    .mbist_we       (mbist_we),
    .mbist_addr     (mbist_addr),
    .mbist_wdata    (mbist_wdata),
    .sram_rdata     (sram_rdata)
  );

  // Assemble records at the run ports
  logic [7:0][127:0] run_data;
  logic [7:0]        run_valid;
  logic [7:0]        run_last;
  logic [7:0]        run_ready;
  logic [7:0]        leaf_valid;
  logic [7:0]        leaf_ended;
  logic [7:0][255:0] leaf_record;
  logic [7:0]        leaf_take;
  logic [2:0]        store_clk;

  assign run_data[0] = run0_data;
  assign run_data[1] = run1_data;
  assign run_data[2] = run2_data;
  assign run_data[3] = run3_data;
  assign run_data[4] = run4_data;
  assign run_data[5] = run5_data;
  assign run_data[6] = run6_data;
  assign run_data[7] = run7_data;
  assign run_valid[0] = run0_valid;
  assign run_valid[1] = run1_valid;
  assign run_valid[2] = run2_valid;
  assign run_valid[3] = run3_valid;
  assign run_valid[4] = run4_valid;
  assign run_valid[5] = run5_valid;
  assign run_valid[6] = run6_valid;
  assign run_valid[7] = run7_valid;
  assign run_last[0] = run0_last;
  assign run_last[1] = run1_last;
  assign run_last[2] = run2_last;
  assign run_last[3] = run3_last;
  assign run_last[4] = run4_last;
  assign run_last[5] = run5_last;
  assign run_last[6] = run6_last;
  assign run_last[7] = run7_last;
  assign run0_ready = run_ready[0];
  assign run1_ready = run_ready[1];
  assign run2_ready = run_ready[2];
  assign run3_ready = run_ready[3];
  assign run4_ready = run_ready[4];
  assign run5_ready = run_ready[5];
  assign run6_ready = run_ready[6];
  assign run7_ready = run_ready[7];

  // Spread run storage over the inner groups by run index
  assign store_clk[0] = clk_g1;
  assign store_clk[1] = clk_g2;
  assign store_clk[2] = clk_g3;

  for (genvar run = 0; run < 8; run++) begin : g_run
    qcmp_run_port #(.RUN(run)) u_run_port (
      .clk_port    (clk_g0),
      .clk_store   (store_clk[run % 3]),
      .rst         (rst),
      .scan_en     (scan_en),
      .job_start   (job_start),
      .run_enable  (job_busy & run_mask[run]),
      .run_data    (run_data[run]),
      .run_valid   (run_valid[run]),
      .run_last    (run_last[run]),
      .run_ready   (run_ready[run]),
      .leaf_valid  (leaf_valid[run]),
      .leaf_ended  (leaf_ended[run]),
      .leaf_record (leaf_record[run]),
      .leaf_take   (leaf_take[run])
    );
  end

  // Merge in the loser tree
  logic         t_valid;
  logic         t_ready;
  logic         t_end;
  logic [255:0] t_record;

  qcmp_loser_tree u_tree (
    .clk          (clk_g1),
    .rst          (rst),
    .scan_en      (scan_en),
    .job_start    (job_start),
    .merge_enable (job_busy & tomb_loaded),
    .run_mask     (run_mask),
    .leaf_valid   (leaf_valid),
    .leaf_ended   (leaf_ended),
    .leaf_record  (leaf_record),
    .leaf_take    (leaf_take),
    .t_valid      (t_valid),
    .t_ready      (t_ready),
    .t_end        (t_end),
    .t_record     (t_record),
    .inc_in       (inc_in)
  );

  // Tag stripes
  logic         s_valid;
  logic         s_ready;
  logic         s_end;
  logic [255:0] s_record;
  logic [5:0]   s_stripe;
  logic         tag_valid;
  logic [55:0]  tag_seq;
  logic         tag_stripe_valid;
  logic [5:0]   tag_stripe;

  qcmp_snapshot #(.SNAP_DEPTH(SNAP_DEPTH)) u_snapshot (
    .clk              (clk_g2),
    .rst              (rst),
    .scan_en          (scan_en),
    .snap_write       (snap_write),
    .snap_index       (snap_index),
    .snap_high        (snap_high),
    .snap_wdata       (snap_wdata),
    .snap_read_index  (snap_read_index),
    .snap_read_value  (snap_read_value),
    .snap_live        (snap_live),
    .t_valid          (t_valid),
    .t_ready          (t_ready),
    .t_end            (t_end),
    .t_record         (t_record),
    .s_valid          (s_valid),
    .s_ready          (s_ready),
    .s_end            (s_end),
    .s_record         (s_record),
    .s_stripe         (s_stripe),
    .tag_valid        (tag_valid),
    .tag_seq          (tag_seq),
    .tag_stripe_valid (tag_stripe_valid),
    .tag_stripe       (tag_stripe)
  );

  // Check range tombstones
  logic         c_valid;
  logic         c_ready;
  logic         c_end;
  logic [255:0] c_record;
  logic [5:0]   c_stripe;
  logic         c_covered;

  qcmp_tomb_check #(.SNAP_DEPTH(SNAP_DEPTH)) u_tomb_check (
    .clk_port         (clk_g0),
    .clk              (clk_g2),
    .rst              (rst),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .tomb_enable      (tomb_enable),
    .tomb_data        (tomb_data),
    .tomb_valid       (tomb_valid),
    .tomb_last        (tomb_last),
    .tomb_ready       (tomb_ready),
    .tag_valid        (tag_valid),
    .tag_seq          (tag_seq),
    .tag_stripe_valid (tag_stripe_valid),
    .tag_stripe       (tag_stripe),
    .tomb_loaded      (tomb_loaded),
    .tomb_order_error (tomb_order_error),
    .tomb_overflow    (tomb_overflow),
    .tomb_count       (tomb_count),
    .s_valid          (s_valid),
    .s_ready          (s_ready),
    .s_end            (s_end),
    .s_record         (s_record),
    .s_stripe         (s_stripe),
    .c_valid          (c_valid),
    .c_ready          (c_ready),
    .c_end            (c_end),
    .c_record         (c_record),
    .c_stripe         (c_stripe),
    .c_covered        (c_covered),
    .mbist_active     (mbist_active),
    .mbist_ce         (mbist_ce),
    .mbist_we         (mbist_we),
    .mbist_addr       (mbist_addr),
    .mbist_wdata      (mbist_wdata),
    .sram_rdata       (sram_rdata)
  );

  // Resolve versions
  logic         r_valid;
  logic         r_ready;
  logic         r_end;
  logic [255:0] r_record;

  qcmp_resolver u_resolver (
    .clk          (clk_g3),
    .rst          (rst),
    .scan_en      (scan_en),
    .job_start    (job_start),
    .c_valid      (c_valid),
    .c_ready      (c_ready),
    .c_end        (c_end),
    .c_record     (c_record),
    .c_stripe     (c_stripe),
    .c_covered    (c_covered),
    .r_valid      (r_valid),
    .r_ready      (r_ready),
    .r_end        (r_end),
    .r_record     (r_record),
    .inc_shadowed (inc_shadowed),
    .inc_folded   (inc_folded),
    .inc_joined   (inc_joined),
    .inc_covered  (inc_covered),
    .inc_reserved (inc_reserved)
  );

  // Send merged records
  qcmp_out_port u_out_port (
    .clk_port  (clk_g0),
    .clk       (clk_g3),
    .rst       (rst),
    .scan_en   (scan_en),
    .job_start (job_start),
    .r_valid   (r_valid),
    .r_ready   (r_ready),
    .r_end     (r_end),
    .r_record  (r_record),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_ready (out_ready),
    .inc_out   (inc_out),
    .job_end   (job_end)
  );

endmodule
