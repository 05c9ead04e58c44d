======================================
Babol-WME Interface Specification
======================================

1. Ports
========

Babol-WME has the ports below. Directions are seen from the block. Inputs
marked asynchronous are synchronized inside.

=====================  =====  ======  =====  ========================================================
Port                   Dir    Width   Clock  Function
=====================  =====  ======  =====  ========================================================
``clk``                in     1       --     main clock, 1.0 GHz
``rst_n``              in     1       async  main reset, active low
``s_axis_tvalid``      in     1       clk    input beat valid
``s_axis_tdata``       in     16      clk    input data, byte 0 in bits 7:0
``s_axis_tuser``       in     6       clk    input context
``s_axis_tlast``       in     1       clk    last beat of a sample
``m_axis_tvalid``      out    1       clk    output beat valid
``m_axis_tdata``       out    16      clk    output data
``m_axis_tuser``       out    6       clk    output context
``m_axis_tlast``       out    1       clk    last beat of a sample
``hclk``               in     1       --     AHB clock, 400 MHz, asynchronous to ``clk``
``hresetn``            in     1       hclk   AHB reset, active low
``hsel``               in     1       hclk   AHB-Lite slave select
``haddr``              in     16      hclk   byte address
``htrans``             in     2       hclk   transfer type
``hwrite``             in     1       hclk   write
``hsize``              in     3       hclk   transfer size; only 010 (word) is supported
``hburst``             in     3       hclk   burst type; not used
``hprot``              in     4       hclk   protection; not used
``hwdata``             in     32      hclk   write data
``hready``             in     1       hclk   bus ready
``hreadyout``          out    1       hclk   slave ready
``hrdata``             out    32      hclk   read data
``hresp``              out    1       hclk   response, 1 for ERROR
``wm_iso_en``          in     1       async  clamps the partition's outputs, active high
``wm_pwr_good``        in     1       async  VDD_WM is up, active high
``scan_mode``          in     1       --     test mode; 0 in functional use
``scan_en``            in     1       --     scan shift enable; 0 in functional use
``scan_in``            in     20      --     scan chain inputs
``scan_out``           out    20      --     scan chain outputs
``mbist_mode``         in     1       --     memory BIST mode
``mbist_start``        in     1       async  starts BIST while ``mbist_mode`` is high (rising edge)
``mbist_done``         out    1       clk    BIST has finished
``mbist_fail``         out    1       clk    BIST found a fault; valid while ``mbist_done``
=====================  =====  ======  =====  ========================================================

``hburst`` and ``hprot`` are accepted and ignored. ``scan_in[15:0]`` and
``scan_out[15:0]`` are the top's ``clk`` chains, bit 16 and 17 its ``hclk``
chains, and bits 18 and 19 the partition's chains.

2. Stream interface
===================

A beat is transferred in each cycle in which ``s_axis_tvalid`` is high. There
is no ready signal. The output beat of an input beat valid in cycle 0 is valid
in cycle 12, with the same ``tuser`` and ``tlast``, unless the beat is dropped
after a reset (section 3.2). Between these two, ``m_axis_tvalid`` is low.

The source must keep to these rules:

* every sample ends with TLAST, holds a whole number of beats and at least
  8 beats;
* at least 16 idle cycles separate a sample from a sample of another context;
* a sample is offered at no more than the rate of the source contract in the
  Specification, section 4.5.

A beat that breaks them is processed as usual or leaves as received and is
counted, and is never output as plaintext or under a wrong key, as the
Specification states.

3. Resets
=========

3.1 Minimum lengths
-------------------

=================  ==================  =================================================================
Reset              Minimum length      Clears
=================  ==================  =================================================================
``rst_n``          4 ``clk`` cycles    every ``clk`` register: the stream pipeline, lanes, buffers,
                                       per-context flags and counts, BIST engine, partition registers.
                                       RAM contents are kept.
``hresetn``        4 ``hclk`` cycles   the AHB front end and ``hclk`` registers (``CTRL``,
                                       ``REFUSED_COUNT``, key staging)
