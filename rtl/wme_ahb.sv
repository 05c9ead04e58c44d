// ------------------------------------------------------------------------
// wme_ahb.sv
// AHB-Lite register slave and its crossings to clk
// ------------------------------------------------------------------------
module wme_ahb (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  // SEQ and NONSEQ are served alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  // Accepted and ignored, as the register map allows every burst and
  // protection type.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_ready,
  input  logic         scan_en,

  output logic         host_request,
  output logic         host_write,
  output logic [15:0]  host_address,
  output logic [31:0]  host_wdata,
  output logic [31:0]  host_wdata_low,
  output logic [255:0] key_entry,
  input  logic         host_done,
  input  logic [31:0]  host_rdata,

  input  logic         in_sync,
  input  logic         edits_quiesced,
  input  logic         wm_ready,

  output logic         edit_enable,
  output logic         sync_next,

  input  logic         mbist_mode,
  input  logic         mbist_start,
  input  logic         edit_macros_allowed,
  output logic         bist_active,
  output logic         bist_clear,
  output logic         bist_write,
  output logic         bist_compare,
  output logic [7:0]   bist_address,
  output logic         bist_background,
  input  logic [8:0]   bist_fail,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic         bist_busy
);

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE = 32'h574D_4531;

  localparam logic [15:2] ADDRESS_ID             = 14'h0000;
  localparam logic [15:2] ADDRESS_CTRL           = 14'h0001;
  localparam logic [15:2] ADDRESS_STATUS         = 14'h0002;
  localparam logic [15:2] ADDRESS_BIST_RESULT    = 14'h0003;
  localparam logic [15:2] ADDRESS_REFUSED_COUNT  = 14'h0004;
  localparam logic [15:2] ADDRESS_DROPPED_COUNT  = 14'h0005;
  localparam logic [15:2] ADDRESS_MISMATCH_COUNT = 14'h0006;
  localparam logic [15:2] ADDRESS_KEY_COMMIT     = 14'h0010;

  // How the hclk side treats one transfer
  typedef struct packed {
    logic error;            // size, alignment or unmapped address
    logic clk_location;     // refused while CLK_READY is low
    logic table_write;      // refused while BIST runs
    logic edit_write;       // refused while WM_READY is low
    logic clk_read;         // read answered in clk
    logic clk_write;        // write carried out in clk
    logic status_read;
    logic ctrl_write;
    logic id_read;
    logic ctrl_read;
    logic count_read;
    logic key_stage_write;
    logic low_word_write;   // word 0 of a map entry or record
  } access_t;

  function automatic access_t decode(input logic [15:0] address, input logic write, input logic [2:0] size);
    access_t result;
    logic id;
    logic ctrl;
    logic status;
    logic bist_result;
    logic refused_count;
    logic dropped_count;
    logic mismatch_count;
    logic key_stage;
    logic key_commit;
    logic map;
    logic record;
    logic payload;
    logic context_status;
    logic clk_read_only;
    logic word_one;
    id             = address[15:2] == ADDRESS_ID;
    ctrl           = address[15:2] == ADDRESS_CTRL;
    status         = address[15:2] == ADDRESS_STATUS;
    bist_result    = address[15:2] == ADDRESS_BIST_RESULT;
    refused_count  = address[15:2] == ADDRESS_REFUSED_COUNT;
    dropped_count  = address[15:2] == ADDRESS_DROPPED_COUNT;
    mismatch_count = address[15:2] == ADDRESS_MISMATCH_COUNT;
    key_stage      = address[15:5] == 11'h001;
    key_commit     = address[15:2] == ADDRESS_KEY_COMMIT;
    map            = address[15:12] == 4'h1;
    record         = address[15:12] == 4'h2;
    payload        = address[15:10] == 6'b001100;
    context_status = address[15:8] == 8'h40;
    clk_read_only  = bist_result || dropped_count || mismatch_count || context_status;
    word_one       = address[2];

    result.error           = (size != 3'b010) || (address[1:0] != 2'b00)
                          || !(id || ctrl || status || refused_count || key_stage || clk_read_only
                               || key_commit || map || record || payload);
    result.clk_location    = clk_read_only || key_commit || map || record || payload;
    result.table_write     = write && (key_commit || map || record || payload);
    result.edit_write      = write && (record || payload);
    result.clk_read        = !write && clk_read_only;
    result.clk_write       = write && (key_commit || payload || ((map || record) && word_one));
    result.status_read     = !write && status;
    result.ctrl_write      = write && ctrl;
    result.id_read         = !write && id;
    result.ctrl_read       = !write && ctrl;
    result.count_read      = !write && refused_count;
    result.key_stage_write = write && key_stage;
    result.low_word_write  = write && (map || record) && !word_one;
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // hclk reset and status synchronizers
  // ----------------------------------------------------------------------
  // hresetn clears the front end directly. Every other hclk register is
  // reset by this delayed copy, so that its assertion is synchronous too.
  logic backend_ready;

  wme_sync u_hreset_delay (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (backend_ready)
  );

  // The status copies run through hresetn, so that they are valid in the
  // first cycle after the delayed reset ends.
  logic clk_ready_hclk;
  logic wm_ready_synced;
  logic wm_ready_hclk;
  logic bist_busy_hclk;
  logic wm_ready_q;
  logic bist_busy_q;
  logic mbist_busy;
  logic bist_start_q;

  // clk_ready falls as soon as rst_n does, so CLK_READY is low during
  // rst_n even with clk stopped.
  wme_sync u_clk_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (clk_ready),
    .q     (clk_ready_hclk)
  );

  wme_sync u_wm_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (wm_ready_q),
    .q     (wm_ready_synced)
  );

  // The partition reset contains the clk reset, and wm_ready_q keeps its
  // power-up value while clk is stopped, so WM_READY also needs CLK_READY.
  assign wm_ready_hclk = wm_ready_synced && clk_ready_hclk;

  wme_sync u_bist_busy_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (bist_busy_q),
    .q     (bist_busy_hclk)
  );

  // ----------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PENDING,        // waiting for data, the back end or the handshake
    STATE_CLOCK_WAIT,     // request open in clk
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND,
    STATE_LAST            // final OKAY cycle of the data phase
  } state_t;

  state_t       state_q;
  state_t       next_state;
  state_t       decided_state;
  logic         hreadyout_q;
  logic         hresp_q;
  logic         control_check_q;
  logic [31:0]  hrdata_q;
  access_t      held_access_q;
  logic [15:2]  held_address_q;
  logic         held_write_q;

  logic         request_q;
  logic         acknowledge;
  logic         acknowledge_q;
  logic [31:0]  clock_read_data_q;
  logic         clock_refused_q;
  logic         edit_enable_q;
  logic [15:0]  refused_count_q;

  logic         accept;
  logic         pending;
  logic         deciding;
  logic         decided_refusal;
  logic         control_stall;
  logic         complete;
  logic         answered;
  logic         launch;
  logic         refusal;
  access_t      live_access;
  access_t      access;
  logic [15:2]  access_address;
  logic         access_write;
  logic         control_in_clk;
  logic         refused;
  logic         clock_access;
  logic         handshake_free;
  logic [31:0]  quick_read_data;
  logic [31:0]  answered_read_data;

  assign accept  = hsel && htrans[1] && hready && hreadyout_q && !control_stall;
  assign pending = state_q == STATE_PENDING;

  // A write's data is on hwdata only from its data phase, so a decision
  // taken in the address phase sees the live decode and one taken later
  // sees the held one.
  assign live_access    = decode(haddr, hwrite, hsize);
  assign access         = pending ? held_access_q : live_access;
  assign access_address = pending ? held_address_q : haddr[15:2];
  assign access_write   = pending ? held_write_q : hwrite;

  assign control_in_clk = access.ctrl_write && pending && (hwdata[1] || hwdata[2]);
  assign refused        = ((access.clk_location || control_in_clk) && !clk_ready_hclk)
                       || (access.table_write && bist_busy_hclk)
                       || (access.edit_write && !wm_ready_hclk);
  assign clock_access   = access.clk_read || access.clk_write || control_in_clk
                       || (access.status_read && clk_ready_hclk);
  assign handshake_free = !request_q && !acknowledge;

  // Decision for an accepted transfer
  always_comb begin
    decided_state   = STATE_LAST;
    decided_refusal = 1'b0;
    if (!backend_ready) begin
      decided_state = STATE_PENDING;
    end else if (access.error) begin
      decided_state = STATE_ERROR_FIRST;
    end else if (refused) begin
      decided_state   = STATE_ERROR_FIRST;
      decided_refusal = 1'b1;
    end else if (clock_access) begin
      if (!handshake_free || (access.clk_write && !pending)) begin
        decided_state = STATE_PENDING;
      end else begin
        decided_state = STATE_CLOCK_WAIT;
      end
    end else if ((access.key_stage_write || access.low_word_write) && request_q) begin
      // Staging that an open request still reads is held
      decided_state = STATE_PENDING;
    end
  end

  // A CTRL write is decided in its data phase: bits 1 and 2 turn it into
  // a clk access, so hreadyout falls here for that one cycle from hwdata.
  assign control_stall = control_check_q && (hwdata[1] || hwdata[2]);
  assign deciding      = accept || pending;

  always_comb begin
    next_state = STATE_IDLE;
    if (state_q == STATE_PENDING) begin
      next_state = decided_state;
    end else if (state_q == STATE_CLOCK_WAIT) begin
      if (!acknowledge) begin
        next_state = STATE_CLOCK_WAIT;
      end else if (clock_refused_q) begin
        next_state = STATE_ERROR_FIRST;
      end else begin
        next_state = STATE_LAST;
      end
    end else if (state_q == STATE_ERROR_FIRST) begin
      next_state = STATE_ERROR_SECOND;
    end else if (control_stall) begin
      next_state = STATE_PENDING;
    end else if (accept) begin
      next_state = decided_state;
    end
  end

  assign complete = hresetn && (state_q == STATE_LAST) && !control_stall;
  assign answered = (state_q == STATE_CLOCK_WAIT) && acknowledge;
  assign launch   = hresetn && deciding && (decided_state == STATE_CLOCK_WAIT);
  assign refusal  = hresetn && ((deciding && decided_refusal) || (answered && clock_refused_q));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q         <= STATE_IDLE;
      hreadyout_q     <= 1'b1;
      hresp_q         <= 1'b0;
      control_check_q <= 1'b0;
    end else begin
      state_q         <= next_state;
      hreadyout_q     <= (next_state == STATE_IDLE) || (next_state == STATE_LAST) || (next_state == STATE_ERROR_SECOND);
      hresp_q         <= (next_state == STATE_ERROR_FIRST) || (next_state == STATE_ERROR_SECOND);
      control_check_q <= accept && (decided_state == STATE_LAST) && live_access.ctrl_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      held_access_q  <= '0;
      held_address_q <= '0;
      held_write_q   <= 1'b0;
    end else if (accept) begin
      held_access_q  <= live_access;
      held_address_q <= haddr[15:2];
      held_write_q   <= hwrite;
    end
  end

  // Read data
  always_comb begin
    quick_read_data = 32'h0000_0000;
    if (access.id_read) begin
      quick_read_data = ID_VALUE;
    end else if (access.ctrl_read) begin
      quick_read_data = {31'd0, edit_enable_q};
    end else if (access.status_read) begin
      quick_read_data = {28'd0, clk_ready_hclk, wm_ready_hclk, 2'b00};
    end else if (access.count_read) begin
      quick_read_data = {16'd0, refused_count_q};
    end
  end

  // STATUS bits 2 to 4 are the hclk copies that the refusal rules use, so
  // that a write after a read showing them ready is not refused.
  always_comb begin
    answered_read_data = clock_read_data_q;
    if (held_access_q.status_read) begin
      answered_read_data[4] = bist_busy_hclk;
      answered_read_data[3] = clk_ready_hclk;
      answered_read_data[2] = wm_ready_hclk;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata_q <= 32'h0000_0000;
    end else if (answered) begin
      hrdata_q <= answered_read_data;
    end else if (deciding && (decided_state == STATE_LAST)) begin
      hrdata_q <= quick_read_data;
    end
  end

  assign hreadyout = hreadyout_q && !control_stall;
  assign hresp     = hresp_q;
  assign hrdata    = hrdata_q;

  // ----------------------------------------------------------------------
  // hclk registers
  // ----------------------------------------------------------------------
  logic              staging_reset;
  logic              staging_reset_owed_q;
  logic [7:0][31:0]  key_stage_q;
  logic [31:0]       low_word_q;

  // hresetn never cuts a handshake, so the staging that an open request
  // reads keeps its value until the request is acknowledged, and is
  // cleared then.
  always_ff @(posedge hclk) begin
    staging_reset_owed_q <= request_q && (staging_reset_owed_q || !backend_ready);
  end

  assign staging_reset = (!backend_ready || staging_reset_owed_q) && !request_q;

  always_ff @(posedge hclk) begin
    if (!backend_ready) begin
      edit_enable_q <= 1'b0;
    end else if (complete && held_access_q.ctrl_write) begin
      edit_enable_q <= hwdata[0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!backend_ready) begin
      refused_count_q <= 16'h0000;
    end else if (refusal && (refused_count_q != 16'hffff)) begin
      refused_count_q <= refused_count_q + 16'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (staging_reset) begin
      key_stage_q <= '0;
    end else if (complete && held_access_q.key_stage_write) begin
      key_stage_q[held_address_q[4:2]] <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (staging_reset) begin
      low_word_q <= 32'h0000_0000;
    end else if (complete && held_access_q.low_word_write) begin
      low_word_q <= hwdata;
    end
  end

  // ----------------------------------------------------------------------
  // Request to clk
  // ----------------------------------------------------------------------
  logic        drop;
  logic [15:2] request_address_q;
  logic        request_write_q;
  logic [31:0] request_wdata_q;

  // With both domains in reset an open request is given up, so that a
  // request left by the power-up state is never carried out.
  assign drop = !backend_ready && !clk_ready_hclk;

  always_ff @(posedge hclk) begin
    request_q <= launch || (request_q && !acknowledge && !drop);
  end

  always_ff @(posedge hclk) begin
    if (staging_reset) begin
      request_address_q <= '0;
      request_write_q   <= 1'b0;
      request_wdata_q   <= 32'h0000_0000;
    end else if (launch) begin
      request_address_q <= access_address;
      request_write_q   <= access_write;
      request_wdata_q   <= hwdata;
    end
  end

  wme_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge_q),
    .q     (acknowledge)
  );

  assign host_write     = request_write_q;
  assign host_address   = {request_address_q, 2'b00};
  assign host_wdata     = request_wdata_q;
  assign host_wdata_low = low_word_q;
  assign key_entry      = key_stage_q;

  // ----------------------------------------------------------------------
  // clk side of the handshake
  // ----------------------------------------------------------------------
  logic        request_clk;
  logic [3:0]  settle_count_q;
  logic        settled;
  logic        waiting_q;
  logic        host_request_q;
  logic        start;
  logic        issue;
  logic        answer;
  logic        finished;

  wme_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_q),
    .q     (request_clk)
  );

  // No request starts in the 15 cycles after rst_n. CLK_READY takes up to
  // three hclk cycles to reach hclk, and a request that hclk drops in that
  // time must have left request_clk before the clk side may start it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count_q <= 4'd0;
    end else if (!settled) begin
      settle_count_q <= settle_count_q + 4'd1;
    end
  end

  assign settled = &settle_count_q;

  // Decode of the request
  // The clk side reads only the fields that route and refuse a request.
  /* verilator lint_off UNUSEDSIGNAL */
  access_t     request_access;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        request_target;
  logic        refuse_in_clk;
  logic [31:0] own_read_data;

  assign request_access = decode({request_address_q, 2'b00}, request_write_q, 3'b010);

  // Locations that another unit answers; every other request is answered
  // here, so a request that no unit claims still completes.
  assign request_target = request_access.clk_write
                       || (request_access.clk_read && (request_address_q != ADDRESS_BIST_RESULT));

  // A BIST start from the pin or a power-down can overtake a table write
  // on its way to clk, so the refusal rules are checked here once more.
  assign refuse_in_clk = (request_access.table_write && (mbist_busy || bist_start_q))
                      || (request_access.edit_write && !wm_ready);

  // A start waits for clk_ready, which rst_n clears at once. rst_n itself
  // may hold a plain flop's power-up value in the first clk edges.
  assign start    = clk_ready && settled && request_clk && !acknowledge_q && !waiting_q;
  assign issue    = start && request_target && !refuse_in_clk;
  assign answer   = start && !issue;
  assign finished = answer || (waiting_q && host_done);

  // A reset leaves the acknowledge alone while the request is still high,
  // so a request is never carried out twice. A done in the reset cycle
  // still counts, because the target has already acted on it.
  always_ff @(posedge clk) begin
    acknowledge_q <= request_clk && (acknowledge_q || finished);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
    end else if (issue) begin
      waiting_q <= 1'b1;
    end else if (host_done) begin
      waiting_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_request_q <= 1'b0;
    end else begin
      host_request_q <= issue;
    end
  end

  assign host_request = host_request_q;

  // Read data held until the acknowledge is seen in hclk
  always_ff @(posedge clk) begin
    if (finished) begin
      clock_read_data_q <= waiting_q ? host_rdata : own_read_data;
      clock_refused_q   <= answer && refuse_in_clk;
    end
  end

  // ----------------------------------------------------------------------
  // Registers answered in clk
  // ----------------------------------------------------------------------
  logic        mbist_finished;
  logic        mbist_failed;
  logic [11:0] bist_result;
  logic        control_write;
  logic        sync_next_q;
  logic        pin_start_clk;
  logic        pin_start_previous_q;

  assign control_write = answer && request_access.ctrl_write;

  always_comb begin
    own_read_data = 32'h0000_0000;
    if (request_access.status_read) begin
      own_read_data = {25'd0, mbist_failed, mbist_finished, mbist_busy, 1'b1, wm_ready, edits_quiesced, in_sync};
    end else if (request_access.clk_read && (request_address_q == ADDRESS_BIST_RESULT)) begin
      own_read_data = {20'd0, bist_result};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_next_q <= 1'b0;
    end else begin
      sync_next_q <= control_write && request_wdata_q[1];
    end
  end

  assign sync_next = sync_next_q;

  wme_sync u_edit_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (edit_enable_q),
    .q     (edit_enable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wm_ready_q  <= 1'b0;
      bist_busy_q <= 1'b0;
    end else begin
      wm_ready_q  <= wm_ready;
      bist_busy_q <= mbist_busy;
    end
  end

  // ----------------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------------
  wme_sync u_mbist_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mbist_start),
    .q     (pin_start_clk)
  );

  // No reset here: a pin held high through rst_n is not a rising edge
  always_ff @(posedge clk) begin
    pin_start_previous_q <= pin_start_clk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= mbist_mode && ((control_write && request_wdata_q[2]) || (pin_start_clk && !pin_start_previous_q));
    end
  end

  wme_mbist u_mbist (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .mbist_mode          (mbist_mode),
    .start               (bist_start_q),
    .edit_macros_allowed (edit_macros_allowed),
    .bist_active         (bist_active),
    .bist_clear          (bist_clear),
    .bist_write          (bist_write),
    .bist_compare        (bist_compare),
    .bist_address        (bist_address),
    .bist_background     (bist_background),
    .fail                (bist_fail),
    .busy                (mbist_busy),
    .done                (mbist_finished),
    .failed              (mbist_failed),
    .result              (bist_result)
  );

  assign mbist_done = mbist_finished;
  assign mbist_fail = mbist_failed;
  assign bist_busy  = mbist_busy;

endmodule
