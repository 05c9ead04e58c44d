// ------------------------------------------------------------------------
// babol_wme_tb.sv
// Self-checking top-level testbench of babol_wme
// ------------------------------------------------------------------------
`timescale 1ns/1ps

module babol_wme_tb;

  // ----------------------------------------------------------------------
  // Vector file layout
  // ----------------------------------------------------------------------

  localparam int VECTOR_WORDS  = 1 << 20;
  localparam int MAX_SAMPLES   = 16384;
  localparam int MAX_ALTS      = 8;
  localparam int MAX_GROUPS    = 64;
  localparam int MAX_MARKS     = 8192;
  localparam int LATENCY       = 12;
  localparam int MAX_FAILURES  = 8;

  localparam logic [31:0] VECTOR_MAGIC = 32'h574D_4556;

  // stream program
  localparam logic [3:0] STREAM_BEAT = 4'h1;
  localparam logic [3:0] STREAM_IDLE = 4'h2;
  localparam logic [3:0] STREAM_MARK = 4'h3;
  localparam logic [3:0] STREAM_WAIT = 4'h4;
  localparam logic [3:0] STREAM_END  = 4'h5;

  // host program
  localparam logic [7:0] HOST_WRITE         = 8'h01;
  localparam logic [7:0] HOST_READ          = 8'h02;
  localparam logic [7:0] HOST_POLL          = 8'h03;
  localparam logic [7:0] HOST_WAIT_MARK     = 8'h04;
  localparam logic [7:0] HOST_SET_FLAG      = 8'h05;
  localparam logic [7:0] HOST_WAIT_CLK      = 8'h06;
  localparam logic [7:0] HOST_RESET         = 8'h07;
  localparam logic [7:0] HOST_PIN           = 8'h08;
  localparam logic [7:0] HOST_CHECK_CONTEXT = 8'h09;
  localparam logic [7:0] HOST_CHECK_COUNTS  = 8'h0A;
  localparam logic [7:0] HOST_WAIT_DRAIN    = 8'h0B;
  localparam logic [7:0] HOST_END           = 8'h0C;
  localparam logic [7:0] HOST_RAW           = 8'h0D;
  localparam logic [7:0] HOST_WAIT_PIN      = 8'h0E;
  localparam logic [7:0] HOST_CLEAR_TRACK   = 8'h0F;
  localparam logic [7:0] HOST_SYNC_NEXT     = 8'h10;
  localparam logic [7:0] HOST_NOTE          = 8'h11;
  localparam logic [7:0] HOST_FORK_RESET    = 8'h12;
  localparam logic [7:0] HOST_POLL_READY    = 8'h13;
  localparam logic [7:0] HOST_POLL_QUIESCED = 8'h14;
  localparam logic [7:0] HOST_WAIT_QUIET    = 8'h16;
  localparam logic [7:0] HOST_PIN_RACE      = 8'h17;
  localparam logic [7:0] HOST_CLOCK_STOP    = 8'h18;
  localparam logic [7:0] HOST_POLL_WITHIN   = 8'h19;

  // access classes
  localparam int EXPECT_OKAY          = 0;
  localparam int EXPECT_REFUSED       = 1;
  localparam int EXPECT_ERROR         = 2;
  localparam int EXPECT_OKAY_OR_REFUSED = 3;
  localparam int EXPECT_RETRY         = 4;
  localparam int EXPECT_ANY           = 5;

  // reset kinds
  localparam int RESET_MAIN  = 1;
  localparam int RESET_AHB   = 2;
  localparam int RESET_POWER = 4;

  // registers
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0008;
  localparam logic [15:0] ADDRESS_CTRL           = 16'h0004;
  localparam logic [15:0] ADDRESS_REFUSED        = 16'h0010;
  localparam logic [15:0] ADDRESS_DROPPED        = 16'h0014;
  localparam logic [15:0] ADDRESS_MISMATCH       = 16'h0018;
  localparam logic [15:0] ADDRESS_CONTEXT_STATUS = 16'h4000;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  real clk_period  = 1.0;
  real hclk_period = 2.5;
  real hclk_phase  = 0.37;

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  // clk stops low while this is clear
  bit   clk_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0);
      if (clk_running || clk) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata = 16'h0;
  logic [5:0]  s_axis_tuser = 6'h0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic [15:0] m_axis_tdata;
  logic [5:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        wm_iso_en = 1'b0;
  logic        wm_pwr_good = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = 20'h0;
  logic [19:0] scan_out;
  logic        mbist_mode = 1'b0;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  babol_wme dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .wm_iso_en     (wm_iso_en),
    .wm_pwr_good   (wm_pwr_good),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_mode    (mbist_mode),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  wme_ahb_master u_master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  // ----------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------

  string       test_name = "";
  string       vector_path;
  int          seed = 1;
  logic [63:0] vectors [VECTOR_WORDS];
  int          stream_base;
  int          host_base;
  int          sample_base;
  int          alt_base;
  int          value_base;
  int          sample_total;
  longint      watchdog_cycles;
  bit          loaded = 1'b0;

  longint      edge_count = 0;
  int          failures = 0;
  bit          stream_done = 1'b0;
  bit          stream_waiting = 1'b0;
  int          waiting_flag = 0;
  bit          host_done = 1'b0;
  longint      last_drive_edge = -100;

  bit          marks [MAX_MARKS];
  bit          flags [MAX_MARKS];

  // measured latency
  int          latency_measured = -1;
  longint      output_beats = 0;
  int          samples_closed = 0;
  bit          verbose = 1'b0;
  longint      passed_beats = 0;

  // throughput window
  longint      throughput_beats = 0;
  longint      throughput_first = -1;
  longint      throughput_last = -1;

  // tracked per-context counts
  int          track_samples [64];
  int          unprocessed_low [64];
  int          unprocessed_high [64];
  int          dropped_low = 0;
  int          dropped_high = 0;
  int          refused_low = 0;
  int          refused_high = 0;
  int          epoch = 0;

  // stream sync state
  bit          drop_mode = 1'b1;
  bit          at_sample_start = 1'b1;
  int          edges_since_release = 1000;
  bit          main_reset_low = 1'b0;
  int          edges_since_assert = 0;
  realtime     main_release_time = 0;

  // edit quiesce tracking
  int          edited_pending = 0;
  longint      edited_last_in = -1000;

  // per-sample state
  logic [7:0]  sample_alive [MAX_SAMPLES];
  int          sample_pass [MAX_SAMPLES][MAX_ALTS];
  int          sample_unsure [MAX_SAMPLES][MAX_ALTS];
  int          sample_seen [MAX_SAMPLES];
  int          sample_epoch [MAX_SAMPLES];
  bit          sample_open [MAX_SAMPLES];
  bit          sample_cut [MAX_SAMPLES];
  logic [31:0] group_alive [MAX_GROUPS];

  typedef struct {
    longint      due;
    longint      entered;
    int          sample;
    int          beat;
    logic [15:0] data;
    logic [5:0]  user;
    logic        last;
    bit          may_lose;
  } pending_t;

  pending_t pending [$];

  // ----------------------------------------------------------------------
  // Failure report
  // ----------------------------------------------------------------------

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("BENCH FAIL test=%s cycle=%0d %s", test_name, edge_count, text);
    end
  endfunction

  function automatic int saturate(int value, int limit);
    return value > limit ? limit : value;
  endfunction

  // ----------------------------------------------------------------------
  // Vector access
  // ----------------------------------------------------------------------

  function automatic logic [63:0] sample_word(int sample);
    return vectors[sample_base + sample];
  endfunction

  function automatic int sample_beats(int sample);
    return int'(vectors[sample_base + sample][32:16]);
  endfunction

  function automatic int sample_context(int sample);
    return int'(vectors[sample_base + sample][51:46]);
  endfunction

  function automatic int sample_group(int sample);
    return int'(vectors[sample_base + sample][45:40]);
  endfunction

  function automatic int sample_alts(int sample);
    return int'(vectors[sample_base + sample][39:36]);
  endfunction

  function automatic bit sample_edited(int sample);
    return vectors[sample_base + sample][35];
  endfunction

  function automatic logic [63:0] alt_word(int sample, int alt);
    return vectors[alt_base + sample * MAX_ALTS + alt];
  endfunction

  function automatic logic [63:0] value_word(int sample, int alt, int beat);
    logic [63:0] alternative;
    alternative = alt_word(sample, alt);
    return vectors[value_base + int'(alternative[30:0]) + beat];
  endfunction

  // ----------------------------------------------------------------------
  // Sample resolution
  // ----------------------------------------------------------------------

  function automatic void open_sample(int sample);
    logic [7:0]  alive;
    logic [63:0] alternative;
    int          group;
    if (sample_open[sample]) begin
      return;
    end
    group = sample_group(sample);
    if (sample_word(sample)[33]) begin
      group_alive[group] = 32'hFFFF_FFFF;
    end
    alive = 8'h00;
    for (int alt = 0; alt < sample_alts(sample); alt++) begin
      alternative = alt_word(sample, alt);
      if (group == 0 || (alternative[63:32] & group_alive[group]) != 32'h0) begin
        alive[alt] = 1'b1;
      end
      sample_pass[sample][alt] = 0;
      sample_unsure[sample][alt] = 0;
    end
    sample_alive[sample] = alive;
    sample_seen[sample] = 0;
    sample_epoch[sample] = epoch;
    sample_open[sample] = 1'b1;
    sample_cut[sample] = 1'b0;
  endfunction

  function automatic void close_sample(int sample);
    logic [31:0] union_mask;
    logic [63:0] alternative;
    int          group;
    int          context_number;
    int          low;
    int          high;
    group = sample_group(sample);
    context_number = sample_context(sample);
    union_mask = 32'h0;
    low = 1 << 30;
    high = 0;
    for (int alt = 0; alt < sample_alts(sample); alt++) begin
      if (sample_alive[sample][alt]) begin
        alternative = alt_word(sample, alt);
        union_mask |= alternative[63:32];
        if (sample_pass[sample][alt] < low) begin
          low = sample_pass[sample][alt];
        end
        if (sample_pass[sample][alt] + sample_unsure[sample][alt] > high) begin
          high = sample_pass[sample][alt] + sample_unsure[sample][alt];
        end
      end
    end
    if (group != 0 && sample_alive[sample] != 8'h00) begin
      group_alive[group] &= union_mask;
      if (group_alive[group] == 32'h0) begin
        fail($sformatf("sample %0d (context %0d) matches no outcome consistent with the samples before it in group %0d",
                       sample, context_number, group));
      end
    end
    samples_closed++;
    if (verbose) begin
      $display("note test=%s sample %0d context %0d outcomes %b passed %0d to %0d", test_name, sample,
               context_number, sample_alive[sample], low < (1 << 30) ? low : 0, high);
    end
    passed_beats += low < (1 << 30) ? low : 0;
    if (sample_alive[sample] != 8'h00 && sample_epoch[sample] == epoch && !sample_cut[sample]) begin
      unprocessed_low[context_number] = saturate(unprocessed_low[context_number] + low, 255);
      unprocessed_high[context_number] = saturate(unprocessed_high[context_number] + high, 255);
    end
    sample_open[sample] = 1'b0;
  endfunction

  // A beat that leaves no output (ignored, dropped or lost in a reset)
  function automatic void account_beat(int sample);
    open_sample(sample);
    sample_seen[sample]++;
    if (sample_seen[sample] == sample_beats(sample)) begin
      close_sample(sample);
    end
  endfunction

  function automatic string alternatives_text(int sample, int beat, logic [7:0] alive, logic [15:0] data);
    string       text;
    logic [63:0] alternative;
    logic [63:0] value;
    text = "";
    for (int alt = 0; alt < sample_alts(sample); alt++) begin
      if (!alive[alt]) begin
        continue;
      end
      alternative = alt_word(sample, alt);
      if (alternative[31]) begin
        text = {text, $sformatf(" alt%0d=unprocessed:%04h", alt, data)};
      end else begin
        value = value_word(sample, alt, beat);
        text = {text, $sformatf(" alt%0d=%04h%s%s", alt, value[15:0],
                                value[18] ? $sformatf("/%04h", value[47:32]) : "",
                                value[16] ? "/passed" : "")};
      end
    end
    return text;
  endfunction

  function automatic void check_beat(pending_t entry, logic [15:0] out_data);
    logic [7:0]  alive;
    logic [7:0]  alive_before;
    logic [63:0] alternative;
    logic [63:0] value;
    bit          matched;
    bit          throughput;
    int          sample;
    sample = entry.sample;
    open_sample(sample);
    alive_before = sample_alive[sample];
    alive = alive_before;
    throughput = 1'b0;
    for (int alt = 0; alt < sample_alts(sample); alt++) begin
      if (!alive[alt]) begin
        continue;
      end
      alternative = alt_word(sample, alt);
      if (alternative[31]) begin
        matched = (out_data == entry.data);
        if (matched) begin
          sample_pass[sample][alt]++;
        end
      end else begin
        value = value_word(sample, alt, entry.beat);
        matched = (out_data == value[15:0]) || (value[16] && out_data == entry.data)
                  || (value[18] && out_data == value[47:32]);
        if (matched && out_data == entry.data && out_data != value[15:0] && !(value[18] && out_data == value[47:32])) begin
          sample_pass[sample][alt]++;
        end
        // a passed beat whose keystream and mask cancel cannot be told apart
        if (value[16] && out_data == entry.data && out_data == value[15:0]) begin
          sample_unsure[sample][alt]++;
        end
        if (matched && out_data == value[15:0] && value[17] && out_data != entry.data && sample_word(sample)[34]) begin
          throughput = 1'b1;
        end
      end
      if (!matched) begin
        alive[alt] = 1'b0;
      end
    end
    if (alive == 8'h00 && alive_before != 8'h00) begin
      fail($sformatf("output beat of sample %0d beat %0d context %0d: input %04h, actual %04h, expected%s",
                     sample, entry.beat, sample_context(sample), entry.data, out_data,
                     alternatives_text(sample, entry.beat, alive_before, entry.data)));
    end
    sample_alive[sample] = alive;
    if (throughput) begin
      throughput_beats++;
      if (throughput_first < 0) begin
        throughput_first = edge_count;
      end
      throughput_last = edge_count;
    end
    if (sample_edited(sample)) begin
      edited_pending--;
    end
    sample_seen[sample]++;
    if (sample_seen[sample] == sample_beats(sample)) begin
      close_sample(sample);
    end
  endfunction

  function automatic void lose_beat(pending_t entry);
    if (sample_edited(entry.sample)) begin
      edited_pending--;
    end
    sample_cut[entry.sample] = 1'b1;
    account_beat(entry.sample);
  endfunction

  // ----------------------------------------------------------------------
  // Output checker
  // ----------------------------------------------------------------------

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_n) begin
      if (edges_since_release < 1000) begin
        edges_since_release <= edges_since_release + 1;
      end
    end
    if (main_reset_low) begin
      edges_since_assert <= edges_since_assert + 1;
    end
  end

  always @(negedge clk) begin
    if (loaded) begin
      check_outputs();
    end
  end

  function automatic void check_outputs();
    pending_t entry;
    int       latency;

    // beats lost in a reset, and beats that never came out
    while (pending.size() > 0 && pending[0].may_lose && pending[0].due < edge_count) begin
      lose_beat(pending.pop_front());
    end
    while (pending.size() > 0 && pending[0].due + 8 < edge_count) begin
      entry = pending.pop_front();
      fail($sformatf("no output beat for sample %0d beat %0d (input %04h in cycle %0d)",
                     entry.sample, entry.beat, entry.data, entry.entered));
      account_beat(entry.sample);
    end

    if (m_axis_tvalid === 1'b1) begin
      output_beats++;
      if (main_reset_low && edges_since_assert > 3) begin
        fail("m_axis_tvalid high while rst_n is asserted");
      end
      if (pending.size() == 0) begin
        fail($sformatf("output beat %04h context %0d with no input beat pending", m_axis_tdata, m_axis_tuser));
        return;
      end
      entry = pending.pop_front();
      latency = int'(edge_count - entry.entered);
      if (latency_measured < 0) begin
        latency_measured = latency;
      end
      if (latency != LATENCY) begin
        fail($sformatf("output beat %04h of sample %0d beat %0d after %0d cycles",
                       m_axis_tdata, entry.sample, entry.beat, latency));
        account_beat(entry.sample);
        return;
      end
      if ($isunknown(m_axis_tdata) || m_axis_tuser !== entry.user || m_axis_tlast !== entry.last) begin
        fail($sformatf("output beat of sample %0d beat %0d: tuser %0d tlast %b tdata %h, expected tuser %0d tlast %b",
                       entry.sample, entry.beat, m_axis_tuser, m_axis_tlast, m_axis_tdata, entry.user, entry.last));
      end
      check_beat(entry, m_axis_tdata);
    end else begin
      if (m_axis_tvalid !== 1'b0 && rst_n === 1'b1 && edges_since_release > 8) begin
        fail("m_axis_tvalid unknown");
      end
      if (pending.size() > 0 && pending[0].due == edge_count && pending[0].may_lose) begin
        lose_beat(pending.pop_front());
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Stream driver
  // ----------------------------------------------------------------------

  int pending_marks [$];

  function automatic void release_marks();
    while (pending_marks.size() > 0) begin
      int id;
      id = pending_marks.pop_front();
      marks[id] = 1'b1;
    end
  endfunction

  // Data, context and TLAST are don't-care while TVALID is low, so they
  // carry random values there, except in the workload run, whose input
  // activity stays that of a real source.
  task automatic drive_idle_port();
    s_axis_tvalid = 1'b0;
    if (vectors[4][0]) begin
      s_axis_tdata = 16'h0;
      s_axis_tuser = 6'h0;
      s_axis_tlast = 1'b0;
    end else begin
      s_axis_tdata = 16'($urandom);
      s_axis_tuser = 6'($urandom);
      s_axis_tlast = 1'($urandom);
    end
  endtask

  task automatic drive_idle_cycle();
    @(negedge clk);
    drive_idle_port();
    release_marks();
  endtask

  // The cycle after the fourth clk edge that follows rst_n is either
  // ignored or accepted by the design, so no beat is offered in it.
  task automatic drive_beat(logic [63:0] word);
    forever begin
      @(negedge clk);
      if (rst_n === 1'b1 && edges_since_release == 4) begin
        drive_idle_port();
        continue;
      end
      break;
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = word[15:0];
    s_axis_tuser = word[21:16];
    s_axis_tlast = word[22];
    release_marks();
    enter_beat(word);
  endtask

  // Classifies a beat at the cycle it is on the port
  function automatic void enter_beat(logic [63:0] word);
    pending_t entry;
    int       sample;
    int       context_number;
    sample = int'(word[55:40]);
    context_number = int'(word[21:16]);
    last_drive_edge = edge_count;
    if (rst_n !== 1'b1 || edges_since_release < 4) begin
      account_beat(sample);
      return;
    end
    if (drop_mode) begin
      dropped_low = saturate(dropped_low + 1, 65535);
      dropped_high = saturate(dropped_high + 1, 65535);
      account_beat(sample);
      if (word[22]) begin
        drop_mode = 1'b0;
        at_sample_start = 1'b1;
      end
      return;
    end
    if (at_sample_start) begin
      track_samples[context_number]++;
    end
    at_sample_start = word[22];
    open_sample(sample);
    if (sample_edited(sample)) begin
      edited_pending++;
      edited_last_in = edge_count;
    end
    entry.due = edge_count + LATENCY;
    entry.entered = edge_count;
    entry.sample = sample;
    entry.beat = int'(word[39:23]);
    entry.data = word[15:0];
    entry.user = word[21:16];
    entry.last = word[22];
    entry.may_lose = 1'b0;
    pending.push_back(entry);
  endfunction

  initial begin : stream_driver
    int          index;
    logic [63:0] word;
    wait (loaded);
    index = stream_base;
    forever begin
      word = vectors[index];
      index++;
      case (word[63:60])
        STREAM_BEAT: begin
          drive_beat(word);
        end
        STREAM_IDLE: begin
          repeat (int'(word[31:0])) begin
            drive_idle_cycle();
          end
        end
        STREAM_MARK: begin
          pending_marks.push_back(int'(word[31:0]));
        end
        STREAM_WAIT: begin
          // a held stream starts again no earlier than the first cycle
          // in which the design accepts a beat after rst_n
          while (!flags[int'(word[31:0])] || rst_n !== 1'b1 || edges_since_release < 4) begin
            stream_waiting = 1'b1;
            waiting_flag = int'(word[31:0]);
            drive_idle_cycle();
          end
          stream_waiting = 1'b0;
        end
        STREAM_END: begin
          drive_idle_cycle();
          stream_done = 1'b1;
          break;
        end
        default: begin
          fail($sformatf("bad stream word %016h at %0d", word, index - 1));
          stream_done = 1'b1;
          break;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Resets and power pins
  // ----------------------------------------------------------------------

  function automatic real random_fraction();
    return real'($urandom_range(50, 950)) / 1000.0;
  endfunction

  function automatic void main_reset_begin();
    rst_n = 1'b0;
    main_reset_low = 1'b1;
    edges_since_assert = 0;
    epoch++;
    for (int i = 0; i < pending.size(); i++) begin
      pending[i].may_lose = 1'b1;
    end
  endfunction

  function automatic void main_reset_end();
    rst_n = 1'b1;
    main_reset_low = 1'b0;
    main_release_time = $realtime;
    edges_since_release = 0;
    drop_mode = 1'b1;
    at_sample_start = 1'b0;
    for (int c = 0; c < 64; c++) begin
      track_samples[c] = 0;
      unprocessed_low[c] = 0;
      unprocessed_high[c] = 0;
    end
    dropped_low = 0;
    dropped_high = 0;
  endfunction

  task automatic assert_main_reset(int cycles);
    #(random_fraction() * clk_period);
    main_reset_begin();
    repeat (cycles) @(posedge clk);
    #(random_fraction() * clk_period);
    main_reset_end();
  endtask

  // hresetn is released just after a rising edge of hclk, as by a fabric
  // register, so that a transfer can be driven in the first cycle after it.
  task automatic assert_ahb_reset(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    refused_low = 0;
    refused_high = 0;
    repeat (cycles) @(posedge hclk);
    #(hclk_period / 8.0);
    hresetn = 1'b1;
  endtask

  task automatic assert_power_reset(int cycles);
    #(random_fraction() * clk_period);
    wm_pwr_good = 1'b0;
    repeat (cycles) @(posedge clk);
    #(random_fraction() * clk_period);
    wm_pwr_good = 1'b1;
  endtask

  task automatic reset_pulse(int kinds, int cycles);
    fork
      if (kinds & RESET_MAIN) assert_main_reset(cycles);
      if (kinds & RESET_AHB) assert_ahb_reset(cycles);
      if (kinds & RESET_POWER) assert_power_reset(cycles);
    join
  endtask

  // ----------------------------------------------------------------------
  // Host accesses
  // ----------------------------------------------------------------------

  int     last_waits;
  realtime last_address_time;

  task automatic access(input logic [15:0] address, input logic [31:0] data, input logic write,
                        input logic [2:0] size, input logic [1:0] trans, input int expect_class,
                        output logic [31:0] read_data, output int result);
    int waits;
    int tries;
    tries = 0;
    forever begin
      u_master.transfer(address, data, write, size, trans, result, read_data, waits);
      last_waits = waits;
      if (!write && result == 0 && address[15:8] == ADDRESS_CONTEXT_STATUS[15:8]) begin
        check_heads(address, read_data);
      end
      case (expect_class)
        EXPECT_OKAY: begin
          if (result != 0) begin
            fail($sformatf("%s 0x%04h data %08h: %s response, expected OKAY",
                           write ? "write" : "read", address, data, result == 1 ? "ERROR" : "aborted"));
          end
        end
        EXPECT_REFUSED: begin
          if (result != 1) begin
            fail($sformatf("%s 0x%04h data %08h: OKAY response, expected ERROR (refused)",
                           write ? "write" : "read", address, data));
          end else begin
            refused_low = saturate(refused_low + 1, 65535);
            refused_high = saturate(refused_high + 1, 65535);
          end
        end
        EXPECT_ERROR: begin
          if (result != 1) begin
            fail($sformatf("%s 0x%04h size %0d trans %0d: OKAY response, expected ERROR",
                           write ? "write" : "read", address, size, trans));
          end
        end
        EXPECT_OKAY_OR_REFUSED, EXPECT_RETRY, EXPECT_ANY: begin
          if (result == 1) begin
            refused_low = saturate(refused_low + 1, 65535);
            refused_high = saturate(refused_high + 1, 65535);
          end
          if (result == 2 && expect_class != EXPECT_ANY) begin
            fail($sformatf("access 0x%04h aborted", address));
          end
        end
        default: ;
      endcase
      if (expect_class != EXPECT_RETRY || result == 0) begin
        break;
      end
      tries++;
      if (tries > 2000) begin
        fail($sformatf("write 0x%04h still refused after %0d tries", address, tries));
        break;
      end
    end
  endtask

  // A refresh that ends sets head_valid only if no new refresh is owed,
  // so no key RAM shows both flags.
  function automatic void check_heads(logic [15:0] address, logic [31:0] status);
    if (status[12] && status[17]) begin
      fail($sformatf("context %0d CONTEXT_STATUS %08h shows HEAD_VALID_CONTENT and REFRESH_PENDING_CONTENT both set",
                     address[7:2], status));
    end
    if (status[13] && status[18]) begin
      fail($sformatf("context %0d CONTEXT_STATUS %08h shows HEAD_VALID_LOCAL and REFRESH_PENDING_LOCAL both set",
                     address[7:2], status));
    end
  endfunction

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input int expect_class);
    logic [31:0] read_data;
    int          result;
    access(address, data, 1'b1, 3'b010, 2'b10, expect_class, read_data, result);
  endtask

  task automatic read_word(input logic [15:0] address, input int expect_class, output logic [31:0] read_data);
    int result;
    access(address, 32'h0, 1'b0, 3'b010, 2'b10, expect_class, read_data, result);
  endtask

  // ----------------------------------------------------------------------
  // Host program
  // ----------------------------------------------------------------------

  int forks_running = 0;

  task automatic forked_reset(int kinds, int cycles, int delay);
    @(u_master.address_accepted);
    repeat (delay) @(posedge clk);
    reset_pulse(kinds, cycles);
    forks_running--;
  endtask

  // With clk stopped, rst_n reaches no clk flip-flop, so the design must
  // take the reset from the pin alone. Times count hclk cycles from the
  // start of the sequence, in the order rst_n, hresetn, clk restart;
  // NO_STEP leaves a reset out. rst_n ends after its clk cycles.
  localparam int NO_STEP = 16'hFFFF;

  task automatic stopped_clock_resets(int main_at, int ahb_at, int ahb_cycles, int restart_at, int main_cycles);
    int now;
    now = 0;
    if (main_at != NO_STEP) begin
      repeat (main_at) @(posedge hclk);
      now = main_at;
      #(hclk_period / 4.0);
      main_reset_begin();
    end
    if (ahb_at != NO_STEP) begin
      repeat (ahb_at - now) @(posedge hclk);
      assert_ahb_reset(ahb_cycles);
      now = ahb_at + ahb_cycles;
    end
    repeat (restart_at - now) @(posedge hclk);
    clk_running = 1'b1;
    if (main_at != NO_STEP) begin
      repeat (main_cycles) @(posedge clk);
      #(random_fraction() * clk_period);
      main_reset_end();
    end
  endtask

  task automatic forked_clock_stop(bit on_access, int main_at, int ahb_at, int ahb_cycles, int restart_at,
                                   int main_cycles);
    if (on_access) begin
      @(u_master.address_accepted);
    end
    stopped_clock_resets(main_at, ahb_at, ahb_cycles, restart_at, main_cycles);
    forks_running--;
  endtask

  task automatic check_context(int context_number, logic [31:0] mask, logic [31:0] value, logic [7:0] options);
    logic [31:0] status;
    int          low;
    int          high;
    read_word(ADDRESS_CONTEXT_STATUS + 16'(4 * context_number), EXPECT_OKAY, status);
    if (!options[0] && status[3:0] != 4'(track_samples[context_number])) begin
      fail($sformatf("context %0d SAMPLE_COUNT %0d, expected %0d", context_number, status[3:0],
                     track_samples[context_number] % 16));
    end
    low = unprocessed_low[context_number];
    high = unprocessed_high[context_number];
    if (!options[1] && (int'(status[11:4]) < low || int'(status[11:4]) > high)) begin
      if (low == high) begin
        fail($sformatf("context %0d UNPROCESSED_COUNT %0d, but %0d beats were seen passed",
                       context_number, status[11:4], low));
      end else begin
        fail($sformatf("context %0d UNPROCESSED_COUNT %0d, but %0d to %0d beats were seen passed",
                       context_number, status[11:4], low, high));
      end
    end
    if ((status & mask) != (value & mask)) begin
      fail($sformatf("context %0d CONTEXT_STATUS %08h, expected %08h under mask %08h",
                     context_number, status, value, mask));
    end
  endtask

  task automatic check_counts(logic [7:0] options, logic [31:0] mismatch);
    logic [31:0] value;
    if (options[0]) begin
      read_word(ADDRESS_DROPPED, EXPECT_OKAY, value);
      if (int'(value) < dropped_low || int'(value) > dropped_high) begin
        fail($sformatf("DROPPED_COUNT %0d, expected %0d to %0d", value, dropped_low, dropped_high));
      end
    end
    if (options[1]) begin
      read_word(ADDRESS_MISMATCH, EXPECT_OKAY, value);
      if (value != mismatch) begin
        fail($sformatf("MISMATCH_COUNT %0d, expected %0d", value, mismatch));
      end
    end
    if (options[2]) begin
      read_word(ADDRESS_REFUSED, EXPECT_OKAY, value);
      if (int'(value) < refused_low || int'(value) > refused_high) begin
        fail($sformatf("REFUSED_COUNT %0d, expected %0d", value, refused_low));
      end
    end
    // The specification does not say whether size and address errors
    // count, so the count is taken up again from the register.
    if (options[3]) begin
      read_word(ADDRESS_REFUSED, EXPECT_OKAY, value);
      if (int'(value) != refused_low) begin
        $display("note test=%s REFUSED_COUNT moved from %0d to %0d over ERROR responses outside the refused cases",
                 test_name, refused_low, value);
      end
      refused_low = int'(value);
      refused_high = int'(value);
    end
  endtask

  // A pin changes a set time after an hclk edge, and a write follows with
  // its address phase on a chosen hclk edge. With a bound, an OKAY to a
  // write whose address phase is earlier than the pin change plus the bound
  // is a failure.
  task automatic pin_race(logic [7:0] aux, logic [15:0] address, logic [31:0] data, logic [63:0] extra);
    realtime pin_time;
    realtime offset;
    realtime bound;
    logic [31:0] read_data;
    int          result;
    int          edges;
    offset = real'(extra[15:0]) / 1000.0;
    bound = real'(extra[63:32]) / 1000.0;
    edges = int'(extra[23:16]);
    @(posedge hclk);
    #(offset);
    case (aux[3:0])
      4'd0: wm_iso_en = aux[4];
      4'd1: wm_pwr_good = aux[4];
      4'd2: mbist_mode = aux[4];
      4'd3: mbist_start = aux[4];
      default: fail("bad pin");
    endcase
    pin_time = $realtime;
    if (edges == 0) begin
      // the last edge before the bound
      edges = 1;
      while (real'(edges + 1) * hclk_period < offset + bound) begin
        edges++;
      end
    end
    repeat (edges - 1) @(posedge hclk);
    access(address, data, 1'b1, 3'b010, 2'b10, int'(extra[31:24]), read_data, result);
    if (result == 0) begin
      $display("note test=%s cycle=%0d write 0x%04h after pin %0d went to %0d: address phase %0.2f ns after the pin, OKAY",
               test_name, edge_count, address, aux[3:0], aux[4], u_master.address_time - pin_time);
      if (bound > 0.0 && u_master.address_time < pin_time + bound) begin
        fail($sformatf("write 0x%04h completed OKAY with its address phase %0.2f ns after pin %0d went to %0d, earlier than the %0.2f ns allowed",
                       address, u_master.address_time - pin_time, aux[3:0], aux[4], bound));
      end
    end
  endtask

  task automatic run_host();
    int          index;
    logic [63:0] word;
    logic [63:0] extra;
    logic [7:0]  operation;
    logic [7:0]  aux;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    int          result;
    int          tries;
    longint      start_edge;
    longint      read_start;
    longint      read_end;

    index = host_base;
    forever begin
      word = vectors[index];
      extra = vectors[index + 1];
      index += 2;
      operation = word[63:56];
      aux = word[55:48];
      address = word[47:32];
      data = word[31:0];
      case (operation)
        HOST_WRITE: begin
          access(address, data, 1'b1, 3'b010, 2'b10, int'(aux), read_data, result);
          if (extra[0] && last_waits != 0) begin
            fail($sformatf("write 0x%04h took %0d wait states, expected none", address, last_waits));
          end
        end
        HOST_READ: begin
          access(address, 32'h0, 1'b0, 3'b010, 2'b10, int'(aux), read_data, result);
          if (result == 0 && (read_data & extra[63:32]) != (data & extra[63:32])) begin
            fail($sformatf("read 0x%04h returned %08h, expected %08h under mask %08h",
                           address, read_data, data, extra[63:32]));
          end
          if (extra[0] && last_waits != 0) begin
            fail($sformatf("read 0x%04h took %0d wait states, expected none", address, last_waits));
          end
        end
        HOST_POLL: begin
          tries = 0;
          forever begin
            read_word(address, EXPECT_OKAY, read_data);
            if ((read_data & extra[63:32]) == (data & extra[63:32])) begin
              break;
            end
            tries++;
            if (tries > int'(extra[31:0])) begin
              fail($sformatf("poll of 0x%04h timed out: %08h, waiting for %08h under mask %08h",
                             address, read_data, data, extra[63:32]));
              break;
            end
          end
        end
        HOST_WAIT_MARK: begin
          wait (marks[int'(data)]);
          repeat (int'(extra[31:0]) + (extra[63:32] != 0 ? $urandom_range(0, int'(extra[63:32])) : 0)) begin
            @(negedge clk);
          end
        end
        HOST_SET_FLAG: begin
          flags[int'(data)] = 1'b1;
        end
        HOST_WAIT_CLK: begin
          repeat (int'(data)) @(negedge clk);
        end
        HOST_WAIT_QUIET: begin
          wait (forks_running == 0);
        end
        HOST_RESET: begin
          if (extra[31:0] != 0) begin
            repeat ($urandom_range(0, int'(extra[31:0]))) @(negedge clk);
          end
          reset_pulse(int'(aux), int'(data));
        end
        HOST_FORK_RESET: begin
          forks_running++;
          fork
            forked_reset(int'(aux), int'(data), int'(extra[31:0]));
          join_none
        end
        HOST_PIN: begin
          case (aux)
            8'd0: wm_iso_en = data[0];
            8'd1: wm_pwr_good = data[0];
            8'd2: mbist_mode = data[0];
            8'd3: mbist_start = data[0];
            8'd4: scan_mode = data[0];
            default: fail("bad pin");
          endcase
        end
        HOST_PIN_RACE: begin
          pin_race(aux, address, data, extra);
        end
        HOST_CLOCK_STOP: begin
          clk_running = 1'b0;
          wait (clk === 1'b0);
          #(clk_period);
          forks_running++;
          fork
            forked_clock_stop(aux[0], int'(extra[15:0]), int'(extra[31:16]), int'(extra[47:32]), int'(data),
                              int'(extra[55:48]));
          join_none
        end
        HOST_POLL_WITHIN: begin
          // The value must be read within a number of clk cycles. With aux
          // bit 0 the poll is of both heads after a stream run, timed from
          // the run's last beat to the end of the read that shows them.
          start_edge = aux[0] ? last_drive_edge : edge_count;
          read_start = edge_count - start_edge;
          read_end = -1;
          forever begin
            read_word(address, EXPECT_OKAY, read_data);
            if ((read_data & extra[63:32]) == (data & extra[63:32])) begin
              if (aux[0]) begin
                $display("NOTE refresh after run: both heads valid %0d clk cycles after the last beat",
                         edge_count - start_edge);
                $display("note test=%s cycle=%0d the read that showed them began %0d cycles after the last beat, the one before ended %0d cycles after it",
                         test_name, edge_count, read_start, read_end);
                if (edge_count - start_edge > longint'(extra[31:0])) begin
                  fail($sformatf("both heads of 0x%04h read valid %0d cycles after the last beat, later than %0d",
                                 address, edge_count - start_edge, extra[31:0]));
                end
              end
              break;
            end
            if (edge_count - start_edge > longint'(extra[31:0])) begin
              fail($sformatf("read of 0x%04h still %08h %0d cycles after the %s, expected %08h under mask %08h within %0d",
                             address, read_data, edge_count - start_edge, aux[0] ? "last beat" : "poll began",
                             data, extra[63:32], extra[31:0]));
              break;
            end
            read_end = edge_count - start_edge;
            read_start = read_end;
          end
        end
        HOST_WAIT_PIN: begin
          start_edge = edge_count;
          forever begin
            if (aux == 0 && mbist_done === data[0]) break;
            if (aux == 1 && mbist_fail === data[0]) break;
            if (edge_count - start_edge > longint'(extra[31:0])) begin
              fail($sformatf("pin %0d did not reach %0d within %0d cycles", aux, data[0], extra[31:0]));
              break;
            end
            @(negedge clk);
          end
        end
        HOST_CHECK_CONTEXT: begin
          check_context(int'(address), extra[63:32], data, aux);
        end
        HOST_CHECK_COUNTS: begin
          check_counts(aux, data);
        end
        HOST_WAIT_DRAIN: begin
          // the stream has reached a hold or its end, and every beat is out
          while (!((stream_waiting && !flags[waiting_flag]) || stream_done) || pending.size() != 0
                 || edge_count - last_drive_edge < LATENCY + 2) begin
            @(negedge clk);
          end
        end
        HOST_RAW: begin
          access(address, data, aux[0], aux[5:3], aux[7:6], int'(extra[7:0]), read_data, result);
          if (extra[9] && last_waits != 0) begin
            fail($sformatf("transfer to 0x%04h trans %0d took %0d wait states, expected none",
                           address, aux[7:6], last_waits));
          end
        end
        HOST_CLEAR_TRACK: begin
          epoch++;
          for (int c = 0; c < 64; c++) begin
            track_samples[c] = 0;
            unprocessed_low[c] = 0;
            unprocessed_high[c] = 0;
          end
        end
        HOST_SYNC_NEXT: begin
          write_word(ADDRESS_CTRL, data, EXPECT_OKAY);
          drop_mode = 1'b0;
          at_sample_start = 1'b1;
        end
        HOST_NOTE: begin
          $display("note test=%s cycle=%0d step %0d", test_name, edge_count, data);
        end
        HOST_POLL_READY: begin
          // CLK_READY must follow the internal reset's end within four hclk
          // cycles, and the internal reset ends by the fifth clk edge.
          tries = 0;
          forever begin
            last_address_time = $realtime;
            read_word(ADDRESS_STATUS, EXPECT_OKAY, read_data);
            if (read_data[3]) begin
              break;
            end
            tries++;
            if (tries > 200) begin
              fail("STATUS.CLK_READY did not rise");
              break;
            end
          end
          if (data[0] && last_address_time > main_release_time + 5.0 * clk_period + 8.0 * hclk_period) begin
            fail($sformatf("STATUS.CLK_READY first read high %0.1f ns after rst_n rose",
                           last_address_time - main_release_time));
          end
        end
        HOST_POLL_QUIESCED: begin
          tries = 0;
          forever begin
            read_word(ADDRESS_STATUS, EXPECT_OKAY, read_data);
            if (read_data[1]) begin
              // the status is read some cycles before the response, so only
              // a read that ends too early is certain to be wrong
              if (edited_pending > 0 || edge_count < edited_last_in + 2 * LATENCY) begin
                fail($sformatf("STATUS.EDITS_QUIESCED read high in cycle %0d with %0d edited beats in flight, last edited beat in at cycle %0d",
                               edge_count, edited_pending, edited_last_in));
              end
              if (aux[0] && tries == 0) begin
                fail("STATUS.EDITS_QUIESCED was high at the first read after edits were disabled mid-sample");
              end
              break;
            end
            tries++;
            if (tries > int'(extra[31:0])) begin
              fail("STATUS.EDITS_QUIESCED did not rise");
              break;
            end
          end
        end
        HOST_END: begin
          break;
        end
        default: begin
          fail($sformatf("bad host word %016h", word));
          break;
        end
      endcase
    end
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    if (test_name == "") begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    vector_path = {"tb/vectors/", test_name, ".hex"};
    $readmemh(vector_path, vectors);
    if (vectors[0][63:32] !== VECTOR_MAGIC) begin
      $display("BENCH FAIL test=%s cannot read %s", test_name, vector_path);
      $finish;
    end
    stream_base = int'(vectors[1][63:32]);
    host_base = int'(vectors[1][31:0]);
    sample_base = int'(vectors[2][63:32]);
    alt_base = int'(vectors[2][31:0]);
    value_base = int'(vectors[3][63:32]);
    sample_total = int'(vectors[3][31:0]);
    watchdog_cycles = longint'(vectors[4][63:32]);
    // every array is cleared here, since a gate-level run fills
    // uninitialised variables at random
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_alive[g] = 32'hFFFF_FFFF;
    end
    for (int m = 0; m < MAX_MARKS; m++) begin
      marks[m] = 1'b0;
      flags[m] = 1'b0;
    end
    for (int n = 0; n < MAX_SAMPLES; n++) begin
      sample_open[n] = 1'b0;
      sample_cut[n] = 1'b0;
      sample_alive[n] = 8'h00;
      sample_seen[n] = 0;
      sample_epoch[n] = 0;
    end
    for (int c = 0; c < 64; c++) begin
      track_samples[c] = 0;
      unprocessed_low[c] = 0;
      unprocessed_high[c] = 0;
    end
    $display("note test=%s seed=%0d samples=%0d", test_name, seed, sample_total);

    // power-on reset of all domains
    if (vectors[4][1]) begin
      wm_iso_en = 1'b1;
      wm_pwr_good = 1'b0;
    end
    rst_n = 1'b0;
    hresetn = 1'b0;
    main_reset_low = 1'b1;
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    #(random_fraction() * clk_period);
    rst_n = 1'b1;
    main_reset_low = 1'b0;
    main_release_time = $realtime;
    edges_since_release = 0;
    loaded = 1'b1;

    run_host();
    host_done = 1'b1;
    wait (stream_done);
    while (pending.size() != 0) begin
      @(negedge clk);
    end
    repeat (LATENCY + 4) @(negedge clk);
    finish_run();
  end

  function automatic void finish_run();
    longint window;
    failures += u_master.protocol_errors;
    if (latency_measured < 0) begin
      fail("no output beat was seen, so the latency was not measured");
    end else begin
      $display("FIGURE latency_cycles %0d", latency_measured);
    end
    if (vectors[4][0]) begin
      window = throughput_last - throughput_first + 1;
      if (window < 4000) begin
        fail($sformatf("workload window of %0d cycles is shorter than 4000", window));
      end
      if (window > 0) begin
        $display("FIGURE protected_beats_per_kcycle %0d", (throughput_beats * 1000) / window);
        $display("note test=%s %0d correct protected beats in %0d cycles", test_name, throughput_beats, window);
      end
    end
    $display("FIGURE cycles %0d", edge_count);
    $display("note test=%s %0d output beats, %0d samples, %0d beats passed as received, %0d failures",
             test_name, output_beats, samples_closed, passed_beats, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s %0d failures", test_name, failures);
    end
    $finish;
  endfunction

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  initial begin : watchdog
    wait (loaded);
    while (edge_count < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: run did not finish in %0d cycles (host %s, stream %s, %0d beats pending)",
                   watchdog_cycles, host_done ? "done" : "running", stream_done ? "done" : "running",
                   pending.size()));
    $display("BENCH FAIL test=%s watchdog", test_name);
    $finish;
  end

endmodule