``wm_pwr_good``    low for 4 ``clk``   the partition's control registers, held 16 cycles after it
                   cycles              rises; its data registers are written before they are read
=================  ==================  =================================================================

A reset of one domain alone leaves the other domain running:

* During ``rst_n``, input beats are ignored, and ``m_axis_tvalid`` is low
  from the third ``clk`` edge after ``rst_n`` falls. AHB
  accesses to ``clk`` registers and tables (``BIST_RESULT`` and every
  address from ``0x0014`` onwards except the key staging registers) complete
  with an ERROR response and are counted, since ``STATUS.CLK_READY`` is low.
* During ``hresetn`` the stream keeps running. A request that has already
  been passed to ``clk`` completes there exactly once; ``hresetn`` never cuts
  a handshake between the clocks.
* A request that reaches ``clk`` while ``rst_n`` is asserted is carried out
  after ``rst_n`` ends, exactly once.
* A request that ``rst_n`` meets while it is being carried out may take
  effect before the reset and is then carried out again after it. Such a
  request writes the same value again, so the outcome is that of one
  request carried out after ``rst_n``.
* When the two resets meet, that is ``hresetn`` while ``CLK_READY`` is low, a
  request that has not been carried out is given up and has no effect.

``CLK_READY`` falls within three ``hclk`` cycles after ``rst_n`` falls, and is
low while ``rst_n`` is low whether or not ``clk`` runs. Either clock may stop
between transfers. While ``hclk`` is stopped the stream runs on. While ``clk``
is stopped, ``hclk`` registers are answered as usual, and an access to a
``clk`` location made while ``rst_n`` is high waits with wait states until
``clk`` runs again. An access to a ``clk`` location made during ``rst_n`` is
refused at once.

3.2 First transfers after a reset
---------------------------------

* ``rst_n``: the internal reset ends at the fourth ``clk`` edge after
  ``rst_n`` rises, or the fifth where the synchronizer's first stage resolves
  late. A beat valid in the cycle after that edge is accepted: it is dropped
  and counted, up to and including the next TLAST, unless ``CTRL.SYNC_NEXT``
  was written since the reset ended, in which case it starts a sample.
  ``STATUS.CLK_READY`` rises within four ``hclk`` cycles of the internal
  reset's end; an access in the first cycle after that is served.
* ``hresetn``: a transfer whose address phase is in the first cycle after
  ``hresetn`` rises is accepted. Its data phase is held with wait states until
  the delayed ``hclk`` reset has ended.
* Partition: ``STATUS.WM_READY`` rises once the partition reset has ended; a
  write to the edit tables in the first cycle after that completes OKAY.

4. AHB-Lite register map
========================

4.1 Access rules
----------------

Every access must be a 32-bit word access (``hsize`` 010) to a word-aligned
address. Other sizes and unmapped addresses complete with an ERROR response.
IDLE and BUSY transfers complete at once with OKAY. Reads of write-only
locations return zero with OKAY. Writes to read-only locations complete
with OKAY and no wait state and have no effect, unless they are refused as
below. An ERROR response takes two cycles, as
AHB-Lite requires: ``hreadyout`` low with ``hresp`` high, then both high.

Accesses to ``hclk`` registers complete with no wait state. Accesses to
``clk`` registers and tables pass the handshake between the clocks and take
wait states until they are done. A write is done once it is in its register
or RAM, and applies to every sample that starts after its response. Such an
access typically takes 3 to 9 ``hclk`` cycles, and up
to 15 ``clk`` cycles more for the first access after ``rst_n``. Only one
such access is in flight at a time, and accesses are carried out in the order
of the bus.

The following accesses complete with an ERROR response, have no effect and
increment ``REFUSED_COUNT`` (errors of size, alignment or address are not
counted):

* any access to a ``clk`` location while ``STATUS.CLK_READY`` is low;
* a write to ``MAP``, ``RECORD``, ``PAYLOAD`` or ``KEY_COMMIT`` while BIST runs
  (``STATUS.BIST_BUSY``);
* a write to ``RECORD`` or ``PAYLOAD`` while ``STATUS.WM_READY`` is low.

4.2 Register summary
--------------------

