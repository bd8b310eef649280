// Miter of qcmp_tomb_check and a mutant
module tomb_check_miter #(
  parameter bit SNAPSHOT_TAGS = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_start,
  input  logic         tomb_enable,
  input  logic [127:0] tomb_data,
  input  logic         tomb_valid,
  input  logic         tomb_last,
  input  logic         free_tag_stripe_valid,
  input  logic [5:0]   tag_stripe,
  input  logic         s_valid,
  input  logic         s_end,
  input  logic [255:0] s_record,
  input  logic [5:0]   s_stripe,
  input  logic         c_ready,
  input  logic         mbist_active,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic [63:0]  mbist_wdata
);

  typedef struct packed {
    logic         tomb_ready;
    logic         tag_valid;
    logic [55:0]  tag_seq;
    logic         tomb_loaded;
    logic         tomb_order_error;
    logic         tomb_overflow;
    logic [9:0]   tomb_count;
    logic         s_ready;
    logic         c_valid;
    logic         c_end;
    logic [255:0] c_record;
    logic [5:0]   c_stripe;
    logic         c_covered;
    logic [639:0] sram_rdata;
  } tomb_outputs_t;

  tomb_outputs_t original_out;
  tomb_outputs_t mutant_out;
  logic          tag_stripe_valid;

  // Hold reset in the first cycle
  // run.py starts both copies from one arbitrary state. Reset must act
  // before any output counts, as in the bench.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Return tags as qcmp_snapshot does, two flops after tag_valid
  // The stripe value itself stays a free input.
  if (SNAPSHOT_TAGS) begin : g_snapshot_tags
    logic tag_count;
    logic tag_returned;

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_count <= 1'b0;
        tag_returned <= 1'b0;
      end else begin
        tag_count <= original_out.tag_valid;
        tag_returned <= tag_count;
      end
    end

    assign tag_stripe_valid = tag_returned;
  end else begin : g_free_tags
    assign tag_stripe_valid = free_tag_stripe_valid;
  end

  // Tie clk_port to clk. In qcmp they are clk_g0 and clk_g2, two roots of
  // the one functional clock.
  qcmp_tomb_check original (
    .clk_port         (clk),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .tomb_enable      (tomb_enable),
    .tomb_data        (tomb_data),
    .tomb_valid       (tomb_valid),
    .tomb_last        (tomb_last),
    .tomb_ready       (original_out.tomb_ready),
    .tag_valid        (original_out.tag_valid),
    .tag_seq          (original_out.tag_seq),
    .tag_stripe_valid (tag_stripe_valid),
    .tag_stripe       (tag_stripe),
    .tomb_loaded      (original_out.tomb_loaded),
    .tomb_order_error (original_out.tomb_order_error),
    .tomb_overflow    (original_out.tomb_overflow),
    .tomb_count       (original_out.tomb_count),
    .s_valid          (s_valid),
    .s_ready          (original_out.s_ready),
    .s_end            (s_end),
    .s_record         (s_record),
    .s_stripe         (s_stripe),
    .c_valid          (original_out.c_valid),
    .c_ready          (c_ready),
    .c_end            (original_out.c_end),
    .c_record         (original_out.c_record),
    .c_stripe         (original_out.c_stripe),
    .c_covered        (original_out.c_covered),
    .mbist_active     (mbist_active),
    .mbist_ce         (mbist_ce),
    .mbist_we         (mbist_we),
    .mbist_addr       (mbist_addr),
    .mbist_wdata      (mbist_wdata),
    .sram_rdata       (original_out.sram_rdata)
  );

  qcmp_tomb_check_mutant mutant (
    .clk_port         (clk),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .tomb_enable      (tomb_enable),
    .tomb_data        (tomb_data),
    .tomb_valid       (tomb_valid),
    .tomb_last        (tomb_last),
    .tomb_ready       (mutant_out.tomb_ready),
    .tag_valid        (mutant_out.tag_valid),
    .tag_seq          (mutant_out.tag_seq),
    .tag_stripe_valid (tag_stripe_valid),
    .tag_stripe       (tag_stripe),
    .tomb_loaded      (mutant_out.tomb_loaded),
    .tomb_order_error (mutant_out.tomb_order_error),
    .tomb_overflow    (mutant_out.tomb_overflow),
    .tomb_count       (mutant_out.tomb_count),
    .s_valid          (s_valid),
    .s_ready          (mutant_out.s_ready),
    .s_end            (s_end),
    .s_record         (s_record),
    .s_stripe         (s_stripe),
    .c_valid          (mutant_out.c_valid),
    .c_ready          (c_ready),
    .c_end            (mutant_out.c_end),
    .c_record         (mutant_out.c_record),
    .c_stripe         (mutant_out.c_stripe),
    .c_covered        (mutant_out.c_covered),
    .mbist_active     (mbist_active),
    .mbist_ce         (mbist_ce),
    .mbist_we         (mbist_we),
    .mbist_addr       (mbist_addr),
    .mbist_wdata      (mbist_wdata),
    .sram_rdata       (mutant_out.sram_rdata)
  );

  // Lemmas on the load port of the original copy
  // They hold for any mutant, and k-induction needs them because a full
  // list can sit idle for any number of cycles before its next beat.
  always_comb begin
    if (started) begin
      lemma_seq_beat:   assert (!(original.pin_valid && original.pin_beat == 2'd2) || original.port_beat == 2'd0);
      lemma_after_seq:  assert (!original.tag_valid || original.pin_beat == 2'd0);
      lemma_full_list:  assert (!original.received[9] || original.overflow ||
                                ((!original.pin_valid || original.pin_beat == 2'd0) &&
                                 (original.port_beat == 2'd0 || (original.port_beat == 2'd1 && original.pin_valid))));
    end
  end

  // Compare every output
  always_comb begin
    output_tomb_ready:       assert (mutant_out.tomb_ready == original_out.tomb_ready);
    output_tag_valid:        assert (mutant_out.tag_valid == original_out.tag_valid);
    output_tag_seq:          assert (mutant_out.tag_seq == original_out.tag_seq);
    output_tomb_loaded:      assert (mutant_out.tomb_loaded == original_out.tomb_loaded);
    output_tomb_order_error: assert (mutant_out.tomb_order_error == original_out.tomb_order_error);
    output_tomb_overflow:    assert (mutant_out.tomb_overflow == original_out.tomb_overflow);
    output_tomb_count:       assert (mutant_out.tomb_count == original_out.tomb_count);
    output_s_ready:          assert (mutant_out.s_ready == original_out.s_ready);
    output_c_valid:          assert (mutant_out.c_valid == original_out.c_valid);
    output_c_end:            assert (mutant_out.c_end == original_out.c_end);
    output_c_record:         assert (mutant_out.c_record == original_out.c_record);
    output_c_stripe:         assert (mutant_out.c_stripe == original_out.c_stripe);
    output_c_covered:        assert (mutant_out.c_covered == original_out.c_covered);
    output_sram_rdata:       assert (mutant_out.sram_rdata == original_out.sram_rdata);
  end

endmodule
