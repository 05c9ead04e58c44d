// ------------------------------------------------------------------------
// wme_ingress.sv
// Input register, sample decision and subsample map walk
// ------------------------------------------------------------------------
module wme_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // stream input
  input  logic        s_axis_tvalid,
  input  logic [15:0] s_axis_tdata,
  input  logic [5:0]  s_axis_tuser,
  input  logic        s_axis_tlast,

  // control and status
  input  logic        sync_next,
  input  logic        edit_enable,
  output logic        in_sync,
  output logic        edits_quiesced,

  // host bus
  input  logic        host_request,
  input  logic        host_write,
  input  logic [15:0] host_address,
  // map entry word 1 carries 9 bits; the rest is reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] host_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] host_wdata_low,
  output logic        host_done,
  output logic [31:0] host_rdata,

  // sample start, cycle 0
  output logic        read_start,
  output logic [5:0]  read_context,

  // sample start, cycle 1
  output logic        start_any,
  output logic        start_candidate,
  output logic        start_idle,
  output logic        cold_start,
  output logic        start_warm,
  output logic [3:0]  start_seq,

  // sample start, cycle 2
  output logic        stage2_start,
  output logic        stage2_warm,
  output logic        stage2_cold,
  output logic [3:0]  stage2_seq,
  output logic [5:0]  stage2_context,
  output logic        stage2_iv16,
  output logic        stage2_end,

  // map totals and write-back, cycles 3 to 6
  output logic [2:0]  stage3_blocks_floor,
  output logic        stage4_start,
  output logic [22:0] stage4_blocks,
  output logic [1:0]  writeback_request,
  output logic        stage6_start,
  output logic        stage6_processed,
  output logic [1:0]  writeback_enable,

  // head refresh
  output logic        refresh_request,
  output logic [5:0]  refresh_context,
  output logic        refresh_key,
  input  logic        refresh_start,
  input  logic [5:0]  refresh_start_context,
  input  logic        refresh_start_key,
  input  logic        refresh_abort,
  input  logic        refresh_done,

  // key RAM writes: a commit in the RAM port this cycle, landed writes
  // of the cycle before
  input  logic        commit_write,
  input  logic        commit_landed,
  input  logic [5:0]  commit_context,
  input  logic        commit_key,
  input  logic        commit_iv16,
  input  logic [1:0]  writeback_landed,
  input  logic [11:0] landed_context,

  // beat to the datapath, cycle 1
  output logic        stage1_valid,
  output logic [15:0] stage1_data,
  output logic [5:0]  stage1_context,
  output logic        stage1_last,

  // beat to the partition, cycle 3
  output logic        beat_valid,
  output logic        beat_first,
  output logic [5:0]  beat_context,
  output logic        beat_parity,
  output logic        beat_edit,
  output logic [16:0] beat_position,

  // beat to the keystream buffers and datapath, cycle 8
  output logic        stage8_valid,
  output logic        stage8_first,
  output logic        stage8_last,
  output logic [3:0]  stage8_seq,
  output logic        stage8_cold,
  output logic        stage8_processed,
  output logic [1:0]  stage8_protected,
  output logic [25:0] stage8_index0,
  output logic [25:0] stage8_index1,
  output logic [21:0] stage8_free_block,

  // beats passed unprocessed, cycle 12
  input  logic        passed_valid,
  input  logic [5:0]  passed_context,

  // memory BIST
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_compare,
  input  logic [7:0]  bist_address,
  input  logic        bist_background,
  output logic [1:0]  bist_fail
);

  // context of the latest sample start, sequence number at stage 6
  logic [5:0]  previous_context_q;
  logic [3:0]  stage6_seq;

  // ----------------------------------------------------------------------
  // Input sync and sample framing
  // ----------------------------------------------------------------------
  logic        in_sync_q;
  logic        expect_first_q;
  logic [3:0]  start_gap_q;
  logic [25:0] next_position_q;
  logic [15:0] dropped_count_q;
  logic        dropped_q;

  logic        port_beat;
  logic        port_first;
  logic        port_ready_q;
  logic        in_sync_next;
  logic        expect_first_next;
  logic        gap_full_next;
  logic        port_candidate;
  logic        port_drop;
  logic [25:0] position_increment;
  logic [25:0] position_plus1;

  assign port_beat = s_axis_tvalid && in_sync_q;
  assign port_first = port_beat && expect_first_q;
  assign port_candidate = s_axis_tvalid && port_ready_q && !bist_active;
  assign port_drop = s_axis_tvalid && !in_sync_q;

  wme_adder #(.WIDTH(26)) u_position_plus1 (
    .first    (next_position_q),
    .second   (26'd0),
    .carry_in (1'b1),
    .sum      (position_plus1)
  );

  assign position_increment = &next_position_q ? next_position_q : position_plus1;

  assign read_start = port_candidate;
  assign read_context = s_axis_tuser;
  assign in_sync = in_sync_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_sync_q      <= 1'b0;
      expect_first_q <= 1'b1;
    end else if (sync_next) begin
      in_sync_q      <= 1'b1;
      expect_first_q <= 1'b1;
    end else if (port_drop && s_axis_tlast) begin
      in_sync_q      <= 1'b1;
      expect_first_q <= 1'b1;
    end else if (port_beat) begin
      expect_first_q <= s_axis_tlast;
    end
  end

  // A beat would start a candidate sample next cycle; registered so that
  // the RAM address select is one gate behind the port.
  always_comb begin
    in_sync_next = in_sync_q;
    expect_first_next = expect_first_q;
    if (sync_next || (port_drop && s_axis_tlast)) begin
      in_sync_next = 1'b1;
      expect_first_next = 1'b1;
    end else if (port_beat) begin
      expect_first_next = s_axis_tlast;
    end
    gap_full_next = !port_first && (start_gap_q[3] || start_gap_q == 4'd7);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready_q <= 1'b0;
    end else begin
      port_ready_q <= in_sync_next && expect_first_next && gap_full_next;
    end
  end

  // cycles since the last sample start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_gap_q <= 4'd8;
    end else begin
      if (port_first) begin
        start_gap_q <= 4'd1;
      end else if (!start_gap_q[3]) begin
        start_gap_q <= start_gap_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_position_q <= 26'd0;
    end else if (port_first) begin
      next_position_q <= 26'd1;
    end else if (port_beat) begin
      next_position_q <= position_increment;
    end
  end

  // counted a cycle late, to keep the port out of the carry chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q       <= 1'b0;
      dropped_count_q <= 16'd0;
    end else begin
      dropped_q <= port_drop;
      if (dropped_q && !(&dropped_count_q)) begin
        dropped_count_q <= dropped_count_q + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage 1: input register
  // ----------------------------------------------------------------------
  logic        stage1_first;
  logic        stage1_candidate;
  logic        stage1_same_context;
  logic [25:0] stage1_position;
  logic [5:0]  decision_context_q;
  logic [63:0] decision_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid     <= 1'b0;
      stage1_first     <= 1'b0;
      stage1_candidate <= 1'b0;
    end else begin
      stage1_valid     <= port_beat;
      stage1_first     <= port_first;
      stage1_candidate <= port_candidate;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data         <= s_axis_tdata;
    stage1_context      <= s_axis_tuser;
    stage1_last         <= s_axis_tlast;
    stage1_same_context <= s_axis_tuser == previous_context_q;
    stage1_position     <= port_first ? 26'd0 : next_position_q;
  end

  // Separate copy of the context for the cycle-1 lookups, loaded only for
  // a candidate so that it is never merged with stage1_context and keeps
  // its own small fan-out.
  always_ff @(posedge clk) begin
    if (port_candidate) begin
      decision_context_q <= s_axis_tuser;
    end
  end

  // The context is also decoded on the way in, so that the cold lookup in
  // cycle 1 is an AND-OR of flops rather than a 64-way mux.
  always_ff @(posedge clk) begin
    for (int number = 0; number < 64; number++) begin
      decision_select_q[number] <= s_axis_tuser == number[5:0];
    end
  end

  // ----------------------------------------------------------------------
  // Per-context flags and counts
  // ----------------------------------------------------------------------
  logic [63:0]      iv16_q;
  logic [1:0][63:0] host_write_q;
  logic [1:0][63:0] refresh_pending_q;
  logic [1:0][63:0] head_valid_q;
  logic [1:0][63:0] map_ready_q;
  logic [63:0][3:0] sample_count_q;
  logic [63:0][7:0] unprocessed_count_q;

  logic [63:0]      parity_vector;
  logic [63:0]      cold_ready_vector;
  logic [63:0]      cold_ready_q;

  always_comb begin
    for (int number = 0; number < 64; number++) begin
      parity_vector[number] = sample_count_q[number][0];
    end
  end

  // map_ready of the next sample's half and both head_valid, registered
  // from the next state of the flags
  assign cold_ready_vector = cold_ready_q;

  // ----------------------------------------------------------------------
  // Sample decision, cycle 1
  // ----------------------------------------------------------------------
  logic       stage1_parity;
  logic       stage1_warm_ready;
  logic       stage1_cold_ready;
  logic       decide_warm;
  logic       decide_cold;
  logic       stage1_sample_start;
  logic       stage1_processed;
  logic       stage1_cold;
  logic       stage1_edit;
  logic       stage1_beat_parity;
  logic [3:0] stage1_seq;

  logic       previous_processed_q;
  logic [3:0] current_seq_q;
  logic       sample_processed_q;
  logic       sample_cold_q;
  logic       sample_edit_q;
  logic       sample_parity_q;
  logic       edit_open_q;

  logic       latest_warm_ready_q;
  logic       decision_parity;
  logic [4:0] processed_gap_q;
  logic       stage1_idle;

  assign stage1_parity = parity_vector[stage1_context];
  assign decision_parity = parity_vector[decision_context_q];
  assign stage1_warm_ready = latest_warm_ready_q;
  assign stage1_cold_ready = |(decision_select_q & cold_ready_vector);

  // A cold start frees every keystream slot, so it waits until 16 cycles
  // have passed without a beat of a processed sample. Beats that pass
  // unprocessed use no slot and do not count, so that a context whose
  // sample was not processed can start cold again without an idle gap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      processed_gap_q <= 5'd0;
    end else if (stage1_valid && stage1_processed) begin
      processed_gap_q <= 5'd0;
    end else if (!processed_gap_q[4]) begin
      processed_gap_q <= processed_gap_q + 5'd1;
    end
  end

  assign stage1_idle = processed_gap_q[4];

  assign decide_warm = stage1_candidate && previous_processed_q && stage1_same_context && stage1_warm_ready;
  assign decide_cold = stage1_candidate && !decide_warm && stage1_idle && stage1_cold_ready;
  assign stage1_sample_start = stage1_valid && stage1_first;

  assign stage1_processed = stage1_first ? decide_warm || decide_cold : sample_processed_q;
  assign stage1_cold = stage1_first ? decide_cold : sample_cold_q;
  assign stage1_edit = stage1_first ? edit_enable && (decide_warm || decide_cold) : sample_edit_q;
  assign stage1_beat_parity = stage1_first ? stage1_parity : sample_parity_q;
  assign stage1_seq = stage1_first ? current_seq_q + 4'd1 : current_seq_q;

  assign start_any = stage1_sample_start;
  assign start_candidate = stage1_candidate;
  assign start_idle = stage1_candidate && stage1_idle;
  assign cold_start = decide_cold;
  assign start_warm = decide_warm;
  assign start_seq = stage1_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_processed_q <= 1'b0;
      previous_context_q   <= 6'd0;
      current_seq_q        <= 4'd0;
      sample_processed_q   <= 1'b0;
      sample_cold_q        <= 1'b0;
      sample_edit_q        <= 1'b0;
      sample_parity_q      <= 1'b0;
    end else if (stage1_sample_start) begin
      previous_processed_q <= decide_warm || decide_cold;
      previous_context_q   <= stage1_context;
      current_seq_q        <= stage1_seq;
      sample_processed_q   <= decide_warm || decide_cold;
      sample_cold_q        <= decide_cold;
      sample_edit_q        <= stage1_edit;
      sample_parity_q      <= stage1_parity;
    end else if (stage6_start && !stage6_processed && stage6_seq == current_seq_q) begin
      previous_processed_q <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2
  // ----------------------------------------------------------------------
  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_candidate;
  logic        stage2_processed;
  logic        stage2_cold_beat;
  logic        stage2_edit;
  logic        stage2_parity;
  logic [25:0] stage2_position;
  logic        stage2_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid     <= 1'b0;
      stage2_first     <= 1'b0;
      stage2_candidate <= 1'b0;
    end else begin
      stage2_valid     <= stage1_valid;
      stage2_first     <= stage1_sample_start;
      stage2_candidate <= stage1_candidate;
    end
  end

  always_ff @(posedge clk) begin
    stage2_processed <= stage1_processed;
    stage2_cold_beat <= stage1_cold;
    stage2_edit      <= stage1_edit;
    stage2_parity    <= stage1_beat_parity;
    stage2_seq       <= stage1_seq;
    stage2_context   <= stage1_context;
    stage2_position  <= stage1_position;
    stage2_last      <= stage1_last;
    stage2_iv16      <= iv16_q[stage1_context];
  end

  assign stage2_start = stage2_candidate;
  assign stage2_end = stage2_valid && stage2_last;
  assign stage2_warm = stage2_candidate && stage2_processed && !stage2_cold_beat;
  assign stage2_cold = stage2_candidate && stage2_cold_beat;

  // ----------------------------------------------------------------------
  // Beat to the partition, stage 3
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= stage2_valid;
      beat_first <= stage2_first;
    end
  end

  always_ff @(posedge clk) begin
    beat_context  <= stage2_context;
    beat_parity   <= stage2_parity;
    beat_edit     <= stage2_edit;
    beat_position <= |stage2_position[25:17] ? 17'h1ffff : stage2_position[16:0];
  end

  // ----------------------------------------------------------------------
  // Subsample map RAMs
  // ----------------------------------------------------------------------
  // Entries 4p and 4p+1 are read in cycle 1 and entries 4p+2 and 4p+3 in
  // cycle 2, both addressed from registers.
  logic        map_write_pending_q;
  logic        map_write_go;
  logic [1:0]  map_enable;
  logic        map_write;
  logic [7:0]  map_address;
  logic [63:0] map_write_data;
  logic [63:0] map_read_data [2];
  logic [5:0]  map_write_context;
  logic [2:0]  map_write_entry;
  logic        map_write_sets_ready;

  assign map_write_context = host_address[11:6];
  assign map_write_entry = host_address[5:3];
  assign map_write_sets_ready = host_wdata[8] || map_write_entry[1:0] == 2'd3;
  assign map_write_go = map_write_pending_q && !stage1_candidate && !stage2_candidate;
  assign map_write_data = {23'd0, host_wdata[8:0], host_wdata_low};
  assign map_write = !stage1_candidate && !stage2_candidate;

  always_comb begin
    if (stage1_candidate) begin
      map_address = {decision_context_q, decision_parity, 1'b0};
    end else if (stage2_candidate) begin
      map_address = {stage2_context, stage2_parity, 1'b1};
    end else begin
      map_address = {map_write_context, map_write_entry[2:1]};
    end
    for (int macro = 0; macro < 2; macro++) begin
      map_enable[macro] = stage1_candidate || stage2_candidate
                        || (map_write_go && map_write_entry[0] == macro[0]);
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_map
    wme_sram_map u_map (
      .clk             (clk),
      .rst_n           (rst_n),
      .enable          (map_enable[macro]),
      .write           (map_write),
      .address         (map_address),
      .write_data      (map_write_data),
      .read_data       (map_read_data[macro]),
      .bist_active     (bist_active),
      .bist_clear      (bist_clear),
      .bist_write      (bist_write),
      .bist_compare    (bist_compare),
      .bist_address    (bist_address),
      .bist_background (bist_background),
      .bist_fail       (bist_fail[macro])
    );
  end

  // ----------------------------------------------------------------------
  // Map sums, stages 2 to 4
  // ----------------------------------------------------------------------
  // Every sum is a 27-bit prefix adder; three operands pass a carry-save
  // step first.
  function automatic logic [53:0] carry_save(input logic [26:0] first, input logic [26:0] second,
                                             input logic [26:0] third);
    carry_save[26:0] = first ^ second ^ third;
    carry_save[53:27] = {(first[25:0] & second[25:0]) | (first[25:0] & third[25:0])
                         | (second[25:0] & third[25:0]), 1'b0};
  endfunction

  // Protected range i runs from bound 2i to bound 2i+1: the clear bytes
  // through entry i plus the protected bytes before it, and that plus
  // entry i's own. Entries after the one with LAST count as empty.
  logic [40:0] stage2_entry [2];

  assign stage2_entry[0] = map_read_data[0][40:0];
  assign stage2_entry[1] = map_read_data[1][40:0];

  // stage 2: entries 0 and 1, straight from the macros
  logic        stage2_keep1;
  logic        stage2_keep2;
  logic [15:0] stage2_clear1;
  logic [23:0] stage2_protected1;

  assign stage2_keep1 = !stage2_entry[0][40];
  assign stage2_keep2 = stage2_keep1 && !stage2_entry[1][40];
  assign stage2_clear1 = stage2_keep1 ? stage2_entry[1][15:0] : 16'd0;
  assign stage2_protected1 = stage2_keep1 ? stage2_entry[1][39:16] : 24'd0;

  logic [16:0] stage2_clear01_sum;
  logic [24:0] stage2_protected01_sum;
  logic [24:0] stage2_bound1_sum;

  wme_adder #(.WIDTH(17)) u_stage2_clear01 (
    .first    ({1'd0, stage2_entry[0][15:0]}),
    .second   ({1'd0, stage2_clear1}),
    .carry_in (1'b0),
    .sum      (stage2_clear01_sum)
  );

  wme_adder #(.WIDTH(25)) u_stage2_protected01 (
    .first    ({1'd0, stage2_entry[0][39:16]}),
    .second   ({1'd0, stage2_protected1}),
    .carry_in (1'b0),
    .sum      (stage2_protected01_sum)
  );

  wme_adder #(.WIDTH(25)) u_stage2_bound1 (
    .first    ({9'd0, stage2_entry[0][15:0]}),
    .second   ({1'd0, stage2_entry[0][39:16]}),
    .carry_in (1'b0),
    .sum      (stage2_bound1_sum)
  );

  // Blocks used, capped at 4, without the full sum: any entry of 64
  // protected bytes or more already makes 4. Cycle 2 forms it from entries
  // 0 and 1 alone, a lower bound that the lane pool checks early blocks
  // against in cycle 3, and cycle 3 adds entries 2 and 3.
  function automatic logic [2:0] blocks_floor(input logic any_large, input logic [7:0] small_total);
    if (any_large || small_total > 8'd48) begin
      blocks_floor = 3'd4;
    end else if (small_total > 8'd32) begin
      blocks_floor = 3'd3;
    end else if (small_total > 8'd16) begin
      blocks_floor = 3'd2;
    end else if (|small_total) begin
      blocks_floor = 3'd1;
    end else begin
      blocks_floor = 3'd0;
    end
  endfunction

  logic       stage2_large;
  logic [7:0] stage2_small_total;

  assign stage2_large = |stage2_entry[0][39:22] || |stage2_protected1[23:6];
  assign stage2_small_total = {2'd0, stage2_entry[0][21:16]} + {2'd0, stage2_protected1[5:0]};

  logic        stage3_valid;
  logic        stage3_first;
  logic        stage3_start;
  logic        stage3_processed;
  logic        stage3_cold;
  logic [3:0]  stage3_seq;
  logic        stage3_last;
  logic [25:0] stage3_position;
  logic [40:0] stage3_entry [2];
  logic        stage3_keep2;
  logic [15:0] stage3_clear0;
  logic [16:0] stage3_clear01;
  logic [23:0] stage3_protected0;
  logic [24:0] stage3_protected01;
  logic [24:0] stage3_bound1;
  logic        stage3_large01;
  logic [7:0]  stage3_small01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_start <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_start <= stage2_candidate;
    end
  end

  always_ff @(posedge clk) begin
    stage3_processed <= stage2_processed;
    stage3_cold      <= stage2_cold_beat;
    stage3_seq       <= stage2_seq;
    stage3_last      <= stage2_last;
    stage3_position  <= stage2_position;
    if (stage2_candidate) begin
      stage3_keep2       <= stage2_keep2;
      stage3_clear0      <= stage2_entry[0][15:0];
      stage3_clear01     <= stage2_clear01_sum;
      stage3_protected0  <= stage2_entry[0][39:16];
      stage3_protected01 <= stage2_protected01_sum;
      stage3_bound1      <= stage2_bound1_sum;
      stage3_large01     <= stage2_large;
      stage3_small01     <= stage2_small_total;
    end
  end

  assign stage3_entry[0] = map_read_data[0][40:0];
  assign stage3_entry[1] = map_read_data[1][40:0];

  // stage 3: entries 2 and 3
  logic [15:0] stage3_clear2;
  logic [15:0] stage3_clear3;
  logic [23:0] stage3_protected2;
  logic [23:0] stage3_protected3;
  logic        stage3_keep3;
  // only the quotient of the round-up sum is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] stage3_blocks_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign stage3_keep3 = stage3_keep2 && !stage3_entry[0][40];
  assign stage3_clear2 = stage3_keep2 ? stage3_entry[0][15:0] : 16'd0;
  assign stage3_clear3 = stage3_keep3 ? stage3_entry[1][15:0] : 16'd0;
  assign stage3_protected2 = stage3_keep2 ? stage3_entry[0][39:16] : 24'd0;
  assign stage3_protected3 = stage3_keep3 ? stage3_entry[1][39:16] : 24'd0;

  logic       stage3_large;
  logic [7:0] stage3_small_total;

  assign stage3_large = stage3_large01 || |stage3_protected2[23:6] || |stage3_protected3[23:6];
  assign stage3_small_total = stage3_small01 + {2'd0, stage3_protected2[5:0]} + {2'd0, stage3_protected3[5:0]};

  always_ff @(posedge clk) begin
    if (stage2_candidate) begin
      stage3_blocks_floor <= blocks_floor(stage2_large, stage2_small_total);
    end else if (stage3_start) begin
      stage3_blocks_floor <= blocks_floor(stage3_large, stage3_small_total);
    end
  end

  // blocks used, ceil(P / 16)
  logic [53:0] stage3_protected_save;
  logic [53:0] stage3_blocks_save;
  logic [53:0] stage3_clear_save;
  logic [26:0] stage3_sum [6];

  assign stage3_protected_save = carry_save({2'd0, stage3_protected01}, {3'd0, stage3_protected2},
                                            {3'd0, stage3_protected3});
  assign stage3_blocks_save = carry_save(stage3_protected_save[26:0], stage3_protected_save[53:27], 27'd15);
  assign stage3_clear_save = carry_save({10'd0, stage3_clear01}, {11'd0, stage3_clear2}, {11'd0, stage3_clear3});

  // clear 0-2, clear 0-3, protected 0-2, protected total, blocks, bounds 2 and 3
  wme_adder #(.WIDTH(27)) u_stage3_clear012 (
    .first    ({10'd0, stage3_clear01}),
    .second   ({11'd0, stage3_clear2}),
    .carry_in (1'b0),
    .sum      (stage3_sum[0])
  );

  wme_adder #(.WIDTH(27)) u_stage3_clear0123 (
    .first    (stage3_clear_save[26:0]),
    .second   (stage3_clear_save[53:27]),
    .carry_in (1'b0),
    .sum      (stage3_sum[1])
  );

  wme_adder #(.WIDTH(27)) u_stage3_protected012 (
    .first    ({2'd0, stage3_protected01}),
    .second   ({3'd0, stage3_protected2}),
    .carry_in (1'b0),
    .sum      (stage3_sum[2])
  );

  wme_adder #(.WIDTH(27)) u_stage3_protected_total (
    .first    (stage3_protected_save[26:0]),
    .second   (stage3_protected_save[53:27]),
    .carry_in (1'b0),
    .sum      (stage3_sum[3])
  );

  wme_adder #(.WIDTH(27)) u_stage3_blocks (
    .first    (stage3_blocks_save[26:0]),
    .second   (stage3_blocks_save[53:27]),
    .carry_in (1'b0),
    .sum      (stage3_blocks_sum)
  );

  wme_adder #(.WIDTH(27)) u_stage3_bound2 (
    .first    ({10'd0, stage3_clear01}),
    .second   ({3'd0, stage3_protected0}),
    .carry_in (1'b0),
    .sum      (stage3_sum[4])
  );

  wme_adder #(.WIDTH(27)) u_stage3_bound3 (
    .first    ({10'd0, stage3_clear01}),
    .second   ({2'd0, stage3_protected01}),
    .carry_in (1'b0),
    .sum      (stage3_sum[5])
  );


  logic        stage4_valid;
  logic        stage4_first;
  logic        stage4_processed;
  logic        stage4_cold;
  logic [3:0]  stage4_seq;
  logic        stage4_last;
  logic [25:0] stage4_position;
  logic [17:0] stage4_clear012;
  logic [17:0] stage4_clear0123;
  logic [25:0] stage4_protected01;
  logic [25:0] stage4_protected012;
  logic [25:0] stage4_protected_total;
  logic [26:0] stage4_bound [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_first <= 1'b0;
      stage4_start <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_first <= stage3_first;
      stage4_start <= stage3_start;
    end
  end

  always_ff @(posedge clk) begin
    stage4_processed <= stage3_processed;
    stage4_cold      <= stage3_cold;
    stage4_seq       <= stage3_seq;
    stage4_last      <= stage3_last;
    stage4_position  <= stage3_position;
    if (stage3_start) begin
      stage4_clear012        <= stage3_sum[0][17:0];
      stage4_clear0123       <= stage3_sum[1][17:0];
      stage4_protected01     <= {1'b0, stage3_protected01};
      stage4_protected012    <= stage3_sum[2][25:0];
      stage4_protected_total <= stage3_sum[3][25:0];
      stage4_blocks          <= stage3_blocks_sum[26:4];
      stage4_bound[0]        <= {11'd0, stage3_clear0};
      stage4_bound[1]        <= {2'd0, stage3_bound1};
      stage4_bound[2]        <= stage3_sum[4];
      stage4_bound[3]        <= stage3_sum[5];
    end
  end

  // stage 4: remaining bounds and the short-map check
  logic [25:0] stage4_position_next;

  wme_adder #(.WIDTH(26)) u_stage4_position_next (
    .first    (stage4_position),
    .second   (26'd0),
    .carry_in (1'b1),
    .sum      (stage4_position_next)
  );

  logic [26:0] stage4_bound_high [4];
  logic        stage4_short;

  logic [17:0] stage4_clear_operand [4];
  logic [25:0] stage4_protected_operand [4];

  assign stage4_clear_operand[0] = stage4_clear012;
  assign stage4_clear_operand[1] = stage4_clear012;
  assign stage4_clear_operand[2] = stage4_clear0123;
  assign stage4_clear_operand[3] = stage4_clear0123;
  assign stage4_protected_operand[0] = stage4_protected01;
  assign stage4_protected_operand[1] = stage4_protected012;
  assign stage4_protected_operand[2] = stage4_protected012;
  assign stage4_protected_operand[3] = stage4_protected_total;

  for (genvar bound = 0; bound < 4; bound++) begin : g_bound_high
    wme_adder #(.WIDTH(27)) u_bound (
      .first    ({9'd0, stage4_clear_operand[bound]}),
      .second   ({1'd0, stage4_protected_operand[bound]}),
      .carry_in (1'b0),
      .sum      (stage4_bound_high[bound])
    );
  end
  assign stage4_short = !(|stage4_clear0123[17:4]) && !(|stage4_protected_total[25:4])
                      && {1'b0, stage4_clear0123[3:0]} + {1'b0, stage4_protected_total[3:0]} < 5'd16;

  // ----------------------------------------------------------------------
  // Stage 5: per-sample bounds and byte comparison
  // ----------------------------------------------------------------------
  logic        stage5_valid;
  logic        stage5_first;
  logic        stage5_start;
  logic        stage5_processed;
  logic        stage5_cold;
  logic [3:0]  stage5_seq;
  logic        stage5_last;
  logic [25:0] stage5_position;
  logic [25:0] stage5_position_next;
  logic [26:0] sample_bound_q [8];
  logic        sample_short_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_first <= 1'b0;
      stage5_start <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_first <= stage4_first;
      stage5_start <= stage4_start;
    end
  end

  always_ff @(posedge clk) begin
    stage5_processed     <= stage4_processed;
    stage5_cold          <= stage4_cold;
    stage5_seq           <= stage4_seq;
    stage5_last          <= stage4_last;
    stage5_position      <= stage4_position;
    stage5_position_next <= stage4_position_next;
    if (stage4_start) begin
      for (int bound = 0; bound < 4; bound++) begin
        sample_bound_q[bound]     <= stage4_bound[bound];
        sample_bound_q[bound + 4] <= stage4_bound_high[bound];
      end
      sample_short_q <= stage4_short;
    end
  end

  // Byte x = 2b + n of beat b is at or past bound B when b > B/2, or when
  // b = B/2 and the remainder allows it, so only the beat number is compared.
  logic [7:0] stage5_past0;
  logic [7:0] stage5_past1;
  logic       stage5_ends_here;

  for (genvar bound = 0; bound < 8; bound++) begin : g_past
    logic greater;
    logic equal;

    wme_compare #(.WIDTH(26)) u_compare (
      .first   (stage5_position),
      .second  (sample_bound_q[bound][26:1]),
      .greater (greater),
      .equal   (equal)
    );

    assign stage5_past1[bound] = greater || equal;
    assign stage5_past0[bound] = greater || (equal && !sample_bound_q[bound][0]);
  end

  assign stage5_ends_here = !sample_bound_q[7][0] && stage5_position_next == sample_bound_q[7][26:1];

  // ----------------------------------------------------------------------
  // Stage 6: byte class, keystream index and write-back
  // ----------------------------------------------------------------------
  logic        stage6_valid;
  logic        stage6_first;
  logic        stage6_cold;
  logic        stage6_last;
  logic        stage6_ends_here;
  logic [7:0]  stage6_past0;
  logic [7:0]  stage6_past1;
  logic [25:0] index_q;
  logic [15:0] mismatch_count_q;
  logic [1:0]  sample_cancel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      stage6_first <= 1'b0;
      stage6_start <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
      stage6_first <= stage5_first;
      stage6_start <= stage5_start;
    end
  end

  always_ff @(posedge clk) begin
    stage6_processed <= stage5_processed && !sample_short_q;
    stage6_cold      <= stage5_cold;
    stage6_seq       <= stage5_seq;
    stage6_last      <= stage5_last;
    stage6_ends_here <= stage5_ends_here;
    stage6_past0     <= stage5_past0;
    stage6_past1     <= stage5_past1;
  end

  // A commit in the RAM port after the sample start cancels that key's
  // write-back; the commit wins when both fall in cycle 1. The write-back
  // is requested in cycle 5 and written in cycle 6 from the pool's write
  // register.
  logic [5:0] writeback_context_q;
  logic [5:0] cancel_context;
  logic [1:0] commit_hit;
  logic [1:0] writeback_enable_q;

  assign cancel_context = stage1_candidate ? decision_context_q : writeback_context_q;

  always_ff @(posedge clk) begin
    if (stage1_candidate) begin
      writeback_context_q <= decision_context_q;
    end
  end

  always_comb begin
    for (int key = 0; key < 2; key++) begin
      commit_hit[key] = commit_write && commit_key == key[0] && commit_context == cancel_context;
      writeback_request[key] = stage5_start && stage5_processed && !sample_short_q
                             && !sample_cancel_q[key] && !commit_hit[key];
    end
  end

  always_ff @(posedge clk) begin
    for (int key = 0; key < 2; key++) begin
      if (!rst_n) begin
        sample_cancel_q[key]    <= 1'b0;
        writeback_enable_q[key] <= 1'b0;
      end else begin
        sample_cancel_q[key]    <= (sample_cancel_q[key] && !stage1_candidate) || commit_hit[key];
        writeback_enable_q[key] <= writeback_request[key];
      end
    end
  end

  assign writeback_enable = writeback_enable_q;

  logic [1:0]  stage6_protected;
  logic [25:0] stage6_index_base;
  logic [25:0] stage6_index_plus1;
  logic [25:0] stage6_index_plus2;
  logic [25:0] stage6_index1;
  logic [25:0] stage6_index_after;

  assign stage6_protected[0] = |(stage6_past0 & ~{1'b0, stage6_past0[7:1]} & 8'b0101_0101);
  assign stage6_protected[1] = |(stage6_past1 & ~{1'b0, stage6_past1[7:1]} & 8'b0101_0101);
  assign stage6_index_base = stage6_first ? 26'd0 : index_q;
  logic [24:0] stage6_index_half_plus1;

  wme_adder #(.WIDTH(26)) u_index_plus1 (
    .first    (stage6_index_base),
    .second   (26'd0),
    .carry_in (1'b1),
    .sum      (stage6_index_plus1)
  );

  wme_adder #(.WIDTH(25)) u_index_plus2 (
    .first    (stage6_index_base[25:1]),
    .second   (25'd0),
    .carry_in (1'b1),
    .sum      (stage6_index_half_plus1)
  );

  assign stage6_index_plus2 = {stage6_index_half_plus1, stage6_index_base[0]};
  assign stage6_index1 = stage6_protected[0] ? stage6_index_plus1 : stage6_index_base;

  always_comb begin
    case (stage6_protected)
      2'b00:   stage6_index_after = stage6_index_base;
      2'b11:   stage6_index_after = stage6_index_plus2;
      default: stage6_index_after = stage6_index_plus1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= 26'd0;
    end else if (stage6_valid) begin
      index_q <= stage6_index_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_count_q <= 16'd0;
    end else if (stage6_valid && stage6_last && stage6_processed && !stage6_ends_here && !(&mismatch_count_q)) begin
      mismatch_count_q <= mismatch_count_q + 16'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Stages 7 and 8: beat to the keystream buffers
  // ----------------------------------------------------------------------
  logic        stage7_valid;
  logic        stage7_first;
  logic        stage7_last;
  logic [3:0]  stage7_seq;
  logic        stage7_cold;
  logic        stage7_processed;
  logic [1:0]  stage7_protected;
  logic [25:0] stage7_index0;
  logic [25:0] stage7_index1;
  logic [21:0] stage7_free_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage7_first <= 1'b0;
      stage8_valid <= 1'b0;
      stage8_first <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
      stage7_first <= stage6_first;
      stage8_valid <= stage7_valid;
      stage8_first <= stage7_first;
    end
  end

  always_ff @(posedge clk) begin
    stage7_last       <= stage6_last;
    stage7_seq        <= stage6_seq;
    stage7_cold       <= stage6_cold;
    stage7_processed  <= stage6_processed;
    stage7_protected  <= stage6_protected & {2{stage6_processed}};
    stage7_index0     <= stage6_index_base;
    stage7_index1     <= stage6_index1;
    stage7_free_block <= stage6_index_after[25:4];
    stage8_last       <= stage7_last;
    stage8_seq        <= stage7_seq;
    stage8_cold       <= stage7_cold;
    stage8_processed  <= stage7_processed;
    stage8_protected  <= stage7_protected;
    stage8_index0     <= stage7_index0;
    stage8_index1     <= stage7_index1;
    stage8_free_block <= stage7_free_block;
  end

  // ----------------------------------------------------------------------
  // Edits quiesced
  // ----------------------------------------------------------------------
  // Counts 12 cycles for the last edited beat to leave and 12 more.
  logic [4:0] quiesce_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edit_open_q     <= 1'b0;
      quiesce_count_q <= 5'd0;
    end else begin
      if (stage1_valid && stage1_edit) begin
        edit_open_q <= !stage1_last;
      end else if (stage1_sample_start) begin
        edit_open_q <= 1'b0;
      end
      if (stage1_valid && stage1_edit) begin
        quiesce_count_q <= 5'd23;
      end else if (|quiesce_count_q) begin
        quiesce_count_q <= quiesce_count_q - 5'd1;
      end
    end
  end

  assign edits_quiesced = !edit_enable && !edit_open_q && !(|quiesce_count_q);

  // ----------------------------------------------------------------------
  // Host bus: map writes and status reads
  // ----------------------------------------------------------------------
  logic        host_map;
  logic        host_context_status;
  logic        host_dropped;
  logic        host_mismatch;
  logic        host_read_pending_q;
  logic        host_done_q;
  logic [31:0] host_rdata_q;
  logic [5:0]  status_context;
  logic [31:0] status_word;
  logic        map_write_landed;

  assign host_map = host_address[15:12] == 4'h1;
  assign host_context_status = host_address[15:8] == 8'h40;
  assign host_dropped = host_address == 16'h0014;
  assign host_mismatch = host_address == 16'h0018;
  assign status_context = host_address[7:2];
  assign map_write_landed = map_write_go;

  always_comb begin
    status_word = 32'd0;
    if (host_context_status) begin
      status_word[3:0]   = sample_count_q[status_context];
      status_word[11:4]  = unprocessed_count_q[status_context];
      status_word[12]    = head_valid_q[0][status_context];
      status_word[13]    = head_valid_q[1][status_context];
      status_word[14]    = map_ready_q[0][status_context];
      status_word[15]    = map_ready_q[1][status_context];
      status_word[16]    = iv16_q[status_context];
      status_word[17]    = refresh_pending_q[0][status_context];
      status_word[18]    = refresh_pending_q[1][status_context];
    end else if (host_dropped) begin
      status_word[15:0] = dropped_count_q;
    end else if (host_mismatch) begin
      status_word[15:0] = mismatch_count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_write_pending_q <= 1'b0;
      host_read_pending_q <= 1'b0;
      host_done_q         <= 1'b0;
      host_rdata_q        <= 32'd0;
    end else begin
      host_done_q  <= 1'b0;
      host_rdata_q <= 32'd0;
      if (host_request && host_map && host_write && host_address[2]) begin
        map_write_pending_q <= 1'b1;
      end else if (map_write_go) begin
        map_write_pending_q <= 1'b0;
        host_done_q         <= 1'b1;
      end
      if (host_request && (host_context_status || host_dropped || host_mismatch)) begin
        host_read_pending_q <= 1'b1;
      end else if (host_read_pending_q) begin
        host_read_pending_q <= 1'b0;
        host_done_q         <= 1'b1;
        host_rdata_q        <= status_word;
      end
    end
  end

  assign host_done = host_done_q;
  assign host_rdata = host_rdata_q;

  // ----------------------------------------------------------------------
  // Head refresh tracking
  // ----------------------------------------------------------------------
  logic       refresh_busy_q;
  logic [5:0] refresh_busy_context_q;
  logic       refresh_busy_key_q;
  logic       refresh_stale_q;
  logic       refresh_reissue;
  logic       head_set_q;
  logic [5:0] head_set_context_q;
  logic       head_set_key_q;
  logic       flight_hit;
  logic       start_hit;

  // a commit or write-back of the refreshed entry makes the result stale
  assign flight_hit = (commit_landed && commit_context == refresh_busy_context_q && commit_key == refresh_busy_key_q)
                    || (writeback_landed[refresh_busy_key_q]
                        && landed_context[6 * refresh_busy_key_q +: 6] == refresh_busy_context_q);
  assign start_hit = (commit_landed && commit_context == refresh_start_context && commit_key == refresh_start_key)
                   || (writeback_landed[refresh_start_key]
                       && landed_context[6 * refresh_start_key +: 6] == refresh_start_context);
  assign refresh_reissue = refresh_busy_q && refresh_abort && !bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_busy_q  <= 1'b0;
      refresh_stale_q <= 1'b0;
      head_set_q      <= 1'b0;
    end else begin
      head_set_q <= refresh_busy_q && refresh_done && !refresh_stale_q && !flight_hit && !bist_active;
      if (refresh_start) begin
        refresh_busy_q  <= 1'b1;
        refresh_stale_q <= start_hit || bist_active;
      end else if (refresh_done || refresh_abort) begin
        refresh_busy_q  <= 1'b0;
        refresh_stale_q <= 1'b0;
      end else if (refresh_busy_q) begin
        refresh_stale_q <= refresh_stale_q || flight_hit || bist_active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_start) begin
      refresh_busy_context_q <= refresh_start_context;
      refresh_busy_key_q     <= refresh_start_key;
    end
    head_set_context_q <= refresh_busy_context_q;
    head_set_key_q     <= refresh_busy_key_q;
  end

  // ----------------------------------------------------------------------
  // Flag updates
  // ----------------------------------------------------------------------
  logic [63:0] context_start;
  logic [63:0] context_passed;
  logic [1:0][63:0] context_commit;
  logic [1:0][63:0] context_writeback;
  logic [1:0][63:0] context_refresh_start;
  logic [1:0][63:0] context_refresh_reissue;
  logic [1:0][63:0] context_head_set;
  logic [1:0][63:0] context_map_set;

  always_comb begin
    for (int number = 0; number < 64; number++) begin
      context_start[number] = stage1_sample_start && stage1_context == number[5:0];
      context_passed[number] = passed_valid && passed_context == number[5:0];
      for (int key = 0; key < 2; key++) begin
        context_commit[key][number] = commit_landed && commit_key == key[0] && commit_context == number[5:0];
        context_writeback[key][number] = writeback_landed[key] && landed_context[6 * key +: 6] == number[5:0];
        context_refresh_start[key][number] = refresh_start && refresh_start_key == key[0]
                                            && refresh_start_context == number[5:0];
        context_refresh_reissue[key][number] = refresh_reissue && refresh_busy_key_q == key[0]
                                              && refresh_busy_context_q == number[5:0];
        context_head_set[key][number] = head_set_q && head_set_key_q == key[0] && head_set_context_q == number[5:0];
        context_map_set[key][number] = map_write_landed && map_write_sets_ready
                                      && map_write_entry[2] == key[0] && map_write_context == number[5:0];
      end
    end
  end

  logic [1:0][63:0] head_valid_next;
  logic [1:0][63:0] map_ready_next;
  logic [63:0]      cold_ready_next;

  always_comb begin
    for (int number = 0; number < 64; number++) begin
      logic parity_next;
      for (int key = 0; key < 2; key++) begin
        head_valid_next[key][number] = (head_valid_q[key][number] || context_head_set[key][number])
                                     && !context_commit[key][number] && !context_writeback[key][number];
        map_ready_next[key][number] = (map_ready_q[key][number]
                                       && !(context_start[number] && parity_vector[number] == key[0]))
                                    || context_map_set[key][number];
      end
      parity_next = parity_vector[number] ^ context_start[number];
      cold_ready_next[number] = map_ready_next[parity_next][number]
                              && head_valid_next[0][number] && head_valid_next[1][number];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      cold_ready_q <= '0;
    end else begin
      cold_ready_q <= cold_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      iv16_q              <= '0;
      host_write_q        <= '0;
      refresh_pending_q   <= '0;
      head_valid_q        <= '0;
      map_ready_q         <= '0;
      sample_count_q      <= '0;
      unprocessed_count_q <= '0;
    end else begin
      for (int number = 0; number < 64; number++) begin
        if (context_start[number]) begin
          sample_count_q[number] <= sample_count_q[number] + 4'd1;
        end
        if (context_passed[number] && !(&unprocessed_count_q[number])) begin
          unprocessed_count_q[number] <= unprocessed_count_q[number] + 8'd1;
        end
        if (context_commit[0][number]) begin
          iv16_q[number] <= commit_iv16;
        end
        for (int key = 0; key < 2; key++) begin
          host_write_q[key][number] <= (host_write_q[key][number] && !context_start[number])
                                      || context_commit[key][number];
          refresh_pending_q[key][number] <= (refresh_pending_q[key][number] && !context_refresh_start[key][number])
                                           || context_commit[key][number] || context_writeback[key][number]
                                           || context_refresh_reissue[key][number];
          head_valid_q[key][number] <= head_valid_next[key][number];
          map_ready_q[key][number] <= map_ready_next[key][number];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Warm readiness of the latest context
  // ----------------------------------------------------------------------
  // A warm start needs the context of the latest sample, so its flags are
  // looked up a cycle ahead with this cycle's updates folded in. No sample
  // starts in the 7 cycles before a candidate, so starts need no term here.
  logic latest_parity;
  logic latest_map_ready;
  logic latest_map_set;
  logic latest_commit;
  logic latest_host_clear;

  assign latest_parity = parity_vector[previous_context_q];
  assign latest_map_ready = map_ready_q[latest_parity][previous_context_q];
  assign latest_map_set = map_write_landed && map_write_sets_ready && map_write_context == previous_context_q
                        && map_write_entry[2] == latest_parity;
  assign latest_commit = commit_landed && commit_context == previous_context_q;
  assign latest_host_clear = !host_write_q[0][previous_context_q] && !host_write_q[1][previous_context_q];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      latest_warm_ready_q <= 1'b0;
    end else begin
      latest_warm_ready_q <= (latest_map_ready || latest_map_set) && latest_host_clear && !latest_commit;
    end
  end

  // ----------------------------------------------------------------------
  // Refresh request, lowest context first
  // ----------------------------------------------------------------------
  // Two registered steps, groups of 16 then the lowest group, keep the
  // 128-way search out of one cycle. The lane pool holds one refresh at a
  // time, so the two-cycle lag only delays the next pick.
  logic [127:0]    refresh_vector;
  logic            latest_held;
  logic [7:0]      group_any_q;
  logic [7:0][3:0] group_index_q;

  // The latest sample's context is left out of the pick until two cycles
  // in a row have had no input beat, if that sample is processed. Below
  // full rate a single idle cycle comes every few beats, and a refresh
  // started in one would hold a stream lane for 11 cycles. After a sample
  // that is not processed its context is not held, since the next sample
  // can only start cold. The lane pool starts every refresh that it reads,
  // so the hold is applied here alone and no key RAM read is spent on a
  // refresh that would wait.
  assign latest_held = (stage1_valid || stage2_valid) && previous_processed_q;

  always_comb begin
    for (int number = 0; number < 64; number++) begin
      logic held;
      held = latest_held && previous_context_q == number[5:0];
      refresh_vector[2 * number]     = refresh_pending_q[0][number] && !held;
      refresh_vector[2 * number + 1] = refresh_pending_q[1][number] && !held;
    end
  end

  // The top bit of each step never decides the index, so it goes unread.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] lowest_of_16(input logic [15:0] vector);
    logic [7:0] half;
    logic [3:0] quarter;
    lowest_of_16[3] = !(|vector[7:0]);
    half = lowest_of_16[3] ? vector[15:8] : vector[7:0];
    lowest_of_16[2] = !(|half[3:0]);
    quarter = lowest_of_16[2] ? half[7:4] : half[3:0];
    lowest_of_16[1] = !(|quarter[1:0]);
    lowest_of_16[0] = lowest_of_16[1] ? !quarter[2] : !quarter[0];
  endfunction

  function automatic logic [2:0] lowest_of_8(input logic [7:0] vector);
    logic [3:0] half;
    lowest_of_8[2] = !(|vector[3:0]);
    half = lowest_of_8[2] ? vector[7:4] : vector[3:0];
    lowest_of_8[1] = !(|half[1:0]);
    lowest_of_8[0] = lowest_of_8[1] ? !half[2] : !half[0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [2:0] refresh_group;
  logic [6:0] refresh_index;

  assign refresh_group = lowest_of_8(group_any_q);
  assign refresh_index = {refresh_group, group_index_q[refresh_group]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any_q     <= 8'd0;
      refresh_request <= 1'b0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        group_any_q[group] <= |refresh_vector[16 * group +: 16] && !bist_active;
      end
      refresh_request <= |group_any_q && !bist_active;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      group_index_q[group] <= lowest_of_16(refresh_vector[16 * group +: 16]);
    end
    refresh_context <= refresh_index[6:1];
    refresh_key     <= refresh_index[0];
  end

endmodule