Addresses are byte addresses on ``haddr``.

==============  ======================  ======  =====  ======================================================
Address         Name                    Access  Clock  Function
==============  ======================  ======  =====  ======================================================
0x0000          ``ID``                  RO      hclk   0x574D_4531
0x0004          ``CTRL``                RW      hclk   control
0x0008          ``STATUS``              RO      both   status
0x000C          ``BIST_RESULT``         RO      clk    BIST outcome by macro
0x0010          ``REFUSED_COUNT``       RO      hclk   refused accesses, 16-bit saturating
0x0014          ``DROPPED_COUNT``       RO      clk    beats dropped after ``rst_n``, 16-bit saturating
0x0018          ``MISMATCH_COUNT``      RO      clk    samples whose map and TLAST disagree, 16-bit saturating
0x0020-0x003C   ``KEY_STAGE0``-``7``    WO      hclk   256-bit key entry staging
0x0040          ``KEY_COMMIT``          WO      clk    writes the staged entry into a key RAM
0x1000-0x1FFC   ``MAP``                 WO      clk    subsample maps
0x2000-0x2FFC   ``RECORD``              WO      clk    edit records
0x3000-0x33FC   ``PAYLOAD``             WO      clk    payload bits
0x4000-0x40FC   ``CONTEXT_STATUS``      RO      clk    per-context flags and counts
==============  ======================  ======  =====  ======================================================

4.3 CTRL
--------

======  ==================  ==============================================================================
Bits    Name                Function
======  ==================  ==============================================================================
0       ``EDIT_ENABLE``     edits apply to samples that start while it is set (synchronized to ``clk``)
1       ``SYNC_NEXT``       write 1: the next input beat starts a sample; reads 0. Write it only while
                            the source is stopped.
2       ``BIST_START``      write 1: starts BIST if ``mbist_mode`` is high; reads 0
31:3    --                  reserved, write 0
======  ==================  ==============================================================================

A write of ``CTRL`` with bit 1 or 2 set is a ``clk`` access with wait states,
and is refused as such while ``CLK_READY`` is low, ``EDIT_ENABLE`` included.
Any other write of ``CTRL`` completes at once.

4.4 STATUS
----------

======  ======================  =========================================================================
Bits    Name                    Function
======  ======================  =========================================================================
0       ``IN_SYNC``             the input is in step with the samples
1       ``EDITS_QUIESCED``      edits are disabled and no edited sample is left in the pipeline
2       ``WM_READY``            the partition is powered and out of reset (always-on, synchronized);
                                low while ``CLK_READY`` is low
3       ``CLK_READY``           the ``clk`` domain is out of reset (synchronized)
4       ``BIST_BUSY``           BIST is running
5       ``BIST_DONE``           BIST has finished since the last start
6       ``BIST_FAIL``           BIST found a fault (valid with ``BIST_DONE``)
31:7    --                      reserved, reads 0
======  ======================  =========================================================================

A read of ``STATUS`` is a ``clk`` access while ``CLK_READY`` is high, and
returns bits 2 and 3 alone, with no wait state, while it is low. A read that
passes to ``clk``, or meets ``rst_n`` there, returns bits 0, 1, 5 and 6 as
``clk`` answered it and bits 2 to 4 as ``hclk`` holds them when it
completes.

4.5 BIST_RESULT
---------------

======  ==================================================
Bits    Meaning when set
======  ==================================================
0       content key RAM failed
1       local key RAM failed
2       map RAM 0 failed
3       map RAM 1 failed
4       content head register file failed
5       local head register file failed
6       even edit-record RAM failed
7       odd edit-record RAM failed
8       payload RAM failed
11:9    edit-record even, odd and payload RAM not tested
======  ==================================================

4.6 Key entries
---------------

``KEY_STAGE0`` to ``KEY_STAGE7`` hold the 256-bit entry: ``KEY_STAGEn`` holds
bits 32n + 31 to 32n. Bits 127:0 are the key and bits 255:128 the counter
block, each with byte 0 in the most significant position, so ``KEY_STAGE3``
holds key bytes 0 to 3 with byte 0 in bits 31:24.

