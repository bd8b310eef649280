// Version resolver
module qcmp_resolver (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_start,

  // Records from the tombstone checker
  input  logic         c_valid,
  output logic         c_ready,
  input  logic         c_end,
  input  logic [255:0] c_record,
  input  logic [5:0]   c_stripe,
  input  logic         c_covered,

  // Records to the output port
  output logic         r_valid,
  input  logic         r_ready,
  output logic         r_end,
  output logic [255:0] r_record,

  // Counter events
  output logic         inc_shadowed,
  output logic         inc_folded,
  output logic         inc_joined,
  output logic         inc_covered,
  output logic         inc_reserved
);

  localparam logic [7:0] TYPE_DELETE = 8'd0;
  localparam logic [7:0] TYPE_PUT = 8'd1;
  localparam logic [7:0] TYPE_ADD = 8'd2;
  localparam logic [7:0] TYPE_APPEND = 8'd3;

  // Group states
  localparam logic [2:0] GROUP_NONE = 3'd0;
  localparam logic [2:0] GROUP_FOLD = 3'd1;
  localparam logic [2:0] GROUP_EXTENT = 3'd2;
  localparam logic [2:0] GROUP_SHADOW = 3'd3;
  localparam logic [2:0] GROUP_COVER = 3'd4;

  // Emitted record sources
  localparam logic [1:0] EMIT_HELD = 2'd0;
  localparam logic [1:0] EMIT_FOLD_PUT = 2'd1;
  localparam logic [1:0] EMIT_INPUT = 2'd2;

  // Input slot: a compare stage, then a decide stage
  logic         in_full;
  logic         in_decide;
  logic [255:0] in_record;
  logic [5:0]   in_stripe;
  logic         in_covered;
  logic         in_end;
  logic         c_take;

  assign c_take = c_valid & c_ready;

  logic in_clk;

  qcmp_clock_gate u_gate_in (
    .clk         (clk),
    .enable      (c_take),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_record <= c_record;
    in_stripe <= c_stripe;
    in_covered <= c_covered;
    in_end <= c_end;
  end

  // Held record: the open fold or extent, or a record waiting to be emitted.
  // held_key and held_stripe always name the last record taken.
  logic [127:0] held_key;
  logic [5:0]   held_stripe;
  logic [55:0]  held_seq;
  logic [7:0]   held_type;
  logic [63:0]  held_value;
  logic [2:0]   group;
  logic         held_waiting;

  // Input fields
  logic [127:0] in_key;
  logic [7:0]   in_type;
  logic [63:0]  in_value;

  assign in_key = in_record[255:128];
  assign in_type = in_record[71:64];
  assign in_value = in_record[63:0];

  // Stage 1: same-group compare, fold sum and extent contiguity. The sum is
  // built in two 32-bit halves, the upper one with and without a carry in,
  // and stage 2 selects them.
  logic        same_group;
  logic [32:0] sum_low;
  logic [32:0] sum_high;
  logic [32:0] sum_high_carry;
  logic        contiguous;
  logic        same_group_next;
  logic        contiguous_next;

  assign same_group_next = (in_key == held_key) & (in_stripe == held_stripe);

  // Parallel-prefix adder with carry in, written out so that mapping keeps
  // its depth
  function automatic logic [32:0] prefix_add(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int i = 31; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
    prefix_add = {group_generate[31], propagate_bits ^ {group_generate[30:0], carry_in}};
  endfunction

  // The extent joins when its offset plus its length meets the held offset.
  // Compare the carries that this sum needs against the carries it makes,
  // so no carry has to ripple.
  logic [40:0] join_a;
  logic [40:0] join_b;
  logic [40:0] join_c;
  logic [40:0] carry_needed;
  logic [40:0] carry_made;

  assign join_a = {1'b0, in_value[63:24]};
  assign join_b = {17'd0, in_value[23:0]};
  assign join_c = {1'b0, held_value[63:24]};
  assign carry_needed = join_a ^ join_b ^ join_c;
  assign carry_made = {(join_a[39:0] & join_b[39:0]) | ((join_a[39:0] | join_b[39:0]) & carry_needed[39:0]), 1'b0};
  assign contiguous_next = carry_needed == carry_made;

  logic stage1;

  assign stage1 = in_full & ~in_decide;

  // The inputs of stage 1 stay fixed while a record waits in stage 2, so its
  // registers load every cycle.
  always_ff @(posedge clk) begin
    same_group <= same_group_next;
    sum_low <= prefix_add(in_value[31:0], held_value[31:0], 1'b0);
    sum_high <= prefix_add(in_value[63:32], held_value[63:32], 1'b0);
    sum_high_carry <= prefix_add(in_value[63:32], held_value[63:32], 1'b1);
    contiguous <= contiguous_next;
  end

  // Stage 2: apply the group rules
  logic [64:0] fold_sum;
  logic [63:0] saturated_sum;
  logic        length_fits;
  logic        is_reserved;
  logic        is_covered;
  logic        is_put_or_delete;
  logic        is_put;
  logic        is_add;
  logic        is_append;
  logic        new_group;
  logic        open_group;

  assign fold_sum = {(sum_low[32] ? sum_high_carry : sum_high), sum_low[31:0]};
  assign saturated_sum = fold_sum[64] ? '1 : fold_sum[63:0];
  assign length_fits = ~(fold_sum[24] ^ in_value[24] ^ held_value[24]);
  assign is_reserved = in_type[7:2] != 6'd0;
  assign is_covered = in_covered & ~is_reserved;
  assign is_put = in_type == TYPE_PUT;
  assign is_put_or_delete = (in_type == TYPE_PUT) | (in_type == TYPE_DELETE);
  assign is_add = in_type == TYPE_ADD;
  assign is_append = in_type == TYPE_APPEND;
  assign new_group = ~same_group | (group == GROUP_NONE);
  assign open_group = (group == GROUP_FOLD) | (group == GROUP_EXTENT);

  // Plan of the decide stage: up to two records leave, the first through the
  // output slot and the second (always the input) into the held register.
  logic       emit_first;
  logic [1:0] emit_source;
  logic       emit_input_later;
  logic       end_flush;
  logic       hold_input;
  logic       fold_value;
  logic       join_value;
  logic [2:0] group_next;
  logic       count_shadowed;
  logic       count_folded;
  logic       count_joined;
  logic       count_covered;

  always_comb begin
    emit_first = 1'b0;
    emit_source = EMIT_HELD;
    emit_input_later = 1'b0;
    end_flush = 1'b0;
    hold_input = 1'b0;
    fold_value = 1'b0;
    join_value = 1'b0;
    group_next = group;
    count_shadowed = 1'b0;
    count_folded = 1'b0;
    count_joined = 1'b0;
    count_covered = 1'b0;

    if (in_end) begin
      // Close the open group or send the waiting record, then the marker
      emit_first = 1'b1;
      end_flush = held_waiting | open_group;
      emit_source = end_flush ? EMIT_HELD : EMIT_INPUT;
      group_next = GROUP_NONE;
    end else if (new_group) begin
      // Send what the previous group left, then start a group
      emit_first = held_waiting | open_group;
      emit_source = EMIT_HELD;
      if (is_reserved) begin
        emit_input_later = 1'b1;
        group_next = GROUP_NONE;
      end else if (is_covered) begin
        count_covered = 1'b1;
        group_next = GROUP_COVER;
      end else if (is_put_or_delete) begin
        emit_input_later = 1'b1;
        group_next = GROUP_SHADOW;
      end else if (is_add) begin
        hold_input = 1'b1;
        group_next = GROUP_FOLD;
      end else begin
        hold_input = 1'b1;
        group_next = GROUP_EXTENT;
      end
    end else begin
      case (group)
        GROUP_SHADOW, GROUP_COVER: begin
          // A waiting record goes first. Reserved types pass and end the group.
          emit_first = held_waiting;
          emit_source = EMIT_HELD;
          if (is_reserved) begin
            emit_input_later = 1'b1;
            group_next = GROUP_NONE;
          end else if (group == GROUP_SHADOW) begin
            count_shadowed = 1'b1;
          end else begin
            count_covered = 1'b1;
          end
        end
        GROUP_FOLD: begin
          if (is_reserved) begin
            emit_first = 1'b1;
            emit_input_later = 1'b1;
            group_next = GROUP_NONE;
          end else if (is_covered) begin
            emit_first = 1'b1;
            emit_source = EMIT_FOLD_PUT;
            count_covered = 1'b1;
            group_next = GROUP_COVER;
          end else if (is_add) begin
            fold_value = 1'b1;
            count_folded = 1'b1;
          end else if (is_put_or_delete) begin
            emit_first = 1'b1;
            emit_source = EMIT_FOLD_PUT;
            count_folded = 1'b1;
            group_next = GROUP_SHADOW;
          end else begin
            emit_first = 1'b1;
            hold_input = 1'b1;
            group_next = GROUP_EXTENT;
          end
        end
        default: begin
          if (is_reserved) begin
            emit_first = 1'b1;
            emit_input_later = 1'b1;
            group_next = GROUP_NONE;
          end else if (is_covered) begin
            emit_first = 1'b1;
            count_covered = 1'b1;
            group_next = GROUP_COVER;
          end else if (is_append & contiguous & length_fits) begin
            join_value = 1'b1;
            count_joined = 1'b1;
          end else if (is_append) begin
            emit_first = 1'b1;
            hold_input = 1'b1;
          end else if (is_put_or_delete) begin
            emit_first = 1'b1;
            emit_input_later = 1'b1;
            group_next = GROUP_SHADOW;
          end else begin
            emit_first = 1'b1;
            hold_input = 1'b1;
            group_next = GROUP_FOLD;
          end
        end
      endcase
    end
  end

  // The input goes straight to the output slot when nothing goes before it
  logic emit_input_now;
  logic input_waits;
  logic out_load;
  logic [1:0] out_source;

  assign emit_input_now = emit_input_later & ~emit_first;
  assign input_waits = emit_input_later & emit_first;
  assign out_load = emit_first | emit_input_now;
  assign out_source = emit_input_now ? EMIT_INPUT : emit_source;

  // Decide once the output slot can take what leaves
  logic r_take;
  logic out_free;
  logic decide;
  logic consume;

  assign r_take = r_valid & r_ready;
  assign out_free = ~r_valid | r_take;
  assign decide = in_full & in_decide & (out_free | ~out_load);
  assign consume = decide & ~end_flush;

  // Take the next record once this one is sure to leave at the end of stage 2
  logic stage1_sure;
  logic out_free_next;
  logic end_needs_flush;

  assign out_free_next = ~(r_valid & ~r_take);
  assign end_needs_flush = in_end & (held_waiting | open_group);
  assign stage1_sure = stage1 & out_free_next & ~end_needs_flush;

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      in_full <= 1'b0;
      in_decide <= 1'b0;
      c_ready <= 1'b0;
      group <= GROUP_NONE;
      held_waiting <= 1'b0;
      r_valid <= 1'b0;
      inc_shadowed <= 1'b0;
      inc_folded <= 1'b0;
      inc_joined <= 1'b0;
      inc_covered <= 1'b0;
      inc_reserved <= 1'b0;
    end else begin
      in_full <= (in_full & ~consume) | c_take;
      if (stage1) begin
        in_decide <= 1'b1;
      end else if (consume) begin
        in_decide <= 1'b0;
      end
      c_ready <= ~((in_full & ~consume) | c_take) | stage1_sure;

      if (decide) begin
        group <= group_next;
        held_waiting <= input_waits;
      end

      if (decide & out_load) begin
        r_valid <= 1'b1;
      end else if (r_take) begin
        r_valid <= 1'b0;
      end

      inc_shadowed <= consume & count_shadowed;
      inc_folded <= consume & count_folded;
      inc_joined <= consume & count_joined;
      inc_covered <= consume & count_covered;
      inc_reserved <= consume & is_reserved & ~in_end;
    end
  end

  // Held register
  logic held_key_clk;
  logic held_head_clk;
  logic held_value_clk;
  logic held_head_load;
  logic held_value_load;

  assign held_head_load = consume & (hold_input | input_waits);
  assign held_value_load = consume & (hold_input | input_waits | fold_value | join_value);

  qcmp_clock_gate u_gate_held_key (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (held_key_clk)
  );

  qcmp_clock_gate u_gate_held_head (
    .clk         (clk),
    .enable      (held_head_load),
    .test_enable (scan_en),
    .gated_clk   (held_head_clk)
  );

  qcmp_clock_gate u_gate_held_value (
    .clk         (clk),
    .enable      (held_value_load),
    .test_enable (scan_en),
    .gated_clk   (held_value_clk)
  );

  always_ff @(posedge held_key_clk) begin
    held_key <= in_key;
    held_stripe <= in_stripe;
  end

  always_ff @(posedge held_head_clk) begin
    held_seq <= in_record[127:72];
    held_type <= in_type;
  end

  always_ff @(posedge held_value_clk) begin
    if (fold_value) begin
      held_value <= saturated_sum;
    end else if (join_value) begin
      held_value <= {in_value[63:24], fold_sum[23:0]};
    end else begin
      held_value <= in_value;
    end
  end

  // Output slot
  logic out_clk;

  qcmp_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (decide & out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    r_end <= in_end & ~end_flush;
    case (out_source)
      EMIT_INPUT: begin
        r_record <= in_record;
      end
      EMIT_FOLD_PUT: begin
        r_record <= {held_key, held_seq, TYPE_PUT, (is_put & ~is_covered) ? saturated_sum : held_value};
      end
      default: begin
        r_record <= {held_key, held_seq, held_type, held_value};
      end
    endcase
  end

endmodule
