// ------------------------------------------------------------------------
// wme_lane_pool.sv
// Key RAMs, lane scheduling and counter write-back
// ------------------------------------------------------------------------
module wme_lane_pool #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // host bus
  input  logic                 host_request,
  input  logic                 host_write,
  input  logic [15:0]          host_address,
  // KEY_COMMIT uses bits 9, 8 and 5:0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          host_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]         key_entry,
  output logic                 host_done,
  output logic [31:0]          host_rdata,

  // sample start
  input  logic                 read_start,
  input  logic [5:0]           read_context,
  input  logic                 start_any,
  input  logic                 start_candidate,
  input  logic                 start_idle,
  input  logic                 cold_start,
  input  logic                 decide_warm,
  input  logic                 stage2_start,
  input  logic                 stage2_warm,
  input  logic                 stage2_cold,
  input  logic [3:0]           stage2_seq,
  input  logic [5:0]           stage2_context,
  input  logic                 stage2_iv16,
  input  logic                 stage2_end,

  // map totals and write-back
  input  logic [2:0]           stage3_blocks_floor,
  input  logic                 stage4_start,
  input  logic [22:0]          stage4_blocks,
  input  logic [1:0]           writeback_request,
  input  logic                 stage6_start,
  input  logic                 stage6_processed,
  input  logic [1:0]           writeback_enable,

  // head refresh
  input  logic                 refresh_request,
  input  logic [5:0]           refresh_context,
  input  logic                 refresh_key,
  output logic                 refresh_start,
  output logic [5:0]           refresh_start_context,
  output logic                 refresh_start_key,
  output logic                 refresh_abort,
  output logic                 refresh_done,

  // key RAM writes
  output logic                 commit_write,
  output logic                 commit_landed,
  output logic [5:0]           commit_context,
  output logic                 commit_key,
  output logic                 commit_iv16,
  output logic [1:0]           writeback_landed,
  output logic [11:0]          landed_context,

  // keystream buffers, content in the low half of each pair
  input  logic [5:0]           free_count,
  input  logic [5:0]           release_count,
  input  logic [4*LANES-1:0]   allocate_slot,
  output logic [2*LANES-1:0]   allocate,
  output logic [4*LANES-1:0]   allocate_rank,
  output logic [4*LANES-1:0]   allocate_seq,
  output logic [22*LANES-1:0]  allocate_block,
  output logic                 cold_fill,
  output logic [3:0]           cold_allocate,
  output logic [3:0]           cold_seq,
  output logic [LANES-1:0]     result_valid,
  output logic [LANES-1:0]     result_key,
  output logic [2*LANES-1:0]   result_slot,
  output logic [128*LANES-1:0] result_data,
  output logic [1:0]           head_write,
  output logic [5:0]           head_write_context,
  output logic [63:0]          head_write_data,

  // memory BIST
  input  logic                 bist_active,
  input  logic                 bist_clear,
  input  logic                 bist_write,
  input  logic                 bist_compare,
  input  logic [7:0]           bist_address,
  input  logic                 bist_background,
  output logic [1:0]           bist_fail
);

  localparam int TAG_BITS = 8;

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------
  logic [LANES-1:0]    lane_ready;
  logic [LANES-1:0]    lane_done;
  logic [LANES-1:0]    lane_start;
  logic [LANES-1:0]    lane_abort;
  logic [127:0]        lane_key [LANES];
  logic [127:0]        lane_counter [LANES];
  logic [127:0]        lane_keystream [LANES];
  logic [TAG_BITS-1:0] lane_tag_in [LANES];
  logic [TAG_BITS-1:0] lane_tag_out [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wme_lane #(.TAG_BITS(TAG_BITS)) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .start         (lane_start[lane]),
      .abort         (lane_abort[lane]),
      .key           (lane_key[lane]),
      .counter_block (lane_counter[lane]),
      .tag_in        (lane_tag_in[lane]),
      .ready         (lane_ready[lane]),
      .done          (lane_done[lane]),
      .keystream     (lane_keystream[lane]),
      .tag_out       (lane_tag_out[lane])
    );
  end

  // Cycles until each lane is ready, so that a lane finishing next cycle
  // can be planned for in this one.
  logic [3:0] busy_left_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_busy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_left_q[lane] <= 4'd0;
      end else if (lane_start[lane]) begin
        busy_left_q[lane] <= 4'd10;
      end else if (lane_abort[lane]) begin
        busy_left_q[lane] <= 4'd0;
      end else if (|busy_left_q[lane]) begin
        busy_left_q[lane] <= busy_left_q[lane] - 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Key RAMs
  // ----------------------------------------------------------------------
  logic [1:0]   ram_enable;
  logic [1:0]   ram_write;
  logic [5:0]   ram_address [2];
  logic [255:0] ram_write_data [2];
  logic [255:0] ram_read_data [2];
  logic [127:0] ram_key [2];
  logic [127:0] ram_counter [2];
  logic [127:0] ram_counter_plus1 [2];
  logic [63:0]  ram_counter_plus2 [2];

  for (genvar key = 0; key < 2; key++) begin : g_key_ram
    wme_sram_key u_key (
      .clk             (clk),
      .rst_n           (rst_n),
      .enable          (ram_enable[key]),
      .write           (ram_write[key]),
      .address         (ram_address[key]),
      .write_data      (ram_write_data[key]),
      .read_data       (ram_read_data[key]),
      .bist_active     (bist_active),
      .bist_clear      (bist_clear),
      .bist_write      (bist_write),
      .bist_compare    (bist_compare),
      .bist_address    (bist_address),
      .bist_background (bist_background),
      .bist_fail       (bist_fail[key])
    );

    logic [63:0] ram_low_plus1;
    logic [62:0] ram_half_plus1;

    assign ram_key[key] = ram_read_data[key][127:0];
    assign ram_counter[key] = ram_read_data[key][255:128];

    // on the cold-start path from the RAM output to the lanes
    wme_adder #(.WIDTH(64), .FAST(1'b1)) u_ram_plus1 (
      .first    (ram_read_data[key][191:128]),
      .second   (64'd0),
      .carry_in (1'b1),
      .sum      (ram_low_plus1)
    );

    wme_adder #(.WIDTH(63)) u_ram_plus2 (
      .first    (ram_read_data[key][191:129]),
      .second   (63'd0),
      .carry_in (1'b1),
      .sum      (ram_half_plus1)
    );

    assign ram_counter_plus1[key] = {ram_read_data[key][255:192], ram_low_plus1};
    assign ram_counter_plus2[key] = {ram_half_plus1, ram_read_data[key][128]};
  end

  // ----------------------------------------------------------------------
  // Commit requests from the host bus
  // ----------------------------------------------------------------------
  logic       host_commit;
  logic       commit_pending_q;
  logic [1:0] commit_load;
  logic       host_done_q;

  assign host_commit = host_address == 16'h0040;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending_q <= 1'b0;
      host_done_q      <= 1'b0;
    end else begin
      host_done_q <= commit_landed;
      if (host_request && host_commit && host_write) begin
        commit_pending_q <= 1'b1;
      end else if (|commit_load) begin
        commit_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_request && host_commit && host_write) begin
      commit_context <= host_wdata[5:0];
      commit_key     <= host_wdata[8];
      commit_iv16    <= host_wdata[9];
    end
  end

  assign host_done = host_done_q;
  assign host_rdata = 32'd0;

  // ----------------------------------------------------------------------
  // Stream and next-sample state
  // ----------------------------------------------------------------------
  // The stream registers hold the current sample's key and the counter of
  // its next block for each key; the next-sample registers hold block 0 of
  // a same-context successor, from the written-back counter.
  logic              stream_active_q;
  logic [3:0]        stream_seq_q;
  logic [5:0]        stream_context_q;
  logic              stream_iv16_q;
  logic [127:0]      stream_key_q [2];
  logic [127:0]      base_counter_q [2];
  logic [63:0]       stream_low_q [2];
  logic [22:0]       stream_block_q [2];
  logic [22:0]       left_q [2];
  logic              known_q;
  logic signed [3:0] lead_q;
  logic              stage5_start_q;
  logic              next_active_q;
  logic [127:0]      next_counter_q [2];
  logic [1:0]        next_block_q [2];

  logic              stream_load;
  logic              next_load;
  logic              stream_ended_q;

  assign stream_load = stage2_start && (stage2_warm || stage2_cold);
  assign next_load = stage5_start_q && stream_active_q;

  // ----------------------------------------------------------------------
  // Key RAM port, in priority order
  // ----------------------------------------------------------------------
  logic             refresh_read;
  logic [1:0]       refresh_read_go;
  logic             refresh_read_q;
  logic [5:0]       refresh_read_context_q;
  logic             refresh_read_key_q;
  logic             refresh_busy_q;
  logic [LANES-1:0] refresh_lane_q;
  logic [LANES-1:0] refresh_lane;
  logic [5:0]       refresh_busy_context_q;
  logic             refresh_busy_key_q;
  logic             refresh_started;
  logic             refresh_aborted;
  logic [LANES-1:0] refresh_finish;
  logic [LANES-1:0] unplanned_ready;
  logic [LANES-1:0] plan_valid_q;

  // A write is loaded into the write register a cycle ahead and held there
  // until it gets the port, since a sample-start read from the port takes
  // it without notice. Its effects follow from the registered landing in
  // the next cycle. The write-back is loaded in cycle 5, and no commit is
  // loaded in cycle 4, so the register is free for it.
  logic [1:0]   write_valid_q;
  logic [1:0]   write_commit_q;
  logic [5:0]   write_address_q [2];
  logic [1:0]   write_lands;
  logic [1:0]   landed_q;
  logic [1:0]   landed_commit_q;
  logic [5:0]   landed_context_q [2];
  logic [127:0] next_load_counter [2];
  logic [5:0]   other_address [2];
  logic [1:0]   refresh_read_key;

  always_comb begin
    for (int key = 0; key < 2; key++) begin
      commit_load[key] = commit_pending_q && commit_key == key[0] && !write_valid_q[key]
                       && !writeback_request[key] && !stage4_start;
      write_lands[key] = write_valid_q[key] && !read_start;
      refresh_read_key[key] = refresh_read && refresh_key == key[0] && !write_valid_q[key];
      refresh_read_go[key] = refresh_read_key[key] && !read_start;
      other_address[key] = write_valid_q[key] ? write_address_q[key] : refresh_context;
      ram_enable[key] = read_start || write_valid_q[key] || refresh_read_key[key];
      ram_write[key] = write_lands[key];
      ram_address[key] = read_start ? read_context : other_address[key];
    end
  end

  always_ff @(posedge clk) begin
    for (int key = 0; key < 2; key++) begin
      if (!rst_n) begin
        write_valid_q[key]   <= 1'b0;
        landed_q[key]        <= 1'b0;
        landed_commit_q[key] <= 1'b0;
      end else begin
        landed_q[key]        <= write_lands[key];
        landed_commit_q[key] <= write_lands[key] && write_commit_q[key];
        if (writeback_request[key] || commit_load[key]) begin
          write_valid_q[key] <= 1'b1;
        end else if (write_lands[key]) begin
          write_valid_q[key] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int key = 0; key < 2; key++) begin
      if (writeback_request[key]) begin
        write_commit_q[key]  <= 1'b0;
        write_address_q[key] <= stream_context_q;
      end else if (commit_load[key]) begin
        write_commit_q[key]  <= 1'b1;
        write_address_q[key] <= commit_context;
      end
      if (write_lands[key]) begin
        landed_context_q[key] <= write_address_q[key];
      end
    end
  end

  for (genvar key = 0; key < 2; key++) begin : g_write_data
    logic         write_clk;
    logic [255:0] data_q;

    assign ram_write_data[key] = data_q;

    wme_clock_gate u_gate_write (
      .clk       (clk),
      .enable    (writeback_request[key] || commit_load[key]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      data_q <= writeback_request[key] ? {next_load_counter[key], stream_key_q[key]} : key_entry;
    end
  end

  assign commit_write = |(write_valid_q & write_commit_q);
  assign commit_landed = |landed_commit_q;
  assign writeback_landed = landed_q & ~landed_commit_q;
  assign landed_context = {landed_context_q[1], landed_context_q[0]};

  // ----------------------------------------------------------------------
  // Cold start
  // ----------------------------------------------------------------------
  // Every lane takes one of blocks 0 and 1 of both keys, in the order
  // content 0, local 0, content 1, local 1, straight from the key RAM
  // outputs. A busy lane is aborted and loaded in the same cycle. The next
  // cycle only books the issued blocks into the keystream buffers.
  logic             cold_steer;
  logic             cold_fill_q;
  logic [3:0]       cold_issued_q;
  logic [1:0]       cold_type [LANES];
  logic [LANES-1:0] cold_lane;
  logic [1:0]       cold_count [2];

  assign cold_steer = start_candidate && start_idle;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cold_type[lane] = lane[1:0];
      cold_lane[lane] = lane < 4;
    end
    for (int key = 0; key < 2; key++) begin
      cold_count[key] = {cold_issued_q[2 + key], cold_issued_q[key] && !cold_issued_q[2 + key]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cold_fill_q   <= 1'b0;
      cold_issued_q <= 4'd0;
    end else begin
      cold_fill_q <= cold_start;
      for (int request = 0; request < 4; request++) begin
        cold_issued_q[request] <= 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (cold_start && cold_lane[lane] && cold_type[lane] == request[1:0]) begin
            cold_issued_q[request] <= 1'b1;
          end
        end
      end
    end
  end

  assign cold_fill = cold_fill_q;
  assign cold_allocate = {cold_issued_q[3], cold_issued_q[1], cold_issued_q[2], cold_issued_q[0]};
  assign cold_seq = stage2_seq;

  // ----------------------------------------------------------------------
  // Plan for the next cycle
  // ----------------------------------------------------------------------
  // Each lane that is free next cycle is given the most urgent request:
  // stream blocks of the current sample by deadline (content j, local j,
  // content j + 1), then block 0 of a same-context successor. The plan is
  // registered so that every select of the lane input mux comes from a
  // flop, and each job is checked again when it starts. Before the map
  // total is known, blocks up to 3 are planned and the start-cycle check
  // drops those past the end of the sample.
  logic             plan_next_q [LANES];
  logic             plan_key_q [LANES];
  logic             plan_offset_q [LANES];

  logic [LANES-1:0] lane_free_next;
  logic [2:0]       planned_stream [2];
  logic [2:0]       planned_next [2];
  logic             planner_off;
  logic             planner_next_only;
  logic             stream_on;
  logic             next_on;
  logic [2:0]       allow [2];
  logic [2:0]       next_allow [2];
  logic [3:0]       slots_next [2];
  logic signed [4:0] lead_next;
  logic [2:0]       next_block_next [2];
  logic             higher_work;

  logic [LANES-1:0] plan_valid;
  logic             plan_next [LANES];
  logic             plan_key [LANES];
  logic             plan_offset [LANES];

  // planned jobs of this cycle, counted as if all of them start
  always_comb begin
    for (int key = 0; key < 2; key++) begin
      planned_stream[key] = 3'd0;
      planned_next[key] = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (plan_valid_q[lane] && plan_key_q[lane] == key[0] && !plan_next_q[lane]) begin
          planned_stream[key] = planned_stream[key] + 3'd1;
        end
        if (plan_valid_q[lane] && plan_key_q[lane] == key[0] && plan_next_q[lane]) begin
          planned_next[key] = planned_next[key] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic taken;
      taken = plan_valid_q[lane] || (refresh_read_q && refresh_lane[lane]);
      lane_free_next[lane] = (lane_ready[lane] && !taken) || busy_left_q[lane] == 4'd1;
    end
  end

  // state as it will be next cycle
  always_comb begin
    allow = '{default: 3'd0};
    next_allow = '{default: 3'd0};
    slots_next = '{default: 4'd0};
    next_block_next = '{default: 3'd0};
    lead_next = 5'sd0;
    // In cycles 1 and 2 of a cold start every lane is either started or
    // restarted with a cold block, so nothing is planned then.
    planner_off = cold_steer || cold_fill_q || bist_active;
    planner_next_only = start_candidate && !start_idle;
    stream_on = !planner_next_only && !stream_ended_q
              && (stream_load || (stream_active_q && !start_any && !(stage6_start && !stage6_processed)));
    if (planner_next_only) begin
      next_on = next_active_q;
    end else if (stream_load || start_any) begin
      next_on = 1'b0;
    end else if (stage6_start && stream_active_q) begin
      next_on = stage6_processed && &writeback_enable;
    end else begin
      next_on = next_active_q;
    end

    for (int key = 0; key < 2; key++) begin
      logic [3:0] block_small;
      logic [2:0] next_used;
      block_small = 4'd0;
      next_used = planned_next[key];
      next_block_next[key] = {1'b0, next_block_q[key]} + next_used;
      if (stream_load) begin
        block_small = {1'b0, next_block_next[key]};
        allow[key] = block_small > 4'd4 ? 3'd0 : 3'd4 - block_small[2:0];
      end else if (known_q) begin
        if (left_q[key] >= {20'd0, planned_stream[key]} + 23'd4) begin
          allow[key] = 3'd4;
        end else begin
          allow[key] = left_q[key][2:0] - planned_stream[key];
        end
      end else begin
        block_small = stream_block_q[key][3:0] + {1'b0, planned_stream[key]};
        allow[key] = block_small > 4'd4 ? 3'd0 : 3'd4 - block_small[2:0];
      end
      if (next_load) begin
        next_block_next[key] = 3'd0;
      end
      next_allow[key] = |next_block_next[key] ? 3'd0 : 3'd1;

      slots_next[key] = {1'b0, free_count[3 * key +: 3]} + {1'b0, release_count[3 * key +: 3]}
                      - {1'b0, planned_stream[key]} - {1'b0, planned_next[key]};
    end

    if (stream_load) begin
      lead_next = $signed({2'b00, next_block_next[0]}) - $signed({2'b00, next_block_next[1]});
    end else begin
      lead_next = $signed({lead_q[3], lead_q}) + $signed({2'b00, planned_stream[0]})
                - $signed({2'b00, planned_stream[1]});
    end
  end

  // Jobs in order of urgency: the stream blocks each key may take (at most
  // two, bounded by its slots and blocks left) merged by deadline, then
  // block 0 of the successor for each key with a slot left. The n-th free
  // lane takes the n-th job, which keeps the lane loop out of the path.
  always_comb begin
    logic [1:0] stream_count [2];
    logic       next_count [2];
    logic [2:0] stream_total;
    logic [2:0] job_total;
    logic [1:0] taken [2];
    logic       job_next_kind [6];
    logic       job_key [6];
    logic       job_offset [6];
    logic [2:0] rank;
    logic       merged_key [4];
    logic       merged_offset [4];

    for (int key = 0; key < 2; key++) begin
      logic [2:0] bound;
      bound = allow[key] < 3'd2 ? allow[key] : 3'd2;
      if (slots_next[key] < {1'b0, bound}) begin
        bound = slots_next[key][2:0];
      end
      stream_count[key] = stream_on ? bound[1:0] : 2'd0;
      next_count[key] = next_on && next_allow[key] != 3'd0 && slots_next[key] > {2'd0, stream_count[key]};
    end
    stream_total = {1'b0, stream_count[0]} + {1'b0, stream_count[1]};
    job_total = stream_total + {2'd0, next_count[0]} + {2'd0, next_count[1]};

    // content block i goes before local block j when lead + i - j <= 0
    taken[0] = 2'd0;
    taken[1] = 2'd0;
    for (int position = 0; position < 4; position++) begin
      logic content_next;
      content_next = taken[0] < stream_count[0]
                   && (taken[1] >= stream_count[1]
                       || lead_next + $signed({3'b000, taken[0]}) - $signed({3'b000, taken[1]}) <= 5'sd0);
      merged_key[position] = !content_next;
      merged_offset[position] = content_next ? taken[0][0] : taken[1][0];
      if (content_next) begin
        taken[0] = taken[0] + 2'd1;
      end else begin
        taken[1] = taken[1] + 2'd1;
      end
    end

    for (int position = 0; position < 6; position++) begin
      if (position < 4 && 3'(position) < stream_total) begin
        job_next_kind[position] = 1'b0;
        job_key[position] = merged_key[position % 4];
        job_offset[position] = merged_offset[position % 4];
      end else begin
        job_next_kind[position] = 1'b1;
        job_key[position] = !(next_count[0] && 3'(position) == stream_total);
        job_offset[position] = 1'b0;
      end
    end

    rank = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      plan_valid[lane] = 1'b0;
      plan_next[lane] = job_next_kind[rank];
      plan_key[lane] = job_key[rank];
      plan_offset[lane] = job_offset[rank];
      if (lane_free_next[lane] && !planner_off) begin
        plan_valid[lane] = rank < job_total;
        rank = rank + 3'd1;
      end
    end
  end

  // Any stream or next-sample request at all; with a lane free the plan
  // takes it, so the refresh read needs no result of the lane loop.
  always_comb begin
    higher_work = 1'b0;
    for (int key = 0; key < 2; key++) begin
      if (slots_next[key] != 4'd0 && ((stream_on && allow[key] != 3'd0) || (next_on && next_allow[key] != 3'd0))) begin
        higher_work = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid_q <= '0;
    end else begin
      plan_valid_q <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      plan_next_q[lane]   <= plan_next[lane];
      plan_key_q[lane]    <= plan_key[lane];
      plan_offset_q[lane] <= plan_offset[lane];
    end
  end

  // ----------------------------------------------------------------------
  // Head refresh
  // ----------------------------------------------------------------------
  // A refresh is read from the key RAM when no other job is planned and a
  // lane is free next cycle, and starts on that lane the cycle after.
  // No refresh starts in cycles 1 to 3 of a sample start: the read is held
  // off in cycles 1 and 2, and a read in cycle 0 loses the RAM port to the
  // sample's own read. The next refresh is read in the last busy cycle of
  // the running one, so that it starts in the cycle that lane finishes.
  logic start_candidate_q;
  logic refresh_ending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_candidate_q <= 1'b0;
    end else begin
      start_candidate_q <= start_candidate;
    end
  end

  always_comb begin
    refresh_ending = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (refresh_lane_q[lane] && busy_left_q[lane] == 4'd1) begin
        refresh_ending = 1'b1;
      end
    end
  end

  assign refresh_read = refresh_request && (!refresh_busy_q || refresh_ending) && !refresh_read_q
                      && !higher_work && |lane_free_next && !planner_off && !start_candidate && !start_candidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_read_q <= 1'b0;
    end else begin
      refresh_read_q <= |refresh_read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (|refresh_read_go) begin
      refresh_read_context_q <= refresh_context;
      refresh_read_key_q     <= refresh_key;
    end
  end

  assign unplanned_ready = lane_ready & ~plan_valid_q;
  assign refresh_lane = unplanned_ready & ~(unplanned_ready - 1'b1);

  // The refresh request already leaves out the latest sample's context
  // while beats arrive, so the start needs no hold of its own.
  assign refresh_started = refresh_read_q && |unplanned_ready && !cold_fill_q;
  assign refresh_aborted = refresh_busy_q && |(refresh_lane_q & lane_abort);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      refresh_finish[lane] = lane_done[lane] && lane_tag_out[lane][7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_busy_q <= 1'b0;
      refresh_lane_q <= '0;
    end else if (refresh_started) begin
      refresh_busy_q <= 1'b1;
      refresh_lane_q <= refresh_lane;
    end else if (refresh_aborted || |refresh_finish) begin
      refresh_busy_q <= 1'b0;
      refresh_lane_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_started) begin
      refresh_busy_context_q <= refresh_read_context_q;
      refresh_busy_key_q     <= refresh_read_key_q;
    end
  end

  assign refresh_start = refresh_started;
  assign refresh_start_context = refresh_read_context_q;
  assign refresh_start_key = refresh_read_key_q;
  assign refresh_abort = refresh_aborted;
  assign refresh_done = refresh_busy_q && |refresh_finish;

  always_comb begin
    head_write = 2'b00;
    head_write_context = refresh_busy_context_q;
    head_write_data = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (refresh_finish[lane]) begin
        head_write[refresh_busy_key_q] = 1'b1;
        head_write_data = lane_keystream[lane][127:64];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Job start
  // ----------------------------------------------------------------------
  // Before the map total is known a stream block is checked against the
  // blocks used capped at 4; from then on against the blocks left.
  logic [LANES-1:0] job_start;
  logic [LANES-1:0] job_stream;
  logic [LANES-1:0] job_next;
  logic [2:0]       started_stream [2];
  logic [2:0]       started_next [2];
  logic [63:0]      stream_low_plus1 [2];
  logic [63:0]      next_low_plus1 [2];

  always_comb begin
    for (int key = 0; key < 2; key++) begin
      started_stream[key] = 3'd0;
      started_next[key] = 3'd0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic       key;
      logic       offset;
      logic       in_range;
      logic [3:0] block_small;
      key = plan_key_q[lane];
      offset = plan_offset_q[lane];
      block_small = stream_block_q[key][3:0] + {3'd0, offset};
      if (known_q) begin
        in_range = |left_q[key][22:1] || (left_q[key][0] && !offset);
      end else begin
        in_range = {1'b0, stage3_blocks_floor} > block_small && !(|stream_block_q[key][22:4]);
      end
      job_stream[lane] = plan_valid_q[lane] && !plan_next_q[lane] && stream_active_q && !stream_ended_q
                       && in_range && !start_candidate && !cold_fill_q && lane_ready[lane];
      job_next[lane] = plan_valid_q[lane] && plan_next_q[lane] && next_active_q
                     && (!start_any || decide_warm) && !cold_steer && !cold_fill_q && lane_ready[lane]
                     && !next_block_q[key][0] && !offset;
      job_start[lane] = job_stream[lane] || job_next[lane];
      if (job_stream[lane]) begin
        started_stream[key] = started_stream[key] + 3'd1;
      end
      if (job_next[lane]) begin
        started_next[key] = started_next[key] + 3'd1;
      end
    end
  end

  // allocation requests to the keystream buffers, ranked by plan order
  always_comb begin
    logic [1:0] rank [2];
    rank[0] = 2'd0;
    rank[1] = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic key;
      key = plan_key_q[lane];
      for (int buffer = 0; buffer < 2; buffer++) begin
        allocate[buffer * LANES + lane] = job_start[lane] && key == buffer[0];
        allocate_rank[2 * (buffer * LANES + lane) +: 2] = rank[buffer];
      end
      allocate_seq[4 * lane +: 4] = plan_next_q[lane] ? stream_seq_q + 4'd1 : stream_seq_q;
      if (plan_next_q[lane]) begin
        allocate_block[22 * lane +: 22] = {20'd0, next_block_q[key]} + {21'd0, plan_offset_q[lane]};
      end else begin
        allocate_block[22 * lane +: 22] = stream_block_q[key][21:0] + {21'd0, plan_offset_q[lane]};
      end
      if (plan_valid_q[lane]) begin
        rank[key] = rank[key] + 2'd1;
      end
    end
  end

  // lane inputs; every select is a flop
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic       key;
      logic [1:0] slot;
      key = plan_key_q[lane];
      slot = allocate_slot[2 * (32'(key) * LANES + lane) +: 2];
      // A warm start also aborts a refresh that is still busy, which would
      // otherwise hold the lane that block 1 of both keys needs. A refresh
      // in its done cycle is not aborted, as with a cold start.
      lane_abort[lane] = (cold_start && !lane_ready[lane])
                       || (decide_warm && refresh_busy_q && refresh_lane_q[lane] && !lane_ready[lane]);
      lane_start[lane] = job_start[lane] || (refresh_started && refresh_lane[lane])
                       || (cold_start && cold_lane[lane]);
      // The incremented RAM counter enters at the last mux level, since it
      // is the latest input of the lane.
      if (cold_steer && cold_type[lane][1]) begin
        lane_key[lane] = ram_key[cold_type[lane][0]];
        lane_counter[lane] = ram_counter_plus1[cold_type[lane][0]];
        lane_tag_in[lane] = {1'b0, cold_type[lane][0], 6'd1};
      end else if (cold_steer) begin
        lane_key[lane] = ram_key[cold_type[lane][0]];
        lane_counter[lane] = ram_counter[cold_type[lane][0]];
        lane_tag_in[lane] = {1'b0, cold_type[lane][0], 6'd0};
      end else if (refresh_read_q && !plan_valid_q[lane]) begin
        lane_key[lane] = ram_key[refresh_read_key_q];
        lane_counter[lane] = ram_counter[refresh_read_key_q];
        lane_tag_in[lane] = {1'b1, refresh_read_key_q, refresh_read_context_q};
      end else begin
        lane_key[lane] = stream_key_q[key];
        if (plan_next_q[lane]) begin
          lane_counter[lane] = {next_counter_q[key][127:64],
                                plan_offset_q[lane] ? next_low_plus1[key] : next_counter_q[key][63:0]};
        end else begin
          lane_counter[lane] = {base_counter_q[key][127:64],
                                plan_offset_q[lane] ? stream_low_plus1[key] : stream_low_q[key]};
        end
        lane_tag_in[lane] = {1'b0, key, 4'd0, slot};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stream control registers
  // ----------------------------------------------------------------------
  // The start count of this cycle comes late, so every sum that takes it
  // is formed for each count and picked at the end.
  logic [22:0] block_after [2];
  logic [22:0] left_after [2];
  logic [23:0] remaining [2];
  logic [22:0] block_total_q;

  for (genvar key = 0; key < 2; key++) begin : g_after
    logic [23:0] remaining0;
    logic [23:0] remaining1;
    logic [23:0] remaining2;
    logic [22:0] block_plus1;
    logic [22:0] block_plus2;
    logic [22:0] left_minus1;
    logic [22:0] left_minus2;

    wme_adder #(.WIDTH(24)) u_remaining0 (
      .first    ({1'b0, stage4_blocks}),
      .second   ({1'b1, ~stream_block_q[key]}),
      .carry_in (1'b1),
      .sum      (remaining0)
    );

    wme_adder #(.WIDTH(24)) u_remaining1 (
      .first    ({1'b0, stage4_blocks}),
      .second   ({1'b1, ~stream_block_q[key]}),
      .carry_in (1'b0),
      .sum      (remaining1)
    );

    // blocks - block - 2 as blocks + ~block + all ones, carry-saved
    logic [23:0] remaining_partial;
    logic [23:0] remaining_carry;

    assign remaining_partial = {1'b0, stage4_blocks ^ stream_block_q[key]};
    assign remaining_carry = {stage4_blocks[22:0] | ~stream_block_q[key][22:0], 1'b0};

    wme_adder #(.WIDTH(24)) u_remaining2 (
      .first    (remaining_partial),
      .second   (remaining_carry),
      .carry_in (1'b0),
      .sum      (remaining2)
    );

    wme_adder #(.WIDTH(23)) u_block_plus1 (
      .first    (stream_block_q[key]),
      .second   (23'd0),
      .carry_in (1'b1),
      .sum      (block_plus1)
    );

    wme_adder #(.WIDTH(22)) u_block_plus2 (
      .first    (stream_block_q[key][22:1]),
      .second   (22'd0),
      .carry_in (1'b1),
      .sum      (block_plus2[22:1])
    );

    assign block_plus2[0] = stream_block_q[key][0];

    wme_adder #(.WIDTH(23)) u_left_minus1 (
      .first    (left_q[key]),
      .second   ({23{1'b1}}),
      .carry_in (1'b0),
      .sum      (left_minus1)
    );

    wme_adder #(.WIDTH(23)) u_left_minus2 (
      .first    (left_q[key]),
      .second   ({{22{1'b1}}, 1'b0}),
      .carry_in (1'b0),
      .sum      (left_minus2)
    );

    always_comb begin
      case (started_stream[key][1:0])
        2'd0: begin
          block_after[key] = stream_block_q[key];
          left_after[key] = left_q[key];
          remaining[key] = remaining0;
        end
        2'd1: begin
          block_after[key] = block_plus1;
          left_after[key] = left_minus1;
          remaining[key] = remaining1;
        end
        default: begin
          block_after[key] = block_plus2;
          left_after[key] = left_minus2;
          remaining[key] = remaining2;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active_q <= 1'b0;
      next_active_q   <= 1'b0;
      known_q         <= 1'b0;
      lead_q          <= 4'sd0;
      stage5_start_q  <= 1'b0;
      for (int key = 0; key < 2; key++) begin
        stream_block_q[key] <= 23'd0;
        left_q[key]         <= 23'd0;
        next_block_q[key]   <= 2'd0;
      end
    end else begin
      stage5_start_q <= stage4_start;

      if (start_any) begin
        stream_active_q <= 1'b0;
        next_active_q   <= decide_warm && next_active_q;
      end else if (stream_load) begin
        stream_active_q <= 1'b1;
        next_active_q   <= 1'b0;
      end else if (stage6_start && stream_active_q) begin
        stream_active_q <= stage6_processed;
        next_active_q   <= stage6_processed && &writeback_enable;
      end

      if (stream_load) begin
        known_q <= 1'b0;
        for (int key = 0; key < 2; key++) begin
          if (stage2_cold) begin
            stream_block_q[key] <= {21'd0, cold_count[key]};
          end else begin
            stream_block_q[key] <= {21'd0, next_block_q[key]} + {20'd0, started_next[key]};
          end
        end
        if (stage2_cold) begin
          lead_q <= $signed({2'b00, cold_count[0]}) - $signed({2'b00, cold_count[1]});
        end else begin
          lead_q <= $signed({2'b00, next_block_q[0]}) + $signed({1'b0, started_next[0]})
                  - $signed({2'b00, next_block_q[1]}) - $signed({1'b0, started_next[1]});
        end
      end else begin
        if (stage4_start && stream_active_q) begin
          known_q <= 1'b1;
        end
        for (int key = 0; key < 2; key++) begin
          stream_block_q[key] <= block_after[key];
          if (stage4_start && stream_active_q) begin
            left_q[key] <= remaining[key][23] ? 23'd0 : remaining[key][22:0];
          end else begin
            left_q[key] <= left_after[key];
          end
        end
        if (started_stream[0] > started_stream[1] && lead_q != 4'sd7) begin
          lead_q <= lead_q + 4'sd1;
        end else if (started_stream[1] > started_stream[0] && lead_q != -4'sd8) begin
          lead_q <= lead_q - 4'sd1;
        end
      end

      for (int key = 0; key < 2; key++) begin
        if (next_load) begin
          next_block_q[key] <= 2'd0;
        end else begin
          next_block_q[key] <= next_block_q[key] + started_next[key][1:0];
        end
      end
    end
  end

  // A block started once the last beat of the sample is past stage 1 is
  // ready after that beat is selected, so the rest of a map that runs
  // past TLAST is not issued and the lanes go to the next sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_ended_q <= 1'b0;
    end else if (stage2_end) begin
      stream_ended_q <= 1'b1;
    end else if (stream_load || start_any) begin
      stream_ended_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_start) begin
      stream_seq_q     <= stage2_seq;
      stream_context_q <= stage2_context;
      stream_iv16_q    <= stage2_iv16;
    end
    if (stage4_start) begin
      block_total_q <= stage4_blocks;
    end
  end

  // ----------------------------------------------------------------------
  // Key and counter registers, clock gated
  // ----------------------------------------------------------------------
  logic       load_clk;
  logic [1:0] stream_clk;
  logic [1:0] next_clk;
  logic [1:0] stream_counter_enable;
  logic [1:0] next_counter_enable;

  wme_clock_gate u_gate_load (
    .clk       (clk),
    .enable    (stream_load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  // Each counter is held with its successor, C + j and C + j + 1, so that
  // the lane inputs are picked from flops; the sums that advance them sit
  // on the register side.
  for (genvar key = 0; key < 2; key++) begin : g_counter
    logic [127:0] key_q;
    logic [127:0] base_q;
    logic [63:0]  low_q;
    logic [63:0]  low_plus1_q;
    logic [127:0] next_q;
    logic [63:0]  next_plus1_q;
    logic [63:0]  low_plus2;
    logic [63:0]  low_plus3;
    logic [62:0]  low_half_plus2;
    logic [63:0]  next_plus2;
    logic [63:0]  ram_plus3;
    logic [63:0]  writeback_low;
    logic [63:0]  writeback_low_plus1;
    logic [63:0]  iv_plus1;

    wme_adder #(.WIDTH(64)) u_low_plus2 (
      .first    (low_plus1_q),
      .second   (64'd0),
      .carry_in (1'b1),
      .sum      (low_plus2)
    );

    wme_adder #(.WIDTH(63)) u_low_plus3 (
      .first    (low_plus1_q[63:1]),
      .second   (63'd0),
      .carry_in (1'b1),
      .sum      (low_half_plus2)
    );

    assign low_plus3 = {low_half_plus2, low_plus1_q[0]};

    wme_adder #(.WIDTH(64)) u_next_plus2 (
      .first    (next_plus1_q),
      .second   (64'd0),
      .carry_in (1'b1),
      .sum      (next_plus2)
    );

    wme_adder #(.WIDTH(64)) u_ram_plus3 (
      .first    (ram_counter[key][63:0]),
      .second   (64'd3),
      .carry_in (1'b0),
      .sum      (ram_plus3)
    );

    // C + N and C + N + 1, N the blocks used
    wme_adder #(.WIDTH(64)) u_writeback (
      .first    (base_q[63:0]),
      .second   ({41'd0, block_total_q}),
      .carry_in (1'b0),
      .sum      (writeback_low)
    );

    wme_adder #(.WIDTH(64)) u_writeback_plus1 (
      .first    (base_q[63:0]),
      .second   ({41'd0, block_total_q}),
      .carry_in (1'b1),
      .sum      (writeback_low_plus1)
    );

    wme_adder #(.WIDTH(64)) u_iv_plus1 (
      .first    (base_q[127:64]),
      .second   (64'd0),
      .carry_in (1'b1),
      .sum      (iv_plus1)
    );

    // 8-byte IVs: the next content counter block is IV + 1 with a zero
    // block counter; otherwise the low half advances by the blocks used.
    assign next_load_counter[key] = key == 0 && !stream_iv16_q ? {iv_plus1, 64'd0}
                                                               : {base_q[127:64], writeback_low};
    assign stream_key_q[key] = key_q;
    assign base_counter_q[key] = base_q;
    assign stream_low_q[key] = low_q;
    assign stream_low_plus1[key] = low_plus1_q;
    assign next_counter_q[key] = next_q;
    assign next_low_plus1[key] = next_plus1_q;

    assign stream_counter_enable[key] = stream_load || |started_stream[key];
    assign next_counter_enable[key] = next_load || |started_next[key];

    wme_clock_gate u_gate_stream (
      .clk       (clk),
      .enable    (stream_counter_enable[key]),
      .scan_en   (scan_en),
      .gated_clk (stream_clk[key])
    );

    wme_clock_gate u_gate_next (
      .clk       (clk),
      .enable    (next_counter_enable[key]),
      .scan_en   (scan_en),
      .gated_clk (next_clk[key])
    );

    always_ff @(posedge load_clk) begin
      key_q  <= ram_key[key];
      base_q <= ram_counter[key];
    end

    always_ff @(posedge stream_clk[key]) begin
      if (stream_load && stage2_cold) begin
        case (cold_count[key])
          2'd0: begin
            low_q       <= ram_counter[key][63:0];
            low_plus1_q <= ram_counter_plus1[key][63:0];
          end
          2'd1: begin
            low_q       <= ram_counter_plus1[key][63:0];
            low_plus1_q <= ram_counter_plus2[key];
          end
          default: begin
            low_q       <= ram_counter_plus2[key];
            low_plus1_q <= ram_plus3;
          end
        endcase
      end else if (stream_load) begin
        low_q       <= started_next[key][0] ? next_plus1_q : next_q[63:0];
        low_plus1_q <= started_next[key][0] ? next_plus2 : next_plus1_q;
      end else if (started_stream[key][1]) begin
        low_q       <= low_plus2;
        low_plus1_q <= low_plus3;
      end else begin
        low_q       <= low_plus1_q;
        low_plus1_q <= low_plus2;
      end
    end

    // Only block 0 of the successor is started from these registers.
    always_ff @(posedge next_clk[key]) begin
      if (next_load) begin
        next_q       <= next_load_counter[key];
        next_plus1_q <= key == 0 && !stream_iv16_q ? 64'd1 : writeback_low_plus1;
      end else begin
        next_q[63:0] <= next_plus1_q;
        next_plus1_q <= next_plus2;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Lane results to the keystream buffers
  // ----------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    assign result_valid[lane] = lane_done[lane] && !lane_tag_out[lane][7];
    assign result_key[lane] = lane_tag_out[lane][6];
    assign result_slot[2 * lane +: 2] = lane_tag_out[lane][1:0];
    assign result_data[128 * lane +: 128] = lane_keystream[lane];
  end

endmodule
