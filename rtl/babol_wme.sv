// ------------------------------------------------------------------------
// babol_wme.sv
// Babol-WME top level
// ------------------------------------------------------------------------
module babol_wme #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  input  logic [15:0] s_axis_tdata,
  input  logic [5:0]  s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  output logic [15:0] m_axis_tdata,
  output logic [5:0]  m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        wm_iso_en,
  input  logic        wm_pwr_good,

  input  logic        scan_mode,
  input  logic        scan_en,
  // Chains are stitched on the netlist, so the RTL reads only the
  // partition's inputs and ties the top's outputs low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,

  input  logic        mbist_mode,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // ======================================================================
  // Resets
  // ======================================================================
  logic core_rst_n;
  logic core_ready;

  wme_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (core_rst_n),
    .ready_out   (core_ready)
  );

  // Partition reset: held 16 cycles after power-good is seen
  logic       power_good;
  logic       iso_enable_sync;
  logic [4:0] edit_reset_count;
  logic       edit_ready;
  logic       edit_rst_n;

  wme_sync u_power_good_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (wm_pwr_good),
    .q     (power_good)
  );

  wme_sync u_iso_enable_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (wm_iso_en),
    .q     (iso_enable_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n || !power_good) begin
      edit_reset_count <= '0;
    end else if (!edit_reset_count[4]) begin
      edit_reset_count <= edit_reset_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || !power_good) begin
      edit_ready <= 1'b0;
    end else begin
      edit_ready <= edit_reset_count[4];
    end
  end

  assign edit_rst_n = scan_mode ? core_rst_n : edit_ready;

  // ======================================================================
  // Host bus
  // ======================================================================
  logic         host_request;
  logic         host_write;
  logic [15:0]  host_address;
  logic [31:0]  host_wdata;
  logic [31:0]  host_wdata_low;
  logic [255:0] key_entry;
  logic         host_done;
  logic [31:0]  host_rdata;

  logic         ingress_done;
  logic [31:0]  ingress_rdata;
  logic         pool_done;
  logic [31:0]  pool_rdata;
  logic         table_done;

  assign host_done  = ingress_done | pool_done | table_done;
  assign host_rdata = ingress_rdata | pool_rdata;

  // Edit table writes to the partition
  logic        table_write;
  logic [1:0]  table_select;
  logic [7:0]  table_address;
  logic [33:0] table_data;
  logic        record_write;
  logic        payload_write;

  assign record_write  = host_request && host_write && (host_address[15:12] == 4'h2) && host_address[2];
  assign payload_write = host_request && host_write && (host_address[15:10] == 6'b0011_00);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      table_write   <= 1'b0;
      table_select  <= '0;
      table_address <= '0;
      table_data    <= '0;
      table_done    <= 1'b0;
    end else begin
      table_write <= record_write || payload_write;
      table_done  <= record_write || payload_write;
      if (record_write) begin
        table_select  <= {1'b0, host_address[3]};
        table_address <= {host_address[11:6], host_address[5:4]};
        table_data    <= {host_wdata[1:0], host_wdata_low};
      end else if (payload_write) begin
        table_select  <= 2'd2;
        table_address <= {host_address[9:4], host_address[3:2]};
        table_data    <= {2'b00, host_wdata};
      end
    end
  end

  // ======================================================================
  // AHB-Lite slave and memory BIST
  // ======================================================================
  logic       in_sync;
  logic       edits_quiesced;
  logic       edit_enable;
  logic       sync_next;
  logic       edit_macros_allowed;
  logic       bist_active;
  logic       bist_clear;
  logic       bist_write;
  logic       bist_compare;
  logic [7:0] bist_address;
  logic       bist_background;
  logic [8:0] bist_fail;

  assign edit_macros_allowed = edit_ready && !iso_enable_sync;

  wme_ahb u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hburst              (hburst),
    .hprot               (hprot),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .clk_ready           (core_ready),
    .scan_en             (scan_en),
    .host_request        (host_request),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_wdata          (host_wdata),
    .host_wdata_low      (host_wdata_low),
    .key_entry           (key_entry),
    .host_done           (host_done),
    .host_rdata          (host_rdata),
    .in_sync             (in_sync),
    .edits_quiesced      (edits_quiesced),
    .wm_ready            (edit_ready),
    .edit_enable         (edit_enable),
    .sync_next           (sync_next),
    .mbist_mode          (mbist_mode),
    .mbist_start         (mbist_start),
    .edit_macros_allowed (edit_macros_allowed),
    .bist_active         (bist_active),
    .bist_clear          (bist_clear),
    .bist_write          (bist_write),
    .bist_compare        (bist_compare),
    .bist_address        (bist_address),
    .bist_background     (bist_background),
    .bist_fail           (bist_fail),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .bist_busy           ()
  );

  // ======================================================================
  // Ingress and subsample tracker
  // ======================================================================
  logic        read_start;
  logic [5:0]  read_context;
  logic        start_any;
  logic        start_candidate;
  logic        start_idle;
  logic        cold_start;
  logic        start_warm;
  logic [3:0]  start_seq;
  logic        stage2_start;
  logic        stage2_warm;
  logic        stage2_cold;
  logic [3:0]  stage2_seq;
  logic [5:0]  stage2_context;
  logic        stage2_iv16;
  logic        stage2_end;
  logic [2:0]  stage3_blocks_floor;
  logic        stage4_start;
  logic [22:0] stage4_blocks;
  logic        stage6_start;
  logic        stage6_processed;
  logic [1:0]  writeback_request;
  logic [1:0]  writeback_enable;
  logic        refresh_request;
  logic [5:0]  refresh_context;
  logic        refresh_key;
  logic        refresh_start;
  logic [5:0]  refresh_start_context;
  logic        refresh_start_key;
  logic        refresh_abort;
  logic        refresh_done;
  logic        commit_write;
  logic        commit_landed;
  logic [1:0]  writeback_landed;
  logic [11:0] landed_context;
  logic [5:0]  commit_context;
  logic        commit_key;
  logic        commit_iv16;
  logic        stage1_valid;
  logic [15:0] stage1_data;
  logic [5:0]  stage1_context;
  logic        stage1_last;
  logic        beat_valid;
  logic        beat_first;
  logic [5:0]  beat_context;
  logic        beat_parity;
  logic        beat_edit;
  logic [16:0] beat_position;
  logic        stage8_valid;
  logic        stage8_first;
  logic        stage8_last;
  logic [3:0]  stage8_seq;
  logic        stage8_cold;
  logic        stage8_processed;
  logic [1:0]  stage8_protected;
  logic [25:0] stage8_index0;
  logic [25:0] stage8_index1;
  logic [21:0] stage8_free_block;
  logic        passed_valid;
  logic [5:0]  passed_context;

  wme_ingress u_ingress (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tuser          (s_axis_tuser),
    .s_axis_tlast          (s_axis_tlast),
    .sync_next             (sync_next),
    .edit_enable           (edit_enable),
    .in_sync               (in_sync),
    .edits_quiesced        (edits_quiesced),
    .host_request          (host_request),
    .host_write            (host_write),
    .host_address          (host_address),
    .host_wdata            (host_wdata),
    .host_wdata_low        (host_wdata_low),
    .host_done             (ingress_done),
    .host_rdata            (ingress_rdata),
    .read_start            (read_start),
    .read_context          (read_context),
    .start_any             (start_any),
    .start_candidate       (start_candidate),
    .start_idle            (start_idle),
    .cold_start            (cold_start),
    .start_warm            (start_warm),
    .start_seq             (start_seq),
    .stage2_start          (stage2_start),
    .stage2_warm           (stage2_warm),
    .stage2_cold           (stage2_cold),
    .stage2_seq            (stage2_seq),
    .stage2_context        (stage2_context),
    .stage2_iv16           (stage2_iv16),
    .stage2_end            (stage2_end),
    .stage3_blocks_floor   (stage3_blocks_floor),
    .stage4_start          (stage4_start),
    .stage4_blocks         (stage4_blocks),
    .writeback_request     (writeback_request),
    .stage6_start          (stage6_start),
    .stage6_processed      (stage6_processed),
    .writeback_enable      (writeback_enable),
    .refresh_request       (refresh_request),
    .refresh_context       (refresh_context),
    .refresh_key           (refresh_key),
    .refresh_start         (refresh_start),
    .refresh_start_context (refresh_start_context),
    .refresh_start_key     (refresh_start_key),
    .refresh_abort         (refresh_abort),
    .refresh_done          (refresh_done),
    .commit_write          (commit_write),
    .commit_landed         (commit_landed),
    .commit_context        (commit_context),
    .commit_key            (commit_key),
    .commit_iv16           (commit_iv16),
    .writeback_landed      (writeback_landed),
    .landed_context        (landed_context),
    .stage1_valid          (stage1_valid),
    .stage1_data           (stage1_data),
    .stage1_context        (stage1_context),
    .stage1_last           (stage1_last),
    .beat_valid            (beat_valid),
    .beat_first            (beat_first),
    .beat_context          (beat_context),
    .beat_parity           (beat_parity),
    .beat_edit             (beat_edit),
    .beat_position         (beat_position),
    .stage8_valid          (stage8_valid),
    .stage8_first          (stage8_first),
    .stage8_last           (stage8_last),
    .stage8_seq            (stage8_seq),
    .stage8_cold           (stage8_cold),
    .stage8_processed      (stage8_processed),
    .stage8_protected      (stage8_protected),
    .stage8_index0         (stage8_index0),
    .stage8_index1         (stage8_index1),
    .stage8_free_block     (stage8_free_block),
    .passed_valid          (passed_valid),
    .passed_context        (passed_context),
    .bist_active           (bist_active),
    .bist_clear            (bist_clear),
    .bist_write            (bist_write),
    .bist_compare          (bist_compare),
    .bist_address          (bist_address),
    .bist_background       (bist_background),
    .bist_fail             (bist_fail[3:2])
  );

  // ======================================================================
  // Keystream lane pool
  // ======================================================================
  logic [5:0]           free_count;
  logic [5:0]           release_count;
  logic [4*LANES-1:0]   allocate_slot;
  logic [2*LANES-1:0]   allocate;
  logic [4*LANES-1:0]   allocate_rank;
  logic [4*LANES-1:0]   allocate_seq;
  logic [22*LANES-1:0]  allocate_block;
  logic                 cold_fill;
  logic [3:0]           cold_allocate;
  logic [3:0]           cold_seq;
  logic [LANES-1:0]     result_valid;
  logic [LANES-1:0]     result_key;
  logic [2*LANES-1:0]   result_slot;
  logic [128*LANES-1:0] result_data;
  logic [1:0]           head_write;
  logic [5:0]           head_write_context;
  logic [63:0]          head_write_data;

  wme_lane_pool #(
    .LANES (LANES)
  ) u_lane_pool (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .host_request          (host_request),
    .host_write            (host_write),
    .host_address          (host_address),
    .host_wdata            (host_wdata),
    .key_entry             (key_entry),
    .host_done             (pool_done),
    .host_rdata            (pool_rdata),
    .read_start            (read_start),
    .read_context          (read_context),
    .start_any             (start_any),
    .start_candidate       (start_candidate),
    .start_idle            (start_idle),
    .cold_start            (cold_start),
    .decide_warm           (start_warm),
    .stage2_start          (stage2_start),
    .stage2_warm           (stage2_warm),
    .stage2_cold           (stage2_cold),
    .stage2_seq            (stage2_seq),
    .stage2_context        (stage2_context),
    .stage2_iv16           (stage2_iv16),
    .stage2_end            (stage2_end),
    .stage3_blocks_floor   (stage3_blocks_floor),
    .stage4_start          (stage4_start),
    .stage4_blocks         (stage4_blocks),
    .writeback_request     (writeback_request),
    .stage6_start          (stage6_start),
    .stage6_processed      (stage6_processed),
    .writeback_enable      (writeback_enable),
    .refresh_request       (refresh_request),
    .refresh_context       (refresh_context),
    .refresh_key           (refresh_key),
    .refresh_start         (refresh_start),
    .refresh_start_context (refresh_start_context),
    .refresh_start_key     (refresh_start_key),
    .refresh_abort         (refresh_abort),
    .refresh_done          (refresh_done),
    .commit_write          (commit_write),
    .commit_landed         (commit_landed),
    .commit_context        (commit_context),
    .commit_key            (commit_key),
    .commit_iv16           (commit_iv16),
    .writeback_landed      (writeback_landed),
    .landed_context        (landed_context),
    .free_count            (free_count),
    .release_count         (release_count),
    .allocate_slot         (allocate_slot),
    .allocate              (allocate),
    .allocate_rank         (allocate_rank),
    .allocate_seq          (allocate_seq),
    .allocate_block        (allocate_block),
    .cold_fill             (cold_fill),
    .cold_allocate         (cold_allocate),
    .cold_seq              (cold_seq),
    .result_valid          (result_valid),
    .result_key            (result_key),
    .result_slot           (result_slot),
    .result_data           (result_data),
    .head_write            (head_write),
    .head_write_context    (head_write_context),
    .head_write_data       (head_write_data),
    .bist_active           (bist_active),
    .bist_clear            (bist_clear),
    .bist_write            (bist_write),
    .bist_compare          (bist_compare),
    .bist_address          (bist_address),
    .bist_background       (bist_background),
    .bist_fail             (bist_fail[1:0])
  );

  // ======================================================================
  // Keystream buffers, content and local
  // ======================================================================
  logic [15:0] content_keystream;
  logic        content_keystream_ok;
  logic [15:0] local_keystream;
  logic        local_keystream_ok;

  wme_ksbuf #(
    .LANES        (LANES),
    .KEY_INDEX    (0),
    .SELECT_STAGE (9)
  ) u_ksbuf_content (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .read_start         (read_start),
    .read_context       (read_context),
    .start_candidate    (start_candidate),
    .start_seq          (start_seq),
    .head_write         (head_write[0]),
    .head_write_context (head_write_context),
    .head_write_data    (head_write_data),
    .cold_fill          (cold_fill),
    .cold_allocate      (cold_allocate[1:0]),
    .cold_seq           (cold_seq),
    .allocate           (allocate[LANES-1:0]),
    .allocate_rank      (allocate_rank[2*LANES-1:0]),
    .allocate_seq       (allocate_seq),
    .allocate_block     (allocate_block),
    .allocate_slot      (allocate_slot[2*LANES-1:0]),
    .free_count         (free_count[2:0]),
    .release_count      (release_count[2:0]),
    .result_valid       (result_valid),
    .result_key         (result_key),
    .result_slot        (result_slot),
    .result_data        (result_data),
    .stage8_valid       (stage8_valid),
    .stage8_first       (stage8_first),
    .stage8_last        (stage8_last),
    .stage8_seq         (stage8_seq),
    .stage8_cold        (stage8_cold),
    .stage8_protected   (stage8_protected),
    .stage8_index0      (stage8_index0),
    .stage8_index1      (stage8_index1),
    .stage8_free_block  (stage8_free_block),
    .keystream          (content_keystream),
    .keystream_ok       (content_keystream_ok),
    .bist_active        (bist_active),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_compare       (bist_compare),
    .bist_address       (bist_address),
    .bist_background    (bist_background),
    .bist_fail          (bist_fail[4])
  );

  wme_ksbuf #(
    .LANES        (LANES),
    .KEY_INDEX    (1),
    .SELECT_STAGE (10)
  ) u_ksbuf_local (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .read_start         (read_start),
    .read_context       (read_context),
    .start_candidate    (start_candidate),
    .start_seq          (start_seq),
    .head_write         (head_write[1]),
    .head_write_context (head_write_context),
    .head_write_data    (head_write_data),
    .cold_fill          (cold_fill),
    .cold_allocate      (cold_allocate[3:2]),
    .cold_seq           (cold_seq),
    .allocate           (allocate[2*LANES-1:LANES]),
    .allocate_rank      (allocate_rank[4*LANES-1:2*LANES]),
    .allocate_seq       (allocate_seq),
    .allocate_block     (allocate_block),
    .allocate_slot      (allocate_slot[4*LANES-1:2*LANES]),
    .free_count         (free_count[5:3]),
    .release_count      (release_count[5:3]),
    .result_valid       (result_valid),
    .result_key         (result_key),
    .result_slot        (result_slot),
    .result_data        (result_data),
    .stage8_valid       (stage8_valid),
    .stage8_first       (stage8_first),
    .stage8_last        (stage8_last),
    .stage8_seq         (stage8_seq),
    .stage8_cold        (stage8_cold),
    .stage8_protected   (stage8_protected),
    .stage8_index0      (stage8_index0),
    .stage8_index1      (stage8_index1),
    .stage8_free_block  (stage8_free_block),
    .keystream          (local_keystream),
    .keystream_ok       (local_keystream_ok),
    .bist_active        (bist_active),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_compare       (bist_compare),
    .bist_address       (bist_address),
    .bist_background    (bist_background),
    .bist_fail          (bist_fail[5])
  );

  // ======================================================================
  // Stream datapath
  // ======================================================================
  logic [15:0] plaintext;
  logic [15:0] edit_mask;

  wme_datapath u_datapath (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .stage1_valid         (stage1_valid),
    .stage1_data          (stage1_data),
    .stage1_context       (stage1_context),
    .stage1_last          (stage1_last),
    .stage8_processed     (stage8_processed),
    .stage8_protected     (stage8_protected),
    .content_keystream    (content_keystream),
    .content_keystream_ok (content_keystream_ok),
    .local_keystream      (local_keystream),
    .local_keystream_ok   (local_keystream_ok),
    .plaintext            (plaintext),
    .edit_mask            (edit_mask),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tuser         (m_axis_tuser),
    .m_axis_tlast         (m_axis_tlast),
    .passed_valid         (passed_valid),
    .passed_context       (passed_context)
  );

  // ======================================================================
  // Watermark edit partition and its clamps
  // ======================================================================
  logic [15:0] edit_mask_raw;
  logic [2:0]  edit_bist_fail_raw;
  logic [1:0]  edit_scan_out_raw;
  logic [1:0]  edit_scan_out;

  wme_edit u_edit (
    .clk             (clk),
    .rst_n           (edit_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:18]),
    .scan_out        (edit_scan_out_raw),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_context    (beat_context),
    .beat_parity     (beat_parity),
    .beat_edit       (beat_edit),
    .beat_position   (beat_position),
    .plaintext       (plaintext),
    .edit_mask       (edit_mask_raw),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_data      (table_data),
    .bist_active     (bist_active),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_compare    (bist_compare),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_fail       (edit_bist_fail_raw)
  );

  wme_iso_clamp #(
    .WIDTH (16)
  ) u_clamp_mask (
    .iso_en (wm_iso_en),
    .d      (edit_mask_raw),
    .q      (edit_mask)
  );

  wme_iso_clamp #(
    .WIDTH (3)
  ) u_clamp_bist (
    .iso_en (wm_iso_en),
    .d      (edit_bist_fail_raw),
    .q      (bist_fail[8:6])
  );

  wme_iso_clamp #(
    .WIDTH (2)
  ) u_clamp_scan (
    .iso_en (wm_iso_en),
    .d      (edit_scan_out_raw),
    .q      (edit_scan_out)
  );

  assign scan_out = {edit_scan_out, 18'd0};

endmodule
