// Snapshot registers and stripe tagger
module qcmp_snapshot #(
  parameter int SNAP_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Snapshot register access
  input  logic                  snap_write,
  input  logic [4:0]            snap_index,
  input  logic                  snap_high,
  input  logic [31:0]           snap_wdata,
  input  logic [4:0]            snap_read_index,
  output logic [55:0]           snap_read_value,
  input  logic [SNAP_DEPTH-1:0] snap_live,

  // Records from the loser tree
  input  logic                  t_valid,
  output logic                  t_ready,
  input  logic                  t_end,
  input  logic [255:0]          t_record,

  // Records to the tombstone checker
  output logic                  s_valid,
  input  logic                  s_ready,
  output logic                  s_end,
  output logic [255:0]          s_record,
  output logic [5:0]            s_stripe,

  // Tombstone tags: tag_stripe_valid follows tag_valid by two cycles
  input  logic                  tag_valid,
  input  logic [55:0]           tag_seq,
  output logic                  tag_stripe_valid,
  output logic [5:0]            tag_stripe
);

  // Snapshot registers, each half on its own clock gate
  logic [55:0] snapshot [SNAP_DEPTH];

  for (genvar n = 0; n < SNAP_DEPTH; n++) begin : g_snapshot
    logic        select;
    logic        low_clk;
    logic        high_clk;
    logic [31:0] value_low;
    logic [23:0] value_high;

    assign select = snap_write & (snap_index == 5'(n));

    qcmp_clock_gate u_gate_low (
      .clk         (clk),
      .enable      (rst | (select & ~snap_high)),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    qcmp_clock_gate u_gate_high (
      .clk         (clk),
      .enable      (rst | (select & snap_high)),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (rst) begin
        value_low <= '0;
      end else begin
        value_low <= snap_wdata;
      end
    end

    always_ff @(posedge high_clk) begin
      if (rst) begin
        value_high <= '0;
      end else begin
        value_high <= snap_wdata[23:0];
      end
    end

    assign snapshot[n] = {value_high, value_low};
  end

  // Read back one snapshot
  always_comb begin
    snap_read_value = '0;
    for (int n = 0; n < SNAP_DEPTH; n++) begin
      if (snap_read_index == 5'(n)) begin
        snap_read_value = snapshot[n];
      end
    end
  end

  // Stage 1: compare each half of the sequence number with every snapshot.
  // The compare reads t_record while the tree still holds it, so a record
  // is taken only in the cycle after it was first offered.
  logic [55:0]           compare_seq;
  logic [SNAP_DEPTH-1:0] less_high;
  logic [SNAP_DEPTH-1:0] same_high;
  logic [SNAP_DEPTH-1:0] less_low;

  assign compare_seq = tag_valid ? tag_seq : t_record[127:72];

  always_ff @(posedge clk) begin
    for (int n = 0; n < SNAP_DEPTH; n++) begin
      less_high[n] <= snapshot[n][55:28] < compare_seq[55:28];
      same_high[n] <= snapshot[n][55:28] == compare_seq[55:28];
      less_low[n] <= snapshot[n][27:0] < compare_seq[27:0];
    end
  end

  // Stage 2: join the halves and count the live snapshots below. Full
  // adders reduce each weight to two bits, then one adder finishes.
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [31:0] column [6];
    logic [31:0] reduced [6];
    int          height [6];
    int          reduced_height [6];
    logic [5:0]  first_row;
    logic [5:0]  second_row;
    for (int w = 0; w < 6; w++) begin
      column[w] = '0;
      height[w] = 0;
    end
    column[0] = bits;
    height[0] = 32;
    for (int round = 0; round < 8; round++) begin
      for (int w = 0; w < 6; w++) begin
        reduced[w] = '0;
        reduced_height[w] = 0;
      end
      for (int w = 0; w < 6; w++) begin
        for (int i = 0; i < height[w]; i = i + 3) begin
          if (height[w] - i >= 3) begin
            reduced[w][reduced_height[w]] = column[w][i] ^ column[w][i + 1] ^ column[w][i + 2];
            reduced_height[w] = reduced_height[w] + 1;
            if (w < 5) begin
              reduced[w + 1][reduced_height[w + 1]] = (column[w][i] & column[w][i + 1]) | (column[w][i + 2] & (column[w][i] ^ column[w][i + 1]));
              reduced_height[w + 1] = reduced_height[w + 1] + 1;
            end
          end else begin
            for (int j = i; j < height[w]; j++) begin
              reduced[w][reduced_height[w]] = column[w][j];
              reduced_height[w] = reduced_height[w] + 1;
            end
          end
        end
      end
      for (int w = 0; w < 6; w++) begin
        column[w] = reduced[w];
        height[w] = reduced_height[w];
      end
    end
    for (int w = 0; w < 6; w++) begin
      first_row[w] = column[w][0];
      second_row[w] = column[w][1];
    end
    count_ones = first_row + second_row;
  endfunction

  logic [SNAP_DEPTH-1:0] below;
  logic [5:0]            stripe;

  assign below = snap_live & (less_high | (same_high & less_low));
  assign stripe = count_ones(32'(below));

  // Offer handshake
  logic t_take;
  logic s_take;
  logic slot_full;
  logic slot_full_next;
  logic offered;

  assign t_take = t_valid & t_ready;
  assign s_take = slot_full & s_ready;
  assign slot_full_next = (slot_full & ~s_take) | t_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= 1'b0;
      t_ready <= 1'b0;
    end else begin
      slot_full <= slot_full_next;
      t_ready <= offered & ~slot_full_next;
    end
  end

  // A record still offered next cycle has its compare registered by then
  assign offered = t_valid & ~t_take & ~tag_valid;

  // Record slot
  logic slot_clk;

  qcmp_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (t_take),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    s_record <= t_record;
    s_end <= t_end;
  end

  assign s_valid = slot_full;

  // Stripe of the slot or of a tombstone tag
  logic tag_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_count <= 1'b0;
      tag_stripe_valid <= 1'b0;
    end else begin
      tag_count <= tag_valid;
      tag_stripe_valid <= tag_count;
    end
  end

  always_ff @(posedge clk) begin
    if (t_take | tag_count) begin
      s_stripe <= stripe;
    end
  end

  assign tag_stripe = s_stripe;

endmodule
