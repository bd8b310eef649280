// Loser tree

module qcmp_loser_tree (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              job_start,
  input  logic              merge_enable,
  input  logic [7:0]        run_mask,

  // Leaf i is run port i. The port offers its head record while leaf_valid
  // is 1, and raises leaf_ended once its run has ended and its storage is
  // empty. leaf_take is a one-cycle pulse. The port drops the head on that
  // edge and may show its next head from the following cycle.
  input  logic [7:0]        leaf_valid,
  input  logic [7:0]        leaf_ended,
  input  logic [7:0][255:0] leaf_record,
  output logic [7:0]        leaf_take,

  output logic              t_valid,
  input  logic              t_ready,
  output logic              t_end,
  output logic [255:0]      t_record,
  output logic              inc_in
);

  // Node contents: an empty marker precedes everything and a sentinel follows
  // every record, so the fill winners and the ended runs need no special path.
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] RECORD = 2'd1;
  localparam logic [1:0] SENTINEL = 2'd2;

  // Merge order of records: key ascending, sequence number descending, run
  // ascending
  function automatic logic [186:0] order_key(input logic [183:0] key_sequence, input logic [2:0] run);
    order_key = {key_sequence[183:56], ~key_sequence[55:0], run};
  endfunction

  // Order terms of one 24-bit segment of two keys, {less, equal}
  function automatic logic [1:0] segment_order(input logic [23:0] key_a, input logic [23:0] key_b);
    logic [31:0] less;
    logic [31:0] equal;
    less = '0;
    equal = '1;
    for (int i = 0; i < 24; i++) begin
      less[i] = ~key_a[i] & key_b[i];
      equal[i] = ~(key_a[i] ^ key_b[i]);
    end
    for (int width = 16; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        less[i] = less[2 * i + 1] | (equal[2 * i + 1] & less[2 * i]);
        equal[i] = equal[2 * i + 1] & equal[2 * i];
      end
    end
    segment_order = {less[0], equal[0]};
  endfunction

  // Less-than of two keys from the order terms of their eight segments
  function automatic logic join_less(input logic [7:0] segment_less, input logic [7:0] segment_equal);
    logic [7:0] less;
    logic [7:0] equal;
    less = segment_less;
    equal = segment_equal;
    for (int width = 4; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        less[i] = less[2 * i + 1] | (equal[2 * i + 1] & less[2 * i]);
        equal[i] = equal[2 * i + 1] & equal[2 * i];
      end
    end
    join_less = less[0];
  endfunction

  // Job and replay state
  logic       active;
  logic       phase_b;
  logic       filling;
  logic [2:0] fill_step;
  logic [2:0] replay_leaf;
  logic [7:0] replay_select;
  logic [3:0] bottom_select;
  logic [1:0] middle_select;

  // Nodes: 1 is the root, 2 and 3 the middle level, 4 to 7 the bottom level.
  // Leaf i plays at node 4 + i / 2, then 2 + i / 4, then 1.
  logic [255:0] node_record [1:7];
  logic [2:0]   node_run [1:7];
  logic [1:0]   node_rank [1:7];

  // Candidate and order bits
  logic [255:0] candidate_record;
  logic [1:0]   candidate_rank;
  logic         head_before_bottom;
  logic         head_before_middle;
  logic         head_before_root;
  logic         bottom_before_middle;
  logic         bottom_before_root;
  logic         middle_before_root;

  // Winner
  logic [255:0] winner_record;
  logic [1:0]   winner_rank;
  logic         winner_full;

  logic step_a;
  logic step_b;
  logic take;

  // Select the replayed leaf
  logic [255:0] head_record;
  logic         head_present;
  logic         head_closed;
  logic [1:0]   head_rank;

  always_comb begin
    head_record = '0;
    head_present = 1'b0;
    head_closed = 1'b0;
    for (int i = 0; i < 8; i++) begin
      head_record = head_record | (leaf_record[i] & {256{replay_select[i]}});
      head_present = head_present | (replay_select[i] & (leaf_valid[i] | leaf_ended[i] | ~run_mask[i]));
      head_closed = head_closed | (replay_select[i] & (leaf_ended[i] | ~run_mask[i]));
    end
    head_rank = head_closed ? SENTINEL : RECORD;
  end

  // Select the losers on the path
  logic [186:0] bottom_key;
  logic [1:0]   bottom_rank;
  logic [186:0] middle_key;
  logic [1:0]   middle_rank;

  always_comb begin
    bottom_key = '0;
    bottom_rank = '0;
    for (int j = 0; j < 4; j++) begin
      bottom_key = bottom_key | (order_key(node_record[4 + j][255:72], node_run[4 + j]) & {187{bottom_select[j]}});
      bottom_rank = bottom_rank | (node_rank[4 + j] & {2{bottom_select[j]}});
    end
    middle_key = '0;
    middle_rank = '0;
    for (int k = 0; k < 2; k++) begin
      middle_key = middle_key | (order_key(node_record[2 + k][255:72], node_run[2 + k]) & {187{middle_select[k]}});
      middle_rank = middle_rank | (node_rank[2 + k] & {2{middle_select[k]}});
    end
  end

  // Compare the four contenders pairwise: head, bottom, middle and root
  // loser. Cycle A splits each 187-bit compare into eight segments and
  // registers their less and equal terms with the rank terms; cycle B
  // joins them into the six order bits. The split moves three gate levels
  // out of cycle A, which also carries the head multiplexer.
  logic [3:0][191:0] contender_key;
  logic [3:0][1:0]   contender_rank;

  assign contender_key[0] = {5'b0, order_key(head_record[255:72], replay_leaf)};
  assign contender_key[1] = {5'b0, bottom_key};
  assign contender_key[2] = {5'b0, middle_key};
  assign contender_key[3] = {5'b0, order_key(node_record[1][255:72], node_run[1])};
  assign contender_rank[0] = head_rank;
  assign contender_rank[1] = bottom_rank;
  assign contender_rank[2] = middle_rank;
  assign contender_rank[3] = node_rank[1];

  // Pairs 0 to 5: head-bottom, head-middle, head-root, bottom-middle,
  // bottom-root, middle-root. Two empty markers or two sentinels never
  // precede each other, so their unknown payloads are never compared.
  logic [5:0]       pair_rank_before;
  logic [5:0]       pair_both_records;
  logic [5:0][7:0]  pair_less;
  logic [5:0][7:0]  pair_equal;
  logic [5:0]       rank_before_q;
  logic [5:0]       both_records_q;
  logic [5:0][7:0]  less_q;
  logic [5:0][7:0]  equal_q;

  for (genvar pair = 0; pair < 6; pair++) begin : g_pair
    localparam int FIRST = (pair < 3) ? 0 : (pair < 5) ? 1 : 2;
    localparam int SECOND = (pair < 3) ? pair + 1 : (pair < 5) ? pair - 1 : 3;

    assign pair_rank_before[pair] = contender_rank[FIRST] < contender_rank[SECOND];
    assign pair_both_records[pair] = (contender_rank[FIRST] == RECORD) & (contender_rank[SECOND] == RECORD);

    for (genvar segment = 0; segment < 8; segment++) begin : g_segment
      assign {pair_less[pair][segment], pair_equal[pair][segment]} = segment_order(contender_key[FIRST][24 * segment +: 24], contender_key[SECOND][24 * segment +: 24]);
    end
  end

  // Start cycle A once the leaf has a head or has ended
  assign step_a = active & ~phase_b & (winner_rank != SENTINEL) & head_present & ~job_start;
  assign leaf_take = replay_select & {8{step_a}};

  // Register the candidate
  logic candidate_clk;

  qcmp_clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      (step_a),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_record <= head_record;
    candidate_rank <= head_rank;
    rank_before_q <= pair_rank_before;
    both_records_q <= pair_both_records;
    less_q <= pair_less;
    equal_q <= pair_equal;
  end

  // Join the segments into the order bits
  logic [5:0] pair_before;

  always_comb begin
    for (int pair = 0; pair < 6; pair++) begin
      pair_before[pair] = rank_before_q[pair] | (both_records_q[pair] & join_less(less_q[pair], equal_q[pair]));
    end
  end

  assign head_before_bottom = pair_before[0];
  assign head_before_middle = pair_before[1];
  assign head_before_root = pair_before[2];
  assign bottom_before_middle = pair_before[3];
  assign bottom_before_root = pair_before[4];
  assign middle_before_root = pair_before[5];

  // Decode the minimum of the four and the new losers
  logic pick_candidate;
  logic pick_bottom;
  logic pick_middle;
  logic pick_root;
  logic rise_candidate;
  logic rise_bottom;
  logic rise_middle;
  logic write_bottom;
  logic write_middle;
  logic write_root;

  assign pick_candidate = head_before_bottom & head_before_middle & head_before_root;
  assign pick_bottom = ~head_before_bottom & bottom_before_middle & bottom_before_root;
  assign pick_middle = ~head_before_middle & ~bottom_before_middle & middle_before_root;
  assign pick_root = ~head_before_root & ~bottom_before_root & ~middle_before_root;

  // Winner of the middle match, which stays at the root when the root loser wins
  assign rise_candidate = head_before_bottom & head_before_middle;
  assign rise_bottom = ~head_before_bottom & bottom_before_middle;
  assign rise_middle = ~head_before_middle & ~bottom_before_middle;

  assign write_bottom = ~head_before_bottom;
  assign write_middle = rise_middle;
  assign write_root = pick_root;

  // Wait in cycle B until the winner register is free
  assign t_valid = winner_full & merge_enable;
  assign t_end = winner_rank[1];
  assign t_record = winner_record;
  assign take = t_valid & t_ready;
  assign step_b = active & phase_b & (~winner_full | take) & ~job_start;

  // Build the node inputs
  logic [255:0] node_next_record [1:7];
  logic [2:0]   node_next_run [1:7];
  logic [1:0]   node_next_rank [1:7];
  logic [7:1]   node_load;

  always_comb begin
    // Bottom nodes take the candidate when it loses there
    for (int j = 0; j < 4; j++) begin
      node_next_record[4 + j] = candidate_record;
      node_next_run[4 + j] = replay_leaf;
      node_next_rank[4 + j] = candidate_rank;
      node_load[4 + j] = step_b & bottom_select[j] & write_bottom;
    end

    // Middle nodes take the winner of the bottom match when it loses there
    for (int k = 0; k < 2; k++) begin
      node_next_record[2 + k] = (candidate_record & {256{head_before_bottom}})
                              | (node_record[4 + 2 * k] & {256{~head_before_bottom & bottom_select[2 * k]}})
                              | (node_record[5 + 2 * k] & {256{~head_before_bottom & bottom_select[2 * k + 1]}});
      node_next_run[2 + k] = (replay_leaf & {3{head_before_bottom}})
                           | (node_run[4 + 2 * k] & {3{~head_before_bottom & bottom_select[2 * k]}})
                           | (node_run[5 + 2 * k] & {3{~head_before_bottom & bottom_select[2 * k + 1]}});
      node_next_rank[2 + k] = (candidate_rank & {2{head_before_bottom}})
                            | (node_rank[4 + 2 * k] & {2{~head_before_bottom & bottom_select[2 * k]}})
                            | (node_rank[5 + 2 * k] & {2{~head_before_bottom & bottom_select[2 * k + 1]}});
      node_load[2 + k] = step_b & middle_select[k] & write_middle;
    end

    // The root takes the winner of the middle match when it loses there
    node_next_record[1] = candidate_record & {256{rise_candidate}};
    node_next_run[1] = replay_leaf & {3{rise_candidate}};
    node_next_rank[1] = candidate_rank & {2{rise_candidate}};
    for (int j = 0; j < 4; j++) begin
      node_next_record[1] = node_next_record[1] | (node_record[4 + j] & {256{rise_bottom & bottom_select[j]}});
      node_next_run[1] = node_next_run[1] | (node_run[4 + j] & {3{rise_bottom & bottom_select[j]}});
      node_next_rank[1] = node_next_rank[1] | (node_rank[4 + j] & {2{rise_bottom & bottom_select[j]}});
    end
    for (int k = 0; k < 2; k++) begin
      node_next_record[1] = node_next_record[1] | (node_record[2 + k] & {256{rise_middle & middle_select[k]}});
      node_next_run[1] = node_next_run[1] | (node_run[2 + k] & {3{rise_middle & middle_select[k]}});
      node_next_rank[1] = node_next_rank[1] | (node_rank[2 + k] & {2{rise_middle & middle_select[k]}});
    end
    node_load[1] = step_b & write_root;
  end

  // Build the winner input
  logic [255:0] winner_next_record;
  logic [2:0]   winner_next_run;
  logic [1:0]   winner_next_rank;

  always_comb begin
    winner_next_record = (candidate_record & {256{pick_candidate}}) | (node_record[1] & {256{pick_root}});
    winner_next_run = (replay_leaf & {3{pick_candidate}}) | (node_run[1] & {3{pick_root}});
    winner_next_rank = (candidate_rank & {2{pick_candidate}}) | (node_rank[1] & {2{pick_root}});
    for (int j = 0; j < 4; j++) begin
      winner_next_record = winner_next_record | (node_record[4 + j] & {256{pick_bottom & bottom_select[j]}});
      winner_next_run = winner_next_run | (node_run[4 + j] & {3{pick_bottom & bottom_select[j]}});
      winner_next_rank = winner_next_rank | (node_rank[4 + j] & {2{pick_bottom & bottom_select[j]}});
    end
    for (int k = 0; k < 2; k++) begin
      winner_next_record = winner_next_record | (node_record[2 + k] & {256{pick_middle & middle_select[k]}});
      winner_next_run = winner_next_run | (node_run[2 + k] & {3{pick_middle & middle_select[k]}});
      winner_next_rank = winner_next_rank | (node_rank[2 + k] & {2{pick_middle & middle_select[k]}});
    end
  end

  // Store the nodes
  for (genvar n = 1; n < 8; n++) begin : g_node
    logic         node_clk;
    logic [255:0] stored_record;
    logic [2:0]   stored_run;
    logic [1:0]   stored_rank;

    qcmp_clock_gate u_gate_node (
      .clk         (clk),
      .enable      (node_load[n]),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
      stored_record <= node_next_record[n];
      stored_run <= node_next_run[n];
    end

    always_ff @(posedge clk) begin
      if (rst | job_start) begin
        stored_rank <= EMPTY;
      end else if (node_load[n]) begin
        stored_rank <= node_next_rank[n];
      end
    end

    assign node_record[n] = stored_record;
    assign node_run[n] = stored_run;
    assign node_rank[n] = stored_rank;
  end

  // Store the winner
  logic winner_clk;

  qcmp_clock_gate u_gate_winner (
    .clk         (clk),
    .enable      (step_b),
    .test_enable (scan_en),
    .gated_clk   (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    winner_record <= winner_next_record;
  end

  // Pick the next leaf to replay: leaves 0 to 7 in turn while the tree fills,
  // then the leaf of each winner.
  logic [2:0] next_leaf;

  assign next_leaf = (filling & (fill_step != 3'd7)) ? fill_step + 3'd1 : winner_next_run;

  // Sequence the replay
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      phase_b <= 1'b0;
      filling <= 1'b0;
      fill_step <= '0;
      replay_leaf <= '0;
      bottom_select <= 4'd1;
      middle_select <= 2'd1;
      replay_select <= 8'd1;
      winner_rank <= EMPTY;
      winner_full <= 1'b0;
      inc_in <= 1'b0;
    end else begin
      inc_in <= take & ~t_end;
      if (job_start) begin
        active <= 1'b1;
        phase_b <= 1'b0;
        filling <= 1'b1;
        fill_step <= '0;
        replay_leaf <= '0;
        bottom_select <= 4'd1;
        middle_select <= 2'd1;
        replay_select <= 8'd1;
        winner_rank <= EMPTY;
        winner_full <= 1'b0;
      end else begin
        if (take & t_end) begin
          active <= 1'b0;
        end
        if (step_a) begin
          phase_b <= 1'b1;
        end
        if (step_b) begin
          phase_b <= 1'b0;
          if (filling) begin
            fill_step <= fill_step + 3'd1;
            filling <= (fill_step != 3'd7);
          end
          replay_leaf <= next_leaf;
          bottom_select <= 4'd1 << next_leaf[2:1];
          middle_select <= 2'd1 << next_leaf[2];
          replay_select <= 8'd1 << next_leaf;
          winner_rank <= winner_next_rank;
          winner_full <= (winner_next_rank != EMPTY);
        end else if (take) begin
          winner_full <= 1'b0;
        end
      end
    end
  end

endmodule