A write to ``KEY_COMMIT`` writes the staged entry into key RAM ``RAM`` at
entry ``CONTEXT``. The staging registers keep their value.

======  ==============  ===========================================================================
Bits    Name            Function
======  ==============  ===========================================================================
5:0     ``CONTEXT``     context
8       ``RAM``         0: content key RAM, 1: local key RAM
9       ``IV16``        content only: the context's IVs are 16 bytes (0: 8 bytes)
======  ==============  ===========================================================================

The effect of a commit on samples in flight is given in the Specification,
section 3.4.

4.7 Tables
----------

Table entries are written through the addresses below. For two-word entries
the write of word 0 is held in one staging register, which MAP and RECORD
share, and the write of word 1 writes the whole entry.

========  ==============================  ===============================================================
Table     Address                         Words
========  ==============================  ===============================================================
MAP       0x1000 + 64c + 8i + 4w          w = 0: clear count in bits 15:0, protected count bits 15:0 in
                                          bits 31:16; w = 1: protected count bits 23:16 in bits 7:0,
                                          LAST in bit 8
RECORD    0x2000 + 64c + 8r + 4w          w = 0: record bits 31:0; w = 1: record bits 33:32 in bits 1:0
PAYLOAD   0x3000 + 16c + 4w               payload bits 32w + 31 to 32w of context c
========  ==============================  ===============================================================

Here c is the context, i the map entry (0 to 7), r the record (0 to 7) and
w the word. Map entries and records are described in the Specification,
sections 3.3 and 5.1.

4.8 CONTEXT_STATUS
------------------

The word at 0x4000 + 4c shows context c.

======  =============================  ===================================================
Bits    Name                           Meaning
======  =============================  ===================================================
3:0     ``SAMPLE_COUNT``               samples started, modulo 16
11:4    ``UNPROCESSED_COUNT``          beats passed unprocessed, saturating at 255
12      ``HEAD_VALID_CONTENT``         content head is valid
13      ``HEAD_VALID_LOCAL``           local head is valid
14      ``MAP_READY0``                 map half 0 is ready
15      ``MAP_READY1``                 map half 1 is ready
16      ``IV16``                       16-byte IVs
17      ``REFRESH_PENDING_CONTENT``    a content head refresh is owed
18      ``REFRESH_PENDING_LOCAL``      a local head refresh is owed
31:19   --                             reads 0
======  =============================  ===================================================

5. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given
below.

================================================  =================================================================
Case                                              Outcome
================================================  =================================================================
Commit to key RAM k of context c during a sample  The sample finishes with the old values; its write-back to RAM k
of c (review R1)                                  is cancelled and the commit stands. The next sample of c is cold
                                                  and is processed once the refresh of RAM k has written its head.
                                                  The other RAM's chain advances as usual.
Commit and write-back in the same cycle           The write-back wins the port; the commit follows in the next
                                                  cycle and stands, since host_write cancels no earlier write.
Refresh of context d in the cycles before a       The cold start aborts the refresh lane; the refresh is issued
cold start of context c (review R3)               again afterwards and head_valid of d stays clear until then.
Map write and sample start of the same context    The sample reads the map half of its parity. A write to the other
(review R20)                                      half never disturbs it. A write to its own half after the sample
                                                  has started belongs to sample n + 2.
Record or payload write and a sample in flight    As for the map: the record half of the sample's parity is read
                                                  once at its start. Payload words are read at each start, so a
                                                  payload write applies from the next sample start of the context.
Sample start and ``rst_n`` (review R7)            Every flag is cleared; the context passes unprocessed until it is
                                                  re-armed by commits of both key RAMs and a map.
Table write and ``wm_pwr_good`` low (review R6)   ERROR response, counted; nothing is written.
AHB table or key write during BIST                ERROR response, counted; nothing is written.
``SYNC_NEXT`` and a beat in the same cycle        The order is free: the beat is either dropped (and the next beat
                                                  starts a sample) or starts a sample. Write it only while the
                                                  source is stopped.
Two AHB accesses to ``clk`` locations             Carried out one at a time in bus order.
================================================  =================================================================
