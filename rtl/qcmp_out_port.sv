// Output port

module qcmp_out_port (
  input  logic         clk_port,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_start,

  input  logic         r_valid,
  output logic         r_ready,
  input  logic         r_end,
  input  logic [255:0] r_record,

  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,

  output logic         inc_out,
  output logic         job_end
);

  // Record being sent. Its beat 1 stays pending until the next record or the
  // end marker arrives, and then leaves on the same edge, with out_last set
  // when the end marker is what arrived.
  logic [255:0] record;
  logic         upper_pending;
  logic         lower_pending;
  logic         end_seen;

  // Skid and pin registers
  logic [127:0] skid_data;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] out_data_q;
  logic         out_valid_q;
  logic         out_last_q;

  // Offer the next beat to the pin side
  logic         offer_valid;
  logic [127:0] offer_data;
  logic         offer_last;
  logic         offer_take;
  logic         r_take;

  assign r_ready = ~skid_valid & ~upper_pending;
  assign r_take = r_valid & r_ready;

  assign offer_valid = upper_pending | (lower_pending & r_valid);
  assign offer_data = upper_pending ? record[255:128] : record[127:0];
  assign offer_last = ~upper_pending & r_end;
  assign offer_take = offer_valid & ~skid_valid;

  logic record_clk;

  qcmp_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (r_take & ~r_end),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= r_record;
  end

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      upper_pending <= 1'b0;
      lower_pending <= 1'b0;
      end_seen <= 1'b0;
      inc_out <= 1'b0;
      job_end <= 1'b0;
    end else begin
      inc_out <= r_take & ~r_end;
      job_end <= 1'b0;
      if (r_take) begin
        upper_pending <= ~r_end;
        lower_pending <= ~r_end;
        end_seen <= r_end;
      end else if (offer_take) begin
        upper_pending <= 1'b0;
      end

      // Close the job once the final beat has left the pins
      if (end_seen & ~skid_valid & ~out_valid_q) begin
        end_seen <= 1'b0;
        job_end <= 1'b1;
      end
    end
  end

  // Skid buffer: out_ready reaches only the pin and skid registers
  logic out_free;
  logic out_load;
  logic skid_load;

  assign out_free = ~out_valid_q | out_ready;
  assign out_load = out_free & (skid_valid | offer_take);
  assign skid_load = offer_take & ~out_free;

  logic out_clk;
  logic skid_clk;

  qcmp_clock_gate u_gate_out (
    .clk         (clk_port),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  qcmp_clock_gate u_gate_skid (
    .clk         (clk_port),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid ? skid_data : offer_data;
    out_last_q <= skid_valid ? skid_last : offer_last;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= offer_data;
    skid_last <= offer_last;
  end

  always_ff @(posedge clk_port) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid | offer_take;
        skid_valid <= 1'b0;
      end else if (offer_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  assign out_data = out_data_q;
  assign out_valid = out_valid_q & ~rst;
  // Gate last with valid, so that it is known once reset has acted even
  // though its register has no reset
  assign out_last = out_last_q & out_valid;

endmodule
