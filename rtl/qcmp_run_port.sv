// Run port

module qcmp_run_port #(
  parameter int RUN = 0
) (
  input  logic         clk_port,
  input  logic         clk_store,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_start,
  input  logic         run_enable,

  input  logic [127:0] run_data,
  input  logic         run_valid,
  input  logic         run_last,
  output logic         run_ready,

  // Leaf of the loser tree. leaf_record is the head while leaf_valid is 1.
  // leaf_ended rises after the last record of the run has left the head.
  // leaf_take pulses on the edge at which the tree takes the head.
  output logic         leaf_valid,
  output logic         leaf_ended,
  output logic [255:0] leaf_record,
  input  logic         leaf_take
);

  // Pin registers
  logic         ready_q;
  logic         beat_one;
  logic         last_taken;
  logic [127:0] pin_data;
  logic         pin_valid;
  logic         pin_beat_one;
  logic         pin_last;

  // Storage: a slot that assembles the record behind the head, and the head
  logic [127:0] slot_upper;
  logic [127:0] slot_lower;
  logic         slot_upper_valid;
  logic         slot_lower_valid;
  logic         slot_last;
  logic [255:0] head_record;
  logic         head_valid;
  logic         head_last;
  logic         ended;

  logic transfer;
  logic last_now;

  assign run_ready = ready_q & ~rst;
  assign transfer = run_valid & run_ready;
  assign last_now = transfer & run_last & beat_one;

  // Capture the beat at the pins
  logic pin_clk;

  qcmp_clock_gate u_gate_pin (
    .clk         (clk_port),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= run_data;
    pin_beat_one <= beat_one;
    pin_last <= run_last & beat_one;
  end

  // Move the beat into storage
  logic pop;
  logic head_free;
  logic beat_zero_in;
  logic beat_one_in;
  logic slot_full;
  logic bypass;
  logic slot_move;
  logic head_load;
  logic slot_lower_load;
  logic head_valid_next;
  logic slot_upper_valid_next;
  logic slot_lower_valid_next;

  assign pop = leaf_take & head_valid;
  assign head_free = ~head_valid | pop;
  assign beat_zero_in = pin_valid & ~pin_beat_one;
  assign beat_one_in = pin_valid & pin_beat_one;
  assign slot_full = slot_upper_valid & slot_lower_valid;

  // Complete the record straight into the head when the head is free
  assign bypass = beat_one_in & head_free;
  assign slot_move = slot_full & head_free;
  assign head_load = bypass | slot_move;
  assign slot_lower_load = beat_one_in & ~head_free;

  assign head_valid_next = head_load | (head_valid & ~pop);
  assign slot_upper_valid_next = beat_zero_in | (slot_upper_valid & ~head_load);
  assign slot_lower_valid_next = slot_lower_load | (slot_lower_valid & ~slot_move);

  logic slot_upper_clk;
  logic slot_lower_clk;
  logic head_clk;

  qcmp_clock_gate u_gate_slot_upper (
    .clk         (clk_store),
    .enable      (beat_zero_in),
    .test_enable (scan_en),
    .gated_clk   (slot_upper_clk)
  );

  qcmp_clock_gate u_gate_slot_lower (
    .clk         (clk_store),
    .enable      (slot_lower_load),
    .test_enable (scan_en),
    .gated_clk   (slot_lower_clk)
  );

  qcmp_clock_gate u_gate_head (
    .clk         (clk_store),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge slot_upper_clk) begin
    slot_upper <= pin_data;
  end

  always_ff @(posedge slot_lower_clk) begin
    slot_lower <= pin_data;
    slot_last <= pin_last;
  end

  always_ff @(posedge head_clk) begin
    head_record[255:128] <= slot_upper;
    head_record[127:0] <= bypass ? pin_data : slot_lower;
    head_last <= bypass ? pin_last : slot_last;
  end

  always_ff @(posedge clk_store) begin
    if (rst | job_start) begin
      slot_upper_valid <= 1'b0;
      slot_lower_valid <= 1'b0;
      head_valid <= 1'b0;
      ended <= 1'b0;
    end else begin
      slot_upper_valid <= slot_upper_valid_next;
      slot_lower_valid <= slot_lower_valid_next;
      head_valid <= head_valid_next;
      if (pop & head_last) begin
        ended <= 1'b1;
      end
    end
  end

  // Count the beats held after this edge, with the beat taken at the pins
  // now. The storage holds four beats and a ready raised now lets one more
  // beat in, so ready stays up while at most three are held.
  logic [2:0] held_next;
  logic       room;

  assign held_next = {head_valid_next, 1'b0} + {2'b0, slot_upper_valid_next} + {2'b0, slot_lower_valid_next} + {2'b0, transfer};
  assign room = (held_next <= 3'd3);

  // Track the beats at the pins. Ready falls on the edge that takes the last
  // beat, decoded from the pins, because a run must not see ready after it.
  always_ff @(posedge clk_port) begin
    if (rst) begin
      ready_q <= 1'b0;
      beat_one <= 1'b0;
      last_taken <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      ready_q <= run_enable & ~job_start & ~last_taken & ~last_now & room;
      pin_valid <= transfer;
      if (job_start) begin
        beat_one <= 1'b0;
        last_taken <= 1'b0;
      end else begin
        if (transfer) begin
          beat_one <= ~beat_one;
        end
        if (last_now) begin
          last_taken <= 1'b1;
        end
      end
    end
  end

  assign leaf_valid = head_valid;
  assign leaf_ended = ended;
  assign leaf_record = head_record;

endmodule
