// ------------------------------------------------------------------------
// power_cycle_tb.sv
// VDD_WM power cycle on the final netlists
// ------------------------------------------------------------------------
`timescale 1ns/1ps

module power_cycle_tb;

  // ----------------------------------------------------------------------
  // Vector file layout, as written by tb/gen_vectors.py
  // ----------------------------------------------------------------------
  localparam int VECTOR_WORDS = 1 << 16;
  localparam int MAX_ALTS     = 8;
  localparam int LATENCY      = 12;
  localparam int FIFO_DEPTH   = 64;
  localparam int MAX_REPORTS  = 10;
  localparam int FAIL_LIMIT   = 100;
  localparam int MAX_MARKS    = 256;
  localparam int MIN_OFF      = 4;

  localparam logic [31:0] VECTOR_MAGIC = 32'h574D_4556;

  localparam logic [3:0] STREAM_BEAT = 4'h1;
  localparam logic [3:0] STREAM_IDLE = 4'h2;
  localparam logic [3:0] STREAM_MARK = 4'h3;
  localparam logic [3:0] STREAM_WAIT = 4'h4;
  localparam logic [3:0] STREAM_END  = 4'h5;

  localparam logic [7:0] HOST_WRITE         = 8'h01;
  localparam logic [7:0] HOST_READ          = 8'h02;
  localparam logic [7:0] HOST_POLL          = 8'h03;
  localparam logic [7:0] HOST_WAIT_MARK     = 8'h04;
  localparam logic [7:0] HOST_SET_FLAG      = 8'h05;
  localparam logic [7:0] HOST_WAIT_CLK      = 8'h06;
  localparam logic [7:0] HOST_PIN           = 8'h08;
  localparam logic [7:0] HOST_WAIT_DRAIN    = 8'h0B;
  localparam logic [7:0] HOST_END           = 8'h0C;
  localparam logic [7:0] HOST_SYNC_NEXT     = 8'h10;
  localparam logic [7:0] HOST_NOTE          = 8'h11;
  localparam logic [7:0] HOST_POLL_READY    = 8'h13;
  localparam logic [7:0] HOST_POLL_QUIESCED = 8'h14;

  localparam int EXPECT_OKAY    = 0;
  localparam int EXPECT_REFUSED = 1;
  localparam int EXPECT_RETRY   = 4;

  localparam logic [15:0] ADDRESS_CTRL   = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------
  // The netlists carry scan flops and clock gates, so every test input is
  // held at 0.
  logic        rst_n         = 1'b0;
  logic        hresetn       = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata  = 16'h0000;
  logic [5:0]  s_axis_tuser  = 6'd0;
  logic        s_axis_tlast  = 1'b0;
  logic        wm_iso_en     = 1'b0;
  logic        wm_pwr_good   = 1'b1;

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
  logic [19:0] scan_out;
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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'h00000),
    .scan_out      (scan_out),
    .mbist_mode    (1'b0),
    .mbist_start   (1'b0),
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

  // Partition registers, macros, outputs and clamp gates, by netlist name
  `include "partition_state.svh"

  // ----------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------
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
  longint      last_drive_edge = -100;
  bit          marks [MAX_MARKS];
  bit          flags [MAX_MARKS];
  int          pending_marks [MAX_MARKS];
  int          pending_mark_count = 0;

  // domain state, as driven
  bit          domain_off = 1'b0;
  bit          outputs_forced = 1'b0;
  int          power_ups = 0;
  longint      power_off_edge = 0;
  longint      power_off_cycles = -1;
  int          unknown_flops_at_power_up = -1;
  int          unknown_flops_at_release = -1;

  // expected beats in flight
  longint      fifo_entered [FIFO_DEPTH];
  int          fifo_sample [FIFO_DEPTH];
  int          fifo_beat [FIFO_DEPTH];
  logic [15:0] fifo_data [FIFO_DEPTH];
  logic [5:0]  fifo_user [FIFO_DEPTH];
  logic        fifo_last [FIFO_DEPTH];
  int          fifo_head = 0;
  int          fifo_count = 0;

  // figures
  int          beats_on_before = 0;
  int          beats_isolated = 0;
  int          beats_on_after = 0;
  int          beats_off = 0;
  int          edited_before = 0;
  int          edited_after = 0;
  int          edits_withheld = 0;
  int          latency_on = -1;
  int          latency_isolated = -1;
  int          latency_off_min = -1;
  int          latency_off_max = -1;
  int          isolated_cycles = 0;
  int          unknown_input_cycles = 0;
  int          clamp_failures = 0;
  int          edit_failures = 0;

  // A broken clamp fails every cycle, so the run stops early
  function automatic void fail(input string text);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("BENCH FAIL cycle=%0d %s", edge_count, text);
    end
    if (failures == FAIL_LIMIT) begin
      $display("POWER-CYCLE FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Vector access
  // ----------------------------------------------------------------------
  function automatic logic [63:0] sample_word(input int sample);
    sample_word = vectors[sample_base + sample];
  endfunction

  function automatic logic [63:0] expected_word(input int sample, input int beat);
    logic [63:0] alternative;
    alternative = vectors[alt_base + sample * MAX_ALTS];
    expected_word = vectors[value_base + int'(alternative[30:0]) + beat];
  endfunction

  // Every sample of the program has exactly one outcome, processed, and
  // no beat may pass unprocessed, so a beat has one expected value. The
  // other edit setting's value, where it differs, rides in bits 47:32
  // with bit 18 set.
  function automatic void check_program();
    logic [63:0] word;
    logic [63:0] alternative;
    logic [63:0] expected;
    for (int sample = 0; sample < sample_total; sample++) begin
      word = sample_word(sample);
      alternative = vectors[alt_base + sample * MAX_ALTS];
      if (word[39:36] != 4'd1 || alternative[31] || word[45:40] != 6'd0) begin
        fail($sformatf("sample %0d has %0d outcomes, so the program does not suit this bench", sample,
                       word[39:36]));
      end
      for (int beat = 0; beat < int'(word[32:16]); beat++) begin
        expected = expected_word(sample, beat);
        if (expected[16]) begin
          fail($sformatf("sample %0d beat %0d may pass unprocessed, so the program does not suit this bench",
                         sample, beat));
        end
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Power domain
  // ----------------------------------------------------------------------
  // From isolation to power-good every partition output is forced
  // unknown. While VDD_WM is off every partition flop is held unknown,
  // and the macros lose their contents when the supply goes and again
  // when it returns. At each isolation edge the mask and BIST fail bits
  // must be zero. The scan outputs are left out, because in functional
  // mode they carry the last flop of each chain.
  task automatic set_isolation(input logic value);
    if (value === 1'b1 && wm_iso_en !== 1'b1) begin
      if (mask_and_bist_inputs() !== '0) begin
        fail($sformatf("mask and BIST outputs %b as wm_iso_en rises", mask_and_bist_inputs()));
      end
      force_partition_outputs();
      outputs_forced = 1'b1;
    end
    if (value === 1'b0) begin
      if (domain_off) begin
        fail("wm_iso_en lowered while VDD_WM is off");
      end
      if (outputs_forced) begin
        release_partition_outputs();
        outputs_forced = 1'b0;
      end
      unknown_flops_at_release = unknown_partition_flops();
      if (mask_and_bist_inputs() !== '0) begin
        fail($sformatf("mask and BIST outputs %b as wm_iso_en falls", mask_and_bist_inputs()));
      end
    end
    wm_iso_en = value;
  endtask

  task automatic set_power(input logic value);
    if (value === 1'b0) begin
      if (wm_iso_en !== 1'b1) begin
        fail("VDD_WM switched off without isolation");
      end
      wm_pwr_good = 1'b0;
      power_off_edge = edge_count;
      force_partition_flops();
      clear_partition_memories();
      domain_off = 1'b1;
    end else begin
      wm_pwr_good = 1'b1;
      if (domain_off) begin
        power_off_cycles = edge_count - power_off_edge;
        if (power_off_cycles < MIN_OFF) begin
          fail($sformatf("wm_pwr_good low for %0d cycles, under the minimum of %0d", power_off_cycles, MIN_OFF));
        end
        clear_partition_memories();
        release_partition_flops();
        if (outputs_forced) begin
          release_partition_outputs();
          outputs_forced = 1'b0;
        end
        unknown_flops_at_power_up = unknown_partition_flops();
        power_ups++;
      end
      domain_off = 1'b0;
    end
  endtask

  // Clamp outputs are checked in every cycle while isolated
  always @(negedge clk) begin
    if (loaded && wm_iso_en === 1'b1) begin
      isolated_cycles++;
      if ($isunknown(clamp_inputs())) begin
        unknown_input_cycles++;
      end
      if (clamp_outputs() !== '0) begin
        clamp_failures++;
        fail($sformatf("clamp outputs %b while isolated", clamp_outputs()));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output checker
  // ----------------------------------------------------------------------
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic push_beat(input logic [63:0] word);
    int slot;
    if (fifo_count == FIFO_DEPTH) begin
      fail("more beats in flight than the bench holds");
      return;
    end
    slot = (fifo_head + fifo_count) % FIFO_DEPTH;
    fifo_entered[slot] = edge_count;
    fifo_sample[slot] = int'(word[55:40]);
    fifo_beat[slot] = int'(word[39:23]);
    fifo_data[slot] = word[15:0];
    fifo_user[slot] = word[21:16];
    fifo_last[slot] = word[22];
    fifo_count++;
  endtask

  task automatic check_beat();
    int          latency;
    int          sample;
    logic [63:0] word;
    logic [63:0] expected;
    bit          edited;
    bit          differs;
    string       phase;
    if (fifo_count == 0) begin
      fail($sformatf("output beat %h with no input beat in flight", m_axis_tdata));
      return;
    end
    latency = int'(edge_count - fifo_entered[fifo_head]);
    sample = fifo_sample[fifo_head];
    word = sample_word(sample);
    expected = expected_word(sample, fifo_beat[fifo_head]);
    edited = word[35];
    differs = expected[18] && expected[47:32] != expected[15:0];
    if (domain_off) begin
      phase = "VDD_WM off";
    end else if (wm_iso_en === 1'b1) begin
      phase = "isolated";
    end else if (power_ups == 0) begin
      phase = "before power-down";
    end else begin
      phase = "after power-up";
    end
    if (latency != LATENCY) begin
      fail($sformatf("%s, sample %0d beat %0d out after %0d cycles", phase, sample, fifo_beat[fifo_head],
                     latency));
    end

    // A wrong beat of an edited sample after power-up is an edit check
    // failure, which the skipped-reload test looks for.
    if (m_axis_tdata !== expected[15:0] || m_axis_tuser !== fifo_user[fifo_head]
        || m_axis_tlast !== fifo_last[fifo_head]) begin
      if (edited && power_ups > 0 && wm_iso_en !== 1'b1) begin
        edit_failures++;
        phase = "after power-up, edit check";
      end
      fail($sformatf("%s, sample %0d beat %0d: tdata %h tuser %0d tlast %b, expected %h %0d %b (input %h)",
                     phase, sample, fifo_beat[fifo_head], m_axis_tdata, m_axis_tuser, m_axis_tlast,
                     expected[15:0], fifo_user[fifo_head], fifo_last[fifo_head], fifo_data[fifo_head]));
    end
    if (domain_off) begin
      beats_off++;
      if (latency_off_min < 0 || latency < latency_off_min) begin
        latency_off_min = latency;
      end
      if (latency > latency_off_max) begin
        latency_off_max = latency;
      end
    end
    if (wm_iso_en === 1'b1) begin
      beats_isolated++;
      latency_isolated = latency;
      if (differs) begin
        edits_withheld++;
      end
      if (edited) begin
        fail($sformatf("sample %0d expects edits while isolated", sample));
      end
    end else begin
      latency_on = latency;
      if (power_ups == 0) begin
        beats_on_before++;
        edited_before += (edited && differs) ? 1 : 0;
      end else begin
        beats_on_after++;
        edited_after += (edited && differs) ? 1 : 0;
      end
    end
    fifo_head = (fifo_head + 1) % FIFO_DEPTH;
    fifo_count--;
  endtask

  always @(negedge clk) begin
    if (loaded) begin
      if (m_axis_tvalid === 1'b1) begin
        check_beat();
      end else if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid unknown");
      end
      if (fifo_count > 0 && edge_count - fifo_entered[fifo_head] > LATENCY) begin
        fail($sformatf("no output beat for sample %0d beat %0d", fifo_sample[fifo_head], fifo_beat[fifo_head]));
        fifo_head = (fifo_head + 1) % FIFO_DEPTH;
        fifo_count--;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stream driver
  // ----------------------------------------------------------------------
  task automatic release_marks();
    for (int index = 0; index < pending_mark_count; index++) begin
      marks[pending_marks[index]] = 1'b1;
    end
    pending_mark_count = 0;
  endtask

  task automatic drive_idle_cycle();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 16'h0000;
    s_axis_tuser  = 6'd0;
    s_axis_tlast  = 1'b0;
    release_marks();
  endtask

  task automatic drive_beat(input logic [63:0] word);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = word[15:0];
    s_axis_tuser  = word[21:16];
    s_axis_tlast  = word[22];
    release_marks();
    last_drive_edge = edge_count;
    push_beat(word);
  endtask

  initial begin : stream_driver
    int          index;
    logic [63:0] word;
    wait (loaded);
    index = stream_base;
    forever begin
      word = vectors[index];
      index++;
      case (word[63:60])
        STREAM_BEAT: drive_beat(word);
        STREAM_IDLE: repeat (int'(word[31:0])) drive_idle_cycle();
        STREAM_MARK: begin
          pending_marks[pending_mark_count] = int'(word[31:0]);
          pending_mark_count++;
        end
        STREAM_WAIT: begin
          while (!flags[int'(word[31:0])]) begin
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
          fail($sformatf("bad stream word %h at %0d", word, index - 1));
          stream_done = 1'b1;
          break;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Host accesses
  // ----------------------------------------------------------------------
  task automatic access(input logic [15:0] address, input logic [31:0] data, input logic write,
                        input int expect_class, input bit no_wait, output logic [31:0] read_data);
    int result;
    int waits;
    int tries;
    tries = 0;
    forever begin
      u_master.transfer(address, data, write, 3'b010, 2'b10, result, read_data, waits);
      if (expect_class == EXPECT_RETRY && result == 1 && tries < 2000) begin
        tries++;
        continue;
      end
      if (result != (expect_class == EXPECT_REFUSED ? 1 : 0)) begin
        fail($sformatf("%s 0x%04h: response %0d, expected %s", write ? "write" : "read", address, result,
                       expect_class == EXPECT_REFUSED ? "ERROR" : "OKAY"));
      end
      if (no_wait && waits != 0) begin
        fail($sformatf("access 0x%04h took %0d wait states, expected none", address, waits));
      end
      break;
    end
  endtask

  task automatic poll_status(input logic [31:0] value, input logic [31:0] mask, input int tries,
                             input string what);
    logic [31:0] read_data;
    for (int attempt = 0; attempt <= tries; attempt++) begin
      access(ADDRESS_STATUS, 32'h0, 1'b0, EXPECT_OKAY, 1'b0, read_data);
      if ((read_data & mask) == (value & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS %h after %0d reads", what, read_data, tries));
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
    bit          finished;
    int          tries;

    index = host_base;
    finished = 1'b0;
    while (!finished) begin
      word = vectors[index];
      extra = vectors[index + 1];
      index += 2;
      operation = word[63:56];
      aux = word[55:48];
      address = word[47:32];
      data = word[31:0];
      case (operation)
        HOST_WRITE: access(address, data, 1'b1, int'(aux), extra[0], read_data);
        HOST_READ: begin
          access(address, 32'h0, 1'b0, int'(aux), extra[0], read_data);
          if ((read_data & extra[63:32]) !== (data & extra[63:32])) begin
            fail($sformatf("read 0x%04h returned %h, expected %h under mask %h", address, read_data, data,
                           extra[63:32]));
          end
        end
        HOST_POLL: begin
          tries = 0;
          forever begin
            access(address, 32'h0, 1'b0, EXPECT_OKAY, 1'b0, read_data);
            if ((read_data & extra[63:32]) === (data & extra[63:32])) begin
              break;
            end
            tries++;
            if (tries > int'(extra[31:0])) begin
              fail($sformatf("poll of 0x%04h timed out at %h", address, read_data));
              break;
            end
          end
        end
        HOST_WAIT_MARK: begin
          while (!marks[int'(data)]) begin
            @(negedge clk);
          end
          repeat (int'(extra[31:0])) @(negedge clk);
        end
        HOST_SET_FLAG: flags[int'(data)] = 1'b1;
        HOST_WAIT_CLK: repeat (int'(data)) @(negedge clk);
        HOST_PIN: begin
          case (aux)
            8'd0: set_isolation(data[0]);
            8'd1: set_power(data[0]);
            default: fail($sformatf("pin %0d is not driven by this bench", aux));
          endcase
        end
        HOST_WAIT_DRAIN: begin
          while (!((stream_waiting && !flags[waiting_flag]) || stream_done) || fifo_count != 0
                 || edge_count - last_drive_edge < LATENCY + 2) begin
            @(negedge clk);
          end
        end
        HOST_SYNC_NEXT: access(ADDRESS_CTRL, data, 1'b1, EXPECT_OKAY, 1'b0, read_data);
        HOST_NOTE: $display("note cycle=%0d step %0d", edge_count, data);
        HOST_POLL_READY: poll_status(32'h8, 32'h8, 200, "STATUS.CLK_READY");
        HOST_POLL_QUIESCED: poll_status(32'h2, 32'h2, int'(extra[31:0]), "STATUS.EDITS_QUIESCED");
        HOST_END: finished = 1'b1;
        default: begin
          fail($sformatf("host operation %h is not run by this bench", operation));
          finished = 1'b1;
        end
      endcase
    end
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------
  initial begin : run
    string vector_path;
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $display("POWER-CYCLE FAIL no +vectors= given");
      $finish;
    end
    $readmemh(vector_path, vectors);
    if (vectors[0][63:32] !== VECTOR_MAGIC) begin
      $display("POWER-CYCLE FAIL cannot read %s", vector_path);
      $finish;
    end
    stream_base = int'(vectors[1][63:32]);
    host_base = int'(vectors[1][31:0]);
    sample_base = int'(vectors[2][63:32]);
    alt_base = int'(vectors[2][31:0]);
    value_base = int'(vectors[3][63:32]);
    sample_total = int'(vectors[3][31:0]);
    watchdog_cycles = longint'(vectors[4][63:32]);
    for (int mark = 0; mark < MAX_MARKS; mark++) begin
      marks[mark] = 1'b0;
      flags[mark] = 1'b0;
    end
    check_program();
    $display("note %0d samples, %0d partition registers, %0d clamp gates", sample_total, PARTITION_FLOPS,
             CLAMP_COUNT);

    // power-on reset of both domains
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    #0.4;
    rst_n = 1'b1;
    loaded = 1'b1;

    run_host();
    wait (stream_done);
    while (fifo_count != 0) begin
      @(negedge clk);
    end
    repeat (LATENCY + 4) @(negedge clk);
    finish_run();
  end

  task automatic finish_run();
    failures += u_master.protocol_errors;
    $display("FIGURE samples %0d", sample_total);
    $display("FIGURE cycles %0d", edge_count);
    $display("FIGURE beats_before_power_down %0d", beats_on_before);
    $display("FIGURE beats_isolated %0d", beats_isolated);
    $display("FIGURE beats_after_power_up %0d", beats_on_after);
    $display("FIGURE power_off_cycles %0d", power_off_cycles);
    $display("FIGURE beats_while_off %0d, latency %0d to %0d cycles", beats_off, latency_off_min,
             latency_off_max);
    $display("FIGURE latency_cycles_on %0d", latency_on);
    $display("FIGURE latency_cycles_isolated %0d", latency_isolated);
    $display("FIGURE edited_beats_before_power_down %0d", edited_before);
    $display("FIGURE edited_beats_after_power_up %0d", edited_after);
    $display("FIGURE edits_withheld_while_isolated %0d", edits_withheld);
    $display("FIGURE isolated_cycles %0d", isolated_cycles);
    $display("FIGURE clamp_input_unknown_cycles %0d", unknown_input_cycles);
    $display("FIGURE partition_flops_unknown_at_power_up %0d of %0d", unknown_flops_at_power_up, PARTITION_FLOPS);
    $display("FIGURE partition_flops_unknown_at_isolation_release %0d of %0d", unknown_flops_at_release,
             PARTITION_FLOPS);
    $display("FIGURE clamp_failures %0d", clamp_failures);
    $display("FIGURE edit_check_failures_after_power_up %0d", edit_failures);

    // every part of the cycle must have been seen, or the run proves nothing
    if (beats_isolated == 0 || beats_off == 0 || beats_on_after == 0 || edited_before == 0 || edited_after == 0
        || unknown_input_cycles == 0 || power_ups == 0) begin
      fail("a part of the power cycle was not exercised");
    end
    if (failures == 0) begin
      $display("POWER-CYCLE PASS");
    end else begin
      $display("POWER-CYCLE FAIL %0d failures", failures);
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (loaded);
    while (edge_count < watchdog_cycles) begin
      @(posedge clk);
    end
    $display("POWER-CYCLE FAIL watchdog after %0d cycles", watchdog_cycles);
    $finish;
  end

endmodule
