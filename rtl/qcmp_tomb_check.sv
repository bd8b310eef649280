// Range tombstone checker
module qcmp_tomb_check #(
  parameter int SNAP_DEPTH = 16
) (
  input  logic         clk_port,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_start,
  input  logic         tomb_enable,

  // Tombstone load pins
  input  logic [127:0] tomb_data,
  input  logic         tomb_valid,
  input  logic         tomb_last,
  output logic         tomb_ready,

  // Tag port of the snapshot unit
  output logic         tag_valid,
  output logic [55:0]  tag_seq,
  input  logic         tag_stripe_valid,
  input  logic [5:0]   tag_stripe,

  // List status
  output logic         tomb_loaded,
  output logic         tomb_order_error,
  output logic         tomb_overflow,
  output logic [9:0]   tomb_count,

  // Records from the stripe tagger
  input  logic         s_valid,
  output logic         s_ready,
  input  logic         s_end,
  input  logic [255:0] s_record,
  input  logic [5:0]   s_stripe,

  // Records to the resolver
  output logic         c_valid,
  input  logic         c_ready,
  output logic         c_end,
  output logic [255:0] c_record,
  output logic [5:0]   c_stripe,
  output logic         c_covered,

  // Memory BIST
  input  logic         mbist_active,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic [63:0]  mbist_wdata,
  output logic [639:0] sram_rdata
);

  localparam int SLOTS = SNAP_DEPTH + 1;

  // Load pins

  logic [127:0] pin_data;
  logic         pin_valid;
  logic         pin_last;
  logic [1:0]   pin_beat;
  logic [1:0]   port_beat;
  logic         ready_q;
  logic         pin_take;

  assign tomb_ready = ready_q & ~rst;
  assign pin_take = tomb_valid & tomb_ready;

  // Capture the data pins every cycle
  always_ff @(posedge clk_port) begin
    pin_data <= tomb_data;
  end

  always_ff @(posedge clk_port) begin
    if (rst) begin
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
      pin_beat <= '0;
      port_beat <= '0;
      ready_q <= 1'b0;
    end else begin
      pin_valid <= pin_take;
      pin_last <= tomb_last & (port_beat == 2'd2);
      pin_beat <= port_beat;
      if (job_start) begin
        port_beat <= '0;
        ready_q <= tomb_enable;
      end else if (pin_take) begin
        port_beat <= (port_beat == 2'd2) ? 2'd0 : port_beat + 2'd1;
        if (tomb_last & (port_beat == 2'd2)) begin
          ready_q <= 1'b0;
        end
      end
    end
  end

  // Load assembler and order check

  logic beat_start;
  logic beat_end;
  logic beat_seq;

  assign beat_start = pin_valid & (pin_beat == 2'd0);
  assign beat_end = pin_valid & (pin_beat == 2'd1);
  assign beat_seq = pin_valid & (pin_beat == 2'd2);

  // Bounds of the entry being loaded. Until its own beats arrive they still
  // hold the previous entry's bounds, which the order check compares against.
  logic [127:0] load_start;
  logic [127:0] load_end;
  logic [55:0]  load_seq;
  logic         load_start_clk;
  logic         load_end_clk;
  logic         load_seq_clk;

  qcmp_clock_gate u_gate_load_start (
    .clk         (clk),
    .enable      (beat_start),
    .test_enable (scan_en),
    .gated_clk   (load_start_clk)
  );

  qcmp_clock_gate u_gate_load_end (
    .clk         (clk),
    .enable      (beat_end),
    .test_enable (scan_en),
    .gated_clk   (load_end_clk)
  );

  qcmp_clock_gate u_gate_load_seq (
    .clk         (clk),
    .enable      (beat_seq),
    .test_enable (scan_en),
    .gated_clk   (load_seq_clk)
  );

  always_ff @(posedge load_start_clk) begin
    load_start <= pin_data;
  end

  always_ff @(posedge load_end_clk) begin
    load_end <= pin_data;
  end

  always_ff @(posedge load_seq_clk) begin
    load_seq <= pin_data[55:0];
  end

  // Tag the sequence number from registers, a cycle after its beat
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= beat_seq;
    end
  end

  assign tag_seq = load_seq;

  // Compare each bound with the previous entry
  logic       same_start;
  logic       clear_of_previous;
  logic       start_below_end;
  logic       same_end;
  logic [9:0] received;
  logic [9:0] stored;
  logic       order_error;
  logic       overflow;
  logic       write_start;
  logic       write_end;

  // Entry waiting for its stripe
  logic       pending_first;
  logic       pending_bounds_ok;
  logic       pending_same_bounds;
  logic       pending_continues;
  logic       pending_in_range;
  logic       pending_last;
  logic [5:0] previous_stripe;
  logic       entry_ok;
  logic       search;
  logic       build_start;

  assign entry_ok = pending_bounds_ok & (pending_first | ~pending_same_bounds | (tag_stripe < previous_stripe));

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      received <= '0;
      stored <= '0;
      order_error <= 1'b0;
      overflow <= 1'b0;
      write_start <= 1'b0;
      write_end <= 1'b0;
      search <= 1'b0;
      build_start <= 1'b0;
    end else begin
      write_start <= beat_start & ~order_error & ~overflow & ~received[9];
      write_end <= beat_end & ~order_error & ~overflow & ~received[9];
      build_start <= 1'b0;

      // Flag a 513th entry at its first beat
      if (beat_start & received[9]) begin
        overflow <= 1'b1;
      end

      if (beat_seq & ~received[9]) begin
        received <= received + 10'd1;
      end

      // Store or flag the entry once its stripe is known
      if (tag_stripe_valid) begin
        if (~entry_ok) begin
          order_error <= 1'b1;
        end
        if (entry_ok & ~order_error & pending_in_range) begin
          stored <= stored + 10'd1;
        end
        if (pending_last) begin
          search <= entry_ok & ~order_error & ~overflow & pending_in_range;
          build_start <= entry_ok & ~order_error & ~overflow & pending_in_range;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start) begin
      same_start <= pin_data == load_start;
      clear_of_previous <= pin_data >= load_end;
    end
    if (beat_end) begin
      start_below_end <= load_start < pin_data;
      same_end <= pin_data == load_end;
    end
    if (beat_seq) begin
      pending_first <= received == '0;
      pending_bounds_ok <= start_below_end & ((received == '0) | (same_start & same_end) | clear_of_previous);
      pending_same_bounds <= same_start & same_end;
      pending_continues <= (received != '0) & same_start & same_end;
      pending_in_range <= ~received[9];
      pending_last <= pin_last;
    end
    if (tag_stripe_valid) begin
      previous_stripe <= tag_stripe;
    end
  end

  assign tomb_order_error = order_error;
  assign tomb_overflow = overflow;
  assign tomb_count = stored;

  // The list is complete once its last entry has its stripe
  always_ff @(posedge clk) begin
    if (rst) begin
      tomb_loaded <= 1'b0;
    end else if (job_start) begin
      tomb_loaded <= ~tomb_enable;
    end else if (tag_stripe_valid & pending_last) begin
      tomb_loaded <= 1'b1;
    end else if (c_valid & c_ready & c_end) begin
      tomb_loaded <= 1'b0;
    end
  end

  // Memories

  logic [63:0] bank_rdata [2][5];
  logic        ram_ce [2][5];
  logic        ram_we [2][5];
  logic [7:0]  ram_addr [2][5];
  logic [63:0] ram_wdata [2][5];
  logic        read_issue;
  logic [9:0]  read_index;
  logic [7:0]  read_address [2];
  logic [9:0]  walk_index;
  logic [9:0]  compare_index [2];
  logic [7:0]  walk_address [2];
  logic [7:0]  compare_address [2][2];


  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [7:0] function_addr;
    logic       store_here;
    logic       seq_here;

    assign store_here = received[0] == 1'(b);
    assign seq_here = stored[0] == 1'(b);

    // Entry n sits in bank n mod 2 at address n / 2
    always_comb begin
      if (read_issue) begin
        function_addr = read_address[b];
      end else if (tag_stripe_valid & seq_here) begin
        function_addr = stored[8:1];
      end else begin
        function_addr = received[8:1];
      end
    end

    for (genvar w = 0; w < 5; w++) begin : g_word
      logic        function_write;
      logic [63:0] function_wdata;

      if (w < 2) begin : g_start_word
        assign function_write = write_start & store_here;
        assign function_wdata = load_start[64 * w +: 64];
      end else if (w < 4) begin : g_end_word
        assign function_write = write_end & store_here;
        assign function_wdata = load_end[64 * (w - 2) +: 64];
      end else begin : g_seq_word
        assign function_write = tag_stripe_valid & seq_here & ~order_error & pending_in_range;
        assign function_wdata = {1'b0, pending_continues, tag_stripe, load_seq};
      end

      assign ram_ce[b][w] = mbist_active ? mbist_ce : (function_write | read_issue);
      assign ram_we[b][w] = mbist_active ? mbist_we : function_write;
      assign ram_addr[b][w] = mbist_active ? mbist_addr : function_addr;
      assign ram_wdata[b][w] = mbist_active ? mbist_wdata : function_wdata;

      assign sram_rdata[64 * (5 * b + w) +: 64] = bank_rdata[b][w];
    end
  end

  // Tombstone memories, bank b word w
  qcmp_sram_256x64 u_sram_b0_w0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0][0]),
    .we      (ram_we[0][0]),
    .addr    (ram_addr[0][0]),
    .wdata   (ram_wdata[0][0]),
    .rdata   (bank_rdata[0][0])
  );

  qcmp_sram_256x64 u_sram_b0_w1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0][1]),
    .we      (ram_we[0][1]),
    .addr    (ram_addr[0][1]),
    .wdata   (ram_wdata[0][1]),
    .rdata   (bank_rdata[0][1])
  );

  qcmp_sram_256x64 u_sram_b0_w2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0][2]),
    .we      (ram_we[0][2]),
    .addr    (ram_addr[0][2]),
    .wdata   (ram_wdata[0][2]),
    .rdata   (bank_rdata[0][2])
  );

  qcmp_sram_256x64 u_sram_b0_w3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0][3]),
    .we      (ram_we[0][3]),
    .addr    (ram_addr[0][3]),
    .wdata   (ram_wdata[0][3]),
    .rdata   (bank_rdata[0][3])
  );

  qcmp_sram_256x64 u_sram_b0_w4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0][4]),
    .we      (ram_we[0][4]),
    .addr    (ram_addr[0][4]),
    .wdata   (ram_wdata[0][4]),
    .rdata   (bank_rdata[0][4])
  );

  qcmp_sram_256x64 u_sram_b1_w0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1][0]),
    .we      (ram_we[1][0]),
    .addr    (ram_addr[1][0]),
    .wdata   (ram_wdata[1][0]),
    .rdata   (bank_rdata[1][0])
  );

  qcmp_sram_256x64 u_sram_b1_w1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1][1]),
    .we      (ram_we[1][1]),
    .addr    (ram_addr[1][1]),
    .wdata   (ram_wdata[1][1]),
    .rdata   (bank_rdata[1][1])
  );

  qcmp_sram_256x64 u_sram_b1_w2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1][2]),
    .we      (ram_we[1][2]),
    .addr    (ram_addr[1][2]),
    .wdata   (ram_wdata[1][2]),
    .rdata   (bank_rdata[1][2])
  );

  qcmp_sram_256x64 u_sram_b1_w3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1][3]),
    .we      (ram_we[1][3]),
    .addr    (ram_addr[1][3]),
    .wdata   (ram_wdata[1][3]),
    .rdata   (bank_rdata[1][3])
  );

  qcmp_sram_256x64 u_sram_b1_w4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1][4]),
    .we      (ram_we[1][4]),
    .addr    (ram_addr[1][4]),
    .wdata   (ram_wdata[1][4]),
    .rdata   (bank_rdata[1][4])
  );

  // Entries read from each bank
  logic [127:0] bank_start [2];
  logic [127:0] bank_end [2];
  logic [55:0]  bank_seq [2];
  logic [5:0]   bank_stripe [2];
  logic         bank_continues [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank_entry
    assign bank_start[b] = {bank_rdata[b][1], bank_rdata[b][0]};
    assign bank_end[b] = {bank_rdata[b][3], bank_rdata[b][2]};
    assign bank_seq[b] = bank_rdata[b][4][55:0];
    assign bank_stripe[b] = bank_rdata[b][4][61:56];
    assign bank_continues[b] = bank_rdata[b][4][62];
  end

  // Fragment walk

  localparam logic [1:0] WALK_FILL = 2'd0;
  localparam logic [1:0] WALK_SECOND = 2'd1;
  localparam logic [1:0] WALK_IDLE = 2'd2;

  // Next fragment: its first two entries
  logic         next_valid;
  logic [127:0] next_start;
  logic [127:0] next_end;
  logic [55:0]  next_seq;
  logic [5:0]   next_stripe;
  logic [55:0]  next_second_seq;
  logic [5:0]   next_second_stripe;
  logic         next_second_member;

  // Current fragment
  logic         current_valid;
  logic [127:0] current_start;
  logic [127:0] current_end;
  logic [55:0]  current_first_seq;
  logic [5:0]   current_first_stripe;
  logic [55:0]  current_second_seq;
  logic [5:0]   current_second_stripe;
  logic         current_second_valid;
  logic [55:0]  slot_seq [SLOTS];
  logic [SLOTS-1:0] slot_valid;

  // Pair shown at the memory outputs: entries shown_index and shown_index + 1
  logic         shown;
  logic [9:0]   shown_index;
  logic         shown_in_list [2];
  logic [1:0]   walk_phase;
  logic [1:0]   walk_phase_next;
  logic         walk_step;
  logic [1:0]   step_phase;
  logic         enter;

  // Name the shown entries in list order. Word 4 bit 62 of an entry is set
  // when the entry has the same bounds as the one before it, so membership
  // of a fragment needs no key compare at the memory outputs.
  logic first_bank;
  logic first_in_list;
  logic second_in_list;
  logic first_continues;
  logic second_continues;
  logic first_in_next;
  logic second_in_next;
  logic second_with_first;

  assign first_bank = shown_index[0];
  assign first_in_list = shown_in_list[0];
  assign second_in_list = shown_in_list[1];
  assign first_continues = first_bank ? bank_continues[1] : bank_continues[0];
  assign second_continues = first_bank ? bank_continues[0] : bank_continues[1];
  assign first_in_next = next_valid & first_in_list & first_continues;
  assign second_in_next = first_in_next & second_in_list & second_continues;
  assign second_with_first = second_in_list & second_continues;

  // Classify the shown pair. A fill takes every entry of the fragment being
  // entered, which still sits in next_* until the following fragment's first
  // entry replaces it.
  logic fill_first;
  logic fill_second;
  logic load_next;
  logic load_next_from_second;
  logic load_second;
  logic load_second_from_second;
  logic second_member_value;
  logic next_valid_value;

  assign step_phase = enter ? WALK_FILL : walk_phase;
  assign walk_step = enter | (shown & (walk_phase != WALK_IDLE));

  always_comb begin
    fill_first = 1'b0;
    fill_second = 1'b0;
    load_next = 1'b0;
    load_next_from_second = 1'b0;
    load_second = 1'b0;
    load_second_from_second = 1'b0;
    second_member_value = 1'b0;
    next_valid_value = 1'b0;
    walk_phase_next = walk_phase;
    if (walk_step) begin
      case (step_phase)
        WALK_FILL: begin
          if (first_in_next & second_in_next) begin
            fill_first = 1'b1;
            fill_second = 1'b1;
            walk_phase_next = WALK_FILL;
          end else if (first_in_next) begin
            fill_first = 1'b1;
            load_next = 1'b1;
            load_next_from_second = 1'b1;
            next_valid_value = second_in_list;
            walk_phase_next = WALK_SECOND;
          end else begin
            load_next = 1'b1;
            next_valid_value = first_in_list;
            load_second = 1'b1;
            load_second_from_second = 1'b1;
            second_member_value = second_with_first;
            walk_phase_next = WALK_IDLE;
          end
        end
        WALK_SECOND: begin
          load_second = 1'b1;
          second_member_value = first_in_next;
          walk_phase_next = WALK_IDLE;
        end
        default: begin
          walk_phase_next = WALK_IDLE;
        end
      endcase
    end
  end

  // Load the next fragment from the bank that holds its first entry
  logic next_bank;
  logic next_clk;

  assign next_bank = first_bank ^ load_next_from_second;

  qcmp_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (load_next),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_start <= next_bank ? bank_start[1] : bank_start[0];
    next_end <= next_bank ? bank_end[1] : bank_end[0];
    next_seq <= next_bank ? bank_seq[1] : bank_seq[0];
    next_stripe <= next_bank ? bank_stripe[1] : bank_stripe[0];
  end

  logic second_bank;
  logic second_clk;

  assign second_bank = first_bank ^ load_second_from_second;

  qcmp_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    next_second_seq <= second_bank ? bank_seq[1] : bank_seq[0];
    next_second_stripe <= second_bank ? bank_stripe[1] : bank_stripe[0];
  end

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      next_valid <= 1'b0;
      next_second_member <= 1'b0;
      walk_phase <= WALK_IDLE;
    end else begin
      walk_phase <= build_start ? WALK_FILL : walk_phase_next;
      if (load_next) begin
        next_valid <= next_valid_value;
      end
      if (load_second) begin
        next_second_member <= second_member_value;
      end
    end
  end

  // Record slots

  // Slot 1 holds a record for a compare cycle and a decide cycle
  logic         slot1_full;
  logic         slot1_decide;
  logic         slot1_end;
  logic [255:0] slot1_record;
  logic [5:0]   slot1_stripe;
  logic [127:0] slot1_key;
  logic [55:0]  slot1_seq;
  logic         s_take;
  logic         slot1_leave;

  assign slot1_key = slot1_record[255:128];
  assign slot1_seq = slot1_record[127:72];
  assign s_take = s_valid & s_ready;

  logic slot1_clk;

  qcmp_clock_gate u_gate_slot1 (
    .clk         (clk),
    .enable      (s_take),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot1_clk) begin
    slot1_record <= s_record;
    slot1_stripe <= s_stripe;
    slot1_end <= s_end;
  end

  // Slot 2 drives the resolver. A record that enters a long fragment waits
  // here, not yet valid, while the rest of the fragment is read.
  logic slot2_full;
  logic slot2_waiting;
  logic slot2_in_range;
  logic c_take;
  logic slot2_free_next;

  assign c_take = c_valid & c_ready;
  assign slot2_free_next = ~(slot2_full | slot2_waiting) | c_take;

  // Compare cycle: the walk must be at rest and slot 2 free by the decide cycle
  logic walk_ready;
  logic compare_cycle;
  logic compare_done;

  assign walk_ready = walk_phase == WALK_IDLE;
  assign compare_cycle = slot1_full & ~slot1_decide & walk_ready & ~build_start;
  assign compare_done = compare_cycle & slot2_free_next;

  // Key compares
  logic key_past_current;
  logic key_from_current;
  logic key_from_next;
  logic key_before_next_end;

  assign key_past_current = ~current_valid | (slot1_key >= current_end);
  assign key_from_current = slot1_key >= current_start;
  assign key_from_next = slot1_key >= next_start;
  assign key_before_next_end = slot1_key < next_end;

  // Sequence compares against the entries held in registers
  logic [55:0] selected_slot_seq;
  logic        selected_slot_valid;
  logic        hit_current_first;
  logic        hit_current_second;
  logic        hit_next_first;
  logic        hit_next_second;

  always_comb begin
    selected_slot_seq = '0;
    selected_slot_valid = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      if (slot1_stripe == 6'(j)) begin
        selected_slot_seq = slot_seq[j];
        selected_slot_valid = slot_valid[j];
      end
    end
  end

  assign hit_current_first = (current_first_stripe == slot1_stripe) & (slot1_seq < current_first_seq);
  assign hit_current_second = current_second_valid & (current_second_stripe == slot1_stripe) & (slot1_seq < current_second_seq);
  assign hit_next_first = (next_stripe == slot1_stripe) & (slot1_seq < next_seq);
  assign hit_next_second = next_second_member & (next_second_stripe == slot1_stripe) & (slot1_seq < next_second_seq);

  // Register the compare results
  logic        flag_advance;
  logic        flag_from_current;
  logic        flag_from_next;
  logic        flag_before_next_end;
  logic        flag_hit_current;
  logic        flag_hit_next;
  logic [55:0] flag_slot_seq;
  logic        flag_slot_valid;

  always_ff @(posedge clk) begin
    if (compare_done) begin
      flag_advance <= key_past_current;
      flag_from_current <= key_from_current;
      flag_from_next <= key_from_next;
      flag_before_next_end <= key_before_next_end;
      flag_hit_current <= hit_current_first | hit_current_second;
      flag_hit_next <= hit_next_first | hit_next_second;
      flag_slot_seq <= selected_slot_seq;
      flag_slot_valid <= selected_slot_valid;
    end
  end

  // Decide cycle
  logic decide_cycle;
  logic search_record;
  logic advance;
  logic land;
  logic skip;
  logic stay;
  logic skip_coming;

  assign decide_cycle = slot1_full & slot1_decide;
  assign search_record = search & ~slot1_end;
  assign advance = search_record & flag_advance & next_valid;
  assign land = advance & flag_before_next_end;
  assign skip = advance & ~flag_before_next_end;
  assign stay = ~advance;
  assign enter = decide_cycle & advance;
  assign slot1_leave = decide_cycle & ~skip;
  assign skip_coming = search_record & key_past_current & next_valid & ~key_before_next_end;

  // Hits among the entries shown at the memory outputs, for the record in
  // slot 1 while it decides or in slot 2 while it waits
  logic [5:0]  hit_stripe;
  logic [55:0] hit_seq;
  logic        bank_hit [2];
  logic        fill_bank [2];
  logic        shown_hit;

  assign hit_stripe = slot2_waiting ? c_stripe : slot1_stripe;
  assign hit_seq = slot2_waiting ? c_record[127:72] : slot1_seq;

  for (genvar b = 0; b < 2; b++) begin : g_bank_hit
    assign fill_bank[b] = (first_bank == 1'(b)) ? fill_first : fill_second;
    assign bank_hit[b] = fill_bank[b] & (bank_stripe[b] == hit_stripe) & (hit_seq < bank_seq[b]);
  end

  assign shown_hit = bank_hit[0] | bank_hit[1];

  // The walk is at rest once the first two entries of the following
  // fragment are held
  logic walk_settles;
  logic covered_now;

  assign walk_settles = walk_phase_next == WALK_IDLE;
  assign covered_now = stay ? (~flag_advance & flag_from_current & (flag_hit_current | (flag_slot_valid & (slot1_seq < flag_slot_seq))))
                            : (flag_from_next & (flag_hit_next | shown_hit));

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      slot1_full <= 1'b0;
      slot1_decide <= 1'b0;
      s_ready <= 1'b0;
      slot2_full <= 1'b0;
      slot2_waiting <= 1'b0;
    end else begin
      slot1_full <= (slot1_full & ~slot1_leave) | s_take;
      if (compare_done) begin
        slot1_decide <= 1'b1;
      end else if (decide_cycle) begin
        slot1_decide <= 1'b0;
      end

      // Offer slot 1 when it is empty or its record leaves for certain
      s_ready <= ~((slot1_full & ~slot1_leave) | s_take) | (compare_done & ~skip_coming);

      if (slot1_leave) begin
        slot2_full <= ~(land & ~walk_settles);
        slot2_waiting <= land & ~walk_settles;
      end else if (slot2_waiting & walk_settles) begin
        slot2_full <= 1'b1;
        slot2_waiting <= 1'b0;
      end else if (c_take) begin
        slot2_full <= 1'b0;
      end
    end
  end

  // Slot 2 contents
  logic slot2_clk;

  qcmp_clock_gate u_gate_slot2 (
    .clk         (clk),
    .enable      (slot1_leave),
    .test_enable (scan_en),
    .gated_clk   (slot2_clk)
  );

  always_ff @(posedge slot2_clk) begin
    c_record <= slot1_record;
    c_stripe <= slot1_stripe;
    c_end <= slot1_end;
  end

  always_ff @(posedge clk) begin
    if (slot1_leave) begin
      c_covered <= search_record & covered_now;
      slot2_in_range <= flag_from_next;
    end else if (slot2_waiting) begin
      c_covered <= c_covered | (slot2_in_range & shown_hit);
    end
  end

  assign c_valid = slot2_full;

  // Current fragment and its stripe table

  logic current_clk;

  qcmp_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (enter),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_start <= next_start;
    current_end <= next_end;
    current_first_seq <= next_seq;
    current_first_stripe <= next_stripe;
    current_second_seq <= next_second_seq;
    current_second_stripe <= next_second_stripe;
    current_second_valid <= next_second_member;
  end

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      current_valid <= 1'b0;
    end else if (enter) begin
      current_valid <= 1'b1;
    end
  end

  // Fill one table slot per stripe from the entries beyond the first two
  logic [SLOTS-1:0] slot_write;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic        target [2];
    logic        slot_clk;
    logic [55:0] seq_value;

    for (genvar b = 0; b < 2; b++) begin : g_target
      assign target[b] = fill_bank[b] & (bank_stripe[b] == 6'(j));
    end

    assign slot_write[j] = target[0] | target[1];

    qcmp_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (slot_write[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      seq_value <= target[0] ? bank_seq[0] : bank_seq[1];
    end

    assign slot_seq[j] = seq_value;
  end

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      slot_valid <= '0;
    end else if (enter) begin
      slot_valid <= slot_write;
    end else begin
      slot_valid <= slot_valid | slot_write;
    end
  end

  // Read schedule

  // The compare cycle reads the pair after the next fragment's first entry,
  // or after its second when that one belongs to the fragment too. Each walk
  // step reads the following pair before it knows whether the walk goes on,
  // so the memory pins never wait for the memory outputs.
  logic compare_read;

  assign compare_read = compare_cycle & search_record;
  assign read_issue = build_start | walk_step | compare_read;

  // Each read source keeps its pair index and bank addresses in registers.
  // The values for the pair after it are formed from those registers beside
  // the source select, so no adder follows the select.
  logic [9:0] shown_plus [1:4];
  logic [9:0] source_index [3];
  logic [7:0] source_address [3][2];
  logic [1:0] source;

  for (genvar k = 1; k <= 4; k++) begin : g_shown_plus
    assign shown_plus[k] = shown_index + 10'(k);
  end

  assign source_index[0] = '0;
  assign source_index[1] = walk_index;
  assign source_index[2] = compare_index[next_second_member];
  assign source_address[0][0] = '0;
  assign source_address[0][1] = '0;
  assign source_address[1][0] = walk_address[0];
  assign source_address[1][1] = walk_address[1];
  assign source_address[2][0] = compare_address[next_second_member][0];
  assign source_address[2][1] = compare_address[next_second_member][1];

  always_comb begin
    if (build_start) begin
      source = 2'd0;
    end else if (walk_step) begin
      source = 2'd1;
    end else begin
      source = 2'd2;
    end
  end

  assign read_index = source_index[source];

  for (genvar b = 0; b < 2; b++) begin : g_read_address
    assign read_address[b] = source_address[source][b];
  end

  // Values for the pair after each source
  logic [9:0] after_index [3];
  logic [7:0] after_address [3][2];
  logic       source_in_list [3][2];

  for (genvar k = 0; k < 3; k++) begin : g_source
    assign after_index[k] = source_index[k] + 10'd2;
    assign source_in_list[k][0] = source_index[k] < stored;
    assign source_in_list[k][1] = (source_index[k] + 10'd1) < stored;
    for (genvar b = 0; b < 2; b++) begin : g_bank_after
      assign after_address[k][b] = source_address[k][b] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      walk_index <= after_index[source];
      walk_address[0] <= after_address[source][0];
      walk_address[1] <= after_address[source][1];
      shown_index <= read_index;
      shown_in_list[0] <= source_in_list[source][0];
      shown_in_list[1] <= source_in_list[source][1];
    end
    // The next fragment's first entry is the shown entry or the one after
    // it, and only that choice waits for the memory outputs.
    if (load_next) begin
      compare_index[0] <= load_next_from_second ? shown_plus[2] : shown_plus[1];
      compare_index[1] <= load_next_from_second ? shown_plus[3] : shown_plus[2];
      compare_address[0][0] <= load_next_from_second ? shown_plus[3][8:1] : shown_plus[2][8:1];
      compare_address[0][1] <= load_next_from_second ? shown_plus[2][8:1] : shown_plus[1][8:1];
      compare_address[1][0] <= load_next_from_second ? shown_plus[4][8:1] : shown_plus[3][8:1];
      compare_address[1][1] <= load_next_from_second ? shown_plus[3][8:1] : shown_plus[2][8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      shown <= 1'b0;
    end else begin
      shown <= read_issue;
    end
  end

endmodule
