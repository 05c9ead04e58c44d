======================================
Babol-WME Specification
======================================

1. Design
=========

Babol-WME decrypts CENC samples protected with the 'cenc' scheme (AES-128 in
counter mode), applies a forensic watermark to the plaintext and re-encrypts
the protected bytes under a local key of the same context. It is the only such
engine in a conditional-access set-top gateway and serves 64 stream contexts.

Beats enter on a valid-only AXI4-Stream port with 16-bit data, a 6-bit context
and TLAST, and leave on an identical port exactly 12 cycles later. The output
has no back-pressure, because the decoder and the recorder take each beat in a
fixed slot. Clear bytes pass unchanged at the same latency.

The design is built in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). It contains about 52,000 standard cells and nine SRAM macros. The
watermark edit unit and its three macros form the hardened partition
``wme_edit`` on the switched supply VDD_WM. The ports and registers are given
in the Babol-WME Interface Specification; this document gives the function,
the pipeline, the memories, the floorplan and the budgets.

1.1 Levels
----------

The design is signed off at the two levels below.

=========  ==============  ============  ==================================================
Level      Module          Supply        Contents
=========  ==============  ============  ==================================================
Top        ``babol_wme``   VDD, VSS      every unit but the edit unit, six macros, clamps
Partition  ``wme_edit``    VDD_WM, VSS   edit unit, two edit-record macros, payload macro
=========  ==============  ============  ==================================================

The top instantiates ``wme_edit`` once as ``u_edit``.

1.2 Units
---------

The units and their modules are listed below.

=================================  =======================================  =============================================================
Unit                               Module                                   Function
=================================  =======================================  =============================================================
Ingress and subsample tracker      ``wme_ingress``                          input register, sample decision, map walk, byte class and
                                                                            keystream index, per-context flags and counts
Keystream lane pool                ``wme_lane_pool``, ``wme_lane``          AES-128 lanes, block requests in deadline order, counter
                                                                            write-back, head refresh
Keystream buffers and aligners     ``wme_ksbuf`` (x2)                       head register file, tagged block slots, byte aligner
Stream datapath                    ``wme_datapath``                         beat pipeline, decrypt, mask and re-encrypt XOR, output
                                                                            register
Watermark edit unit (partition)    ``wme_edit``                             edit records and payload bits, 16-bit mask
AHB-Lite slave and memory BIST     ``wme_ahb``, ``wme_mbist``               register and table access, crossings to ``clk``, March C-
                                                                            BIST
Wrappers                           ``wme_sram_*``, ``wme_clock_gate``,      macros with BIST collars, clock gate, synchronizers, reset
                                   ``wme_sync``, ``wme_reset_sync``,        synchronizer, isolation clamp
                                   ``wme_iso_clamp``
Arithmetic                         ``wme_adder``, ``wme_compare``           prefix adder and magnitude comparator with kept tree nodes
=================================  =======================================  =============================================================

2. Stream function
==================

2.1 Samples and beats
---------------------

A sample is a sequence of beats of one context that ends with TLAST. Byte 0 of
a beat is ``tdata[7:0]`` and byte 1 is ``tdata[15:8]``; byte 0 comes first in
the sample. Every sample holds a whole number of beats. Beats of one sample
may be separated by idle cycles. At least 16 idle cycles separate the last
beat of a sample from the first beat of a sample of another context.

Each sample is described by a subsample map of one to four entries. An entry
gives a count of clear bytes followed by a count of protected bytes, as in the
'cenc' subsample encryption information (ISO/IEC 23001-7, Common encryption
in ISO base media file format files, section 9.5). Counts may be odd, so a
protected range may start and end in the middle of a beat and in the middle of
an AES block.

2.2 Decrypt, edit and re-encrypt
--------------------------------

The protected bytes of one sample, taken in order across all its entries, form
one keystream stream. Protected byte number k of the sample (k = 0 for the
first protected byte) uses byte k mod 16 of block k div 16, where block j is
AES-128 of the counter block C + j under the key. Adding j changes only the
low 64 bits of the counter block (bytes 8 to 15, big-endian), modulo 2^64.

For a processed sample, each beat leaves as follows, byte by byte:

* plaintext P = input XOR K_content for a protected byte, and P = input for a
  clear byte;
* edited plaintext E = P XOR M, where M is the edit mask of section 5;
* output = E XOR K_local for a protected byte, and output = E for a clear
  byte.

K_content is the content keystream byte of the byte's index under the
context's content key and counter block. K_local is the local keystream byte
of the same index under the context's local key and local counter block. The
local re-encryption therefore uses the same byte ranges and offsets as the
content encryption.

2.3 Counter chains
------------------

Each context has a content counter block and a local counter block, stored
with the keys (section 7). A processed sample uses the stored values and then
writes back the counter block of the context's next sample:

===============  ==============================  ========================================================
Chain            IV size of the context          Next counter block
===============  ==============================  ========================================================
Content          8 bytes                         IV + 1 in bytes 0 to 7 (modulo 2^64), zero in bytes 8 to 15
Content          16 bytes                        C + N in the low 64 bits
Local            (always)                        C + N in the low 64 bits
===============  ==============================  ========================================================

N is the number of blocks that the sample's map uses, ceil(P / 16), where P
is the total of protected bytes in the map. The local chain advances on its
own, so a local counter block is never used twice while software does not
rewrite it.

2.4 Passed and dropped beats
----------------------------

The engine never applies a stale or missing keystream block and never outputs
plaintext. Beats that cannot be processed leave as received, at the same
latency, and are counted for their context (the unprocessed count):

* every beat of a sample that is not processed (section 3.2);
* a beat of a processed sample whose content or local block is not in its
  keystream buffer by the cycle that selects it (section 4.4). Such a beat
  leaves whole as received, with no edit.

After ``rst_n`` the input is out of step with the samples. Input beats are
dropped (no output beat) up to and including the next TLAST, and are counted
in the dropped-beat count. Software can instead set ``CTRL.SYNC_NEXT`` while
the source is stopped; the next input beat then starts a sample and nothing
is dropped. ``STATUS.IN_SYNC`` shows that the input is in step.

3. Samples and contexts
=======================

3.1 Per-context state
---------------------

Each context has the flags and counts below, held in flip-flops in the
always-on domain. ``rst_n`` and a BIST run clear all of them.

=====================  =====  =================================================================
Field                  Bits   Meaning
=====================  =====  =================================================================
iv16                   1      the content IV is 16 bytes (set by each content commit)
host_write[k]          2      a commit to key RAM k (content, local) landed after the start of
                              the context's last sample
refresh_pending[k]     2      a head refresh for key RAM k is owed
head_valid[k]          2      head RAM k holds the first 8 keystream bytes of the counter block
                              now in key RAM k
map_ready[h]           2      map half h holds a complete map
sample_count           4      samples started, modulo 16; bit 0 is the parity of the next sample
unprocessed_count      8      beats passed unprocessed, saturating at 255
=====================  =====  =================================================================

A commit to key RAM k of a context sets host_write[k] and refresh_pending[k]
and clears head_valid[k]. host_write[k] is cleared when the context's next
sample starts. A head refresh reads key RAM k, computes block 0 and writes
its first 8 bytes to head RAM k; head_valid[k] is then set, unless
refresh_pending[k] was set again while the refresh ran, in which case the
result is discarded and the refresh is issued again.

3.2 Sample start decision
-------------------------

The first beat of a sample (the first beat after TLAST, or after
``CTRL.SYNC_NEXT``) starts it. The sample of context c with parity p is
processed as a warm, cold or unprocessed sample, decided in cycle 1 of its
first beat:

======  ==========================================================================================
Kind    Condition
======  ==========================================================================================
Warm    The previous sample was of context c and processed, host_write[content] and
        host_write[local] of c are clear, and map_ready[p] of c is set.
Cold    Not warm, at least 16 cycles without a beat of a processed sample precede the first beat,
        and map_ready[p], head_valid[content] and head_valid[local] of c are all set.
Other   Not processed: every beat passes as received and is counted.
======  ==========================================================================================

A cold start frees every keystream slot (section 4.4), so it waits until no
beat of a processed sample can still need one. Beats that pass unprocessed
use no slot and are counted as idle here. Beats of a processed sample
count, even where they pass as received. A context whose sample was not
processed, for example because a head refresh was still owed when it
started, therefore starts cold again with its next sample once both heads
are valid, even back to back, and warm from the sample after that.

A sample that starts fewer than 8 cycles after the previous sample start is
never processed, because its map and key reads would collide with those of
the previous sample. A sample whose map totals fewer than 16 bytes, clear and
protected together, is not processed either. Its map total is known only
after cycle 1, so its beats still count as processed for the 16 cycles
before a cold start. Which longer sample lengths are served at full rate is
given by the source contract (section 4.5).

Every sample start, processed or not, increments sample_count of its context
and clears map_ready[p]. A processed sample writes back both counter blocks
in cycle 6 of its first beat (section 2.3), except where host_write[k] of the
context is set, in which case the write-back to key RAM k is cancelled. A
write-back clears head_valid[k] and sets refresh_pending[k], so that the head
of the next sample is computed by a refresh. A sample that is not processed
writes nothing back, so its counter blocks stay for the next sample.

3.3 Subsample maps
------------------

The map of a context is a ring of eight entries in two halves. The sample with
parity p uses entries 4p to 4p + 3. An entry with its LAST bit set ends the
map; otherwise the fourth entry of the half ends it. So a sample has at most
four subsamples. Writing an entry with LAST set, or writing entry 4p + 3, sets
map_ready[p].

Software writes the map of sample n (counting from 0 after re-arming) into
half n mod 2 once sample_count shows that sample n - 1 has started, and before
sample n starts. The map of a back-to-back successor can therefore be written
during the whole of the sample before it.

When the map and TLAST disagree, the outcome is as follows, and the map
mismatch count increments once for the sample, if it is processed:

* The map ends before TLAST: the remaining bytes are clear and leave
  unchanged (apart from edits).
* TLAST comes before the map ends: the sample ends there; the counter blocks
  were already written back from the whole map.

3.4 Commits and when they apply
-------------------------------

A commit writes the staged 256-bit entry (key and counter block) into key RAM
k of a context (Interface Specification, section 4). It applies from the first
sample of that context that starts after the commit lands in the RAM. A sample
already in flight finishes with the values that it read, and its write-back to
the same RAM is cancelled, so the commit is never overwritten. The next sample
then starts cold: it is processed only once the refresh has written the new
head and 16 cycles without a processed beat precede it (section 3.2). A commit to one key RAM never
cancels the other RAM's write-back.

After ``rst_n`` every context is disarmed. Software arms a context by
committing both its content and its local entry and writing its map; the
context's first sample after that is processed once both heads have been
refreshed.

4. Pipeline
===========

4.1 Stage plan
--------------

Cycle c is the cycle after the c-th clock edge that follows the beat on the
port. A beat valid on ``s_axis`` in cycle 0 is valid on ``m_axis`` in cycle 12
for every beat, clear or protected, processed or not, and with the domain on
or off.

=====  ============================================================================================
Cycle  Stage
=====  ============================================================================================
0      beat on the port; ``s_axis_tuser`` addresses both key RAMs and both head RAMs
1      input register; keys and counter blocks out of the RAMs; sample decision; a cold start
       issues lanes; map entries 4p and 4p + 1 are read
2      map entries 4p + 2 and 4p + 3 are read; entries 4p and 4p + 1 summed
3      map bounds summed; byte class and keystream index of each byte; context, sample start,
       parity, beat position and edit enable sent to the partition
4-8    keystream index carried; the partition reads its records and payload bits
9      content keystream bytes selected from the head or the block slots
10     decrypt XOR, plaintext register; local keystream bytes selected
11     plaintext into the partition, mask back through the clamps, mask XOR, re-encrypt XOR
12     output register, ``m_axis_*`` valid
=====  ============================================================================================

4.2 Lanes
---------

A lane computes one AES-128 block in 11 cycles: a start cycle that loads the
counter block XOR the key, and ten rounds, one a cycle, with the round key
expanded on the fly. A lane started in cycle t has its block in cycle t + 11
and can start again in that cycle. The block is written into a keystream slot
at the end of cycle t + 11 and can be selected from cycle t + 12.

LANES, the number of lanes, is set from the first full synthesis (section 9).

4.3 Lane requests
-----------------

The lane pool serves requests in this order of priority:

1. Cold start: in cycle 1 of a cold sample, blocks 0 and 1 of both keys, in the
   order content 0, local 0, content 1, local 1, on as many lanes as there are.
   A cold start aborts every lane that is busy (a refresh or a next-sample
   block), and the aborted work is issued again later.
2. Stream blocks of the current sample, interleaved by deadline (content j,
   local j, content j + 1, ...), each while its key's slot buffer has a free
   slot. No block of a sample is started after cycle 2 of its last beat,
   since it could not be ready before that beat is selected, so the blocks
   of a map that runs past TLAST are never issued.
3. Block 0 of both keys for the context's next sample, from the
   written-back counter blocks, so that a same-context successor starts
   warm. Blocks 1 onwards of a warm sample are requested from cycle 3 of its
   first beat, once its map total is known, so that no block is started for
   a short successor that does not need it.
4. Head refreshes, one at a time, lowest context first, each on a lane
   that no request above needs. A refresh of the context of the latest
   sample, if that sample is processed, starts only after two cycles in a
   row without an input beat, because a warm successor does not need it.
   Below full rate a single idle cycle comes every few beats, and a refresh
   started in one would hold a stream lane for 11 cycles. After a sample
   that is not processed the refresh of its context is not held, since the
   context's next sample can only start cold. No refresh starts in cycles 1
   to 3 of a sample start, processed or not, and a warm start aborts a
   refresh in flight, as a cold start does, so that blocks 1 of both keys
   find free lanes. An aborted refresh is issued again later. A refresh of
   any other context waits for a lane that the stream leaves free, which
   has no bound by design (section 4.5 gives the waits measured). The
   refresh is picked three cycles before it starts, and the hold on the
   latest sample's context is judged at the pick. So that context's refresh
   starts at the earliest in the sixth cycle after the last beat, and a
   refresh of a higher context picked before then goes first. The lane
   model judges the hold at the start itself, so its refresh times can
   differ from the design's by a few cycles at a pause.

4.4 Keystream buffers
---------------------

Each key has a buffer of four block slots. A slot is allocated when its block
is issued and is tagged with the sample sequence number and block number. A
slot is freed once the selecting stage has passed its block or its sample, and
all slots are freed at a cold start, which comes only once no beat of a
processed sample can still need one (section 3.2). For each byte of a beat the selecting
stage takes byte k mod 16 of the slot tagged with the beat's sample and block
k div 16. Bytes 0 to 7 of block 0 come from the head register file when block
0 is not yet in a slot. A beat with a protected byte whose block is in no slot
passes as received.

4.5 Source contract
-------------------

The cold start is the binding case. At four lanes, all four blocks of cycle 1
are ready in cycle 13, which serves a fully protected sample from its first
beat. At fewer lanes, the first block of the local key for bytes 16 to 31
comes late, and the sample needs clear bytes ahead of its protected data. The
figures below come from the reference model's cycle-level lane schedule
(``model/schedule.py``) with the rules of sections 4.2 to 4.4.

The design is built with LANES = 2 (section 9.1). The reference model
sustains 719 protected beats per 1,000 cycles on 256-beat samples of one
context, and the source contract is set a little under that. Within the
contract the source keeps these rules:

* At most 705 protected beats per 1,000 cycles, evenly spread: any W
  consecutive cycles hold at most floor(0.705 W) + 1 beats, as they do when
  beat n of a run arrives floor(1,000 n / 705) cycles after the first. Bursts
  at one beat a cycle break the rule even at a lower mean rate.
* Same-context samples back to back of at least 213 beats, or of at least 96
  beats in whole blocks (a multiple of 8 beats).
* At least 6 clear bytes ahead of the protected data of every cold sample,
  which is the first after a context change or after a sample that was not
  processed.
* At a context change, at least 16 idle cycles, and both heads of the new
  context valid when its first beat arrives. Every processed sample leaves
  its context's heads owed (section 3.2), and their refresh needs a lane that
  the next context's stream leaves free. Contexts that take turns, one
  sample each, therefore need 39 idle cycles at each change at 705.
* Every map ends at or before its sample's TLAST. A map that runs past TLAST
  is outside the contract, and in the model later samples of the same
  context then miss beats.

A head refresh of another context, after a commit, waits for a lane that the
stream leaves free (section 4.3). In the model's back-to-back runs of one
context the longest wait until the refresh started was 620 cycles at 705
and 156 cycles at 640 beats per 1,000 cycles. At 705 each warm start of the
run can abort that refresh, so it may complete only once the stream
pauses. After a commit to both key RAMs of the other context during such a
run, both its heads were valid at most 46 cycles after the run's last beat
in the model (samples of 96 to 400 beats). For 256-beat samples the model
gives 38 cycles, and the bench's commit_other run reads both heads valid
within 37 cycles of the last beat. A sample of that
context that starts before its heads are valid passes as received, and the
context's next sample starts cold (section 3.2).

The table below gives the patterns that are served in full at LANES = 2,
with the rules above for whatever it does not state. A row also holds at any
lower rate, evenly spread. Outside them a beat may
pass as received (section 2.4). The testbench's workload run offers 256-beat
samples at 705 beats per 1,000 cycles and measures 705, with every beat
processed and a latency of 12 cycles (``signoff run signoff/babol_wme.toml
--only lock,design,bench``).

===================================  ===================================  ============  ============
Pattern                              Sample length (beats)                Offered rate  Served
                                                                          (per 1,000)   in full
===================================  ===================================  ============  ============
Same context, back to back           213 and more                         705           yes
Same context, back to back           96 to 212, a multiple of 8           705           yes
Same context, back to back           other lengths below 213              705           no
Same context, back to back           52 and more                          640           yes
Context change with 16 idle cycles,  any, with at least 6 clear bytes     705           yes
or a cold sample after an            ahead, the new context's heads
unprocessed one of its context       valid
Contexts in turn, 16 idle cycles     8 to 400                             705           no, most
                                                                                        lengths
Contexts in turn, 16 idle cycles     117 to 400, 6 clear bytes ahead      640           yes
Contexts in turn, 39 idle cycles     8 to 400, 6 clear bytes ahead        705           yes
Bursts of 7 beats at one a cycle     96                                   705           no
Bursts of 17 beats at one a cycle    256                                  705           no
Cold, fully protected                any                                  705           no, some of
                                                                                        beats 8 to 88
Map past TLAST                       any                                  any           no, also later
                                                                                        samples
===================================  ===================================  ============  ============

.. include:: ../runs/lane_schedule.rst

5. Watermark edit
=================

5.1 Edit records
----------------

Each context has eight edit records in two halves; the sample with parity p
uses records 4p to 4p + 3. A record edits one beat of the sample:

========  ======  =====================================================================
Field     Bits    Meaning
========  ======  =====================================================================
position  33:17   beat number within the sample (beat 0 is the first beat)
index     16:10   payload bit number, 0 to 127
lanes     9:8     bytes of the beat that are edited (bit 8: byte 0, bit 9: byte 1);
                  00 disables the record
mask      7:0     bits of each edited byte that are forced
========  ======  =====================================================================

For an edited byte with plaintext P, the edited plaintext is
(P AND NOT mask) OR (mask AND b), where b is payload bit ``index`` of the
context repeated eight times. Variant A carries b = 0 and variant B carries
b = 1 in the forced bits. The mask returned by the partition is the XOR of P
and the edited plaintext. Where several records of a sample name the same
byte, the lowest-numbered record applies.

A record position refers to the sample's beats whatever their class, so an
edit can also fall on clear bytes. Edits apply only to processed beats.

5.2 Edit enable and quiesce
---------------------------

``CTRL.EDIT_ENABLE`` is sampled at each sample start. A sample that starts
with it clear gets a zero mask throughout. ``STATUS.EDITS_QUIESCED`` is an
always-on bit that is set once edits are disabled, the last processed
sample that started with edits enabled has ended (its TLAST has entered),
and 24 cycles have passed since its last beat entered, twice the latency.
After ``rst_n`` it is set while edits are disabled.

5.3 Record and payload timing
-----------------------------

The partition reads the four records of the sample's half and the context's
four payload words in cycles 3 to 7 of the sample's first beat, into a
register set of the sample's parity tagged with the sample's sequence number.
A beat is matched in cycle 10 against the set of its parity, and only if the
tag matches, so a record set that a later sample has already replaced
gives no edit rather than a wrong one.

Software writes the records and payload of sample n with the same rule as its
map (section 3.3).

6. Switched domain
==================

6.1 Isolation
-------------

Every output of ``wme_edit`` (mask, BIST fail bits, scan outputs) passes an
isolation clamp in the top, an AND with the inverted ``wm_iso_en``, placed at
the output pin. With ``wm_iso_en`` high the mask is zero and the stream leaves
unedited at the same latency.

6.2 Power sequence
------------------

Power-down: software clears ``CTRL.EDIT_ENABLE`` and waits for
``STATUS.EDITS_QUIESCED``; the power controller then raises ``wm_iso_en`` and
switches VDD_WM off, and ``wm_pwr_good`` falls.

Power-up: ``wm_pwr_good`` rises and is synchronized to ``clk``; the partition
reset is held for 16 cycles after that; ``STATUS.WM_READY`` then rises.
Software reloads the edit records and payload, the controller lowers
``wm_iso_en``, and software sets ``CTRL.EDIT_ENABLE``, which applies from the
next sample start. Writes to the edit tables while ``WM_READY`` is low
complete with an ERROR response and are counted.

``wm_iso_en`` changes only while the edit mask and the BIST fail bits are
zero, which is the reason given for its crossing. The partition's scan
outputs carry the last flop of each chain in functional mode and may be
nonzero then; they are read only in scan shift, with the domain on and
``wm_iso_en`` low.

7. Memories
===========

7.1 Macros
----------

The nine macros and their roles are listed below. All are clocked by ``clk``.

================  =====  =====================  =============================================================
Role              Count  Macro                  Organization
================  =====  =====================  =============================================================
Keys              2      ``fakeram7_64x256``    entry c: key in bits 127:0, counter block in bits 255:128
Subsample maps    2      ``fakeram_256x64``     entry i of context c in macro i mod 2 at 4c + (i mod 8) div 2
Keystream heads   2      ``fakeregfile_64x64``  entry c: first 8 keystream bytes of the counter block in the
                                                key RAM
Edit records      2      ``fakeram7_256x34``    record r of context c in macro r mod 2 at 4c + r div 2
Payload bits      1      ``fakeram7_256x32``    word w of context c at 4c + w; payload bit i in word i div 32,
                                                bit i mod 32
================  =====  =====================  =============================================================

Byte 0 of a key or counter block is the most significant byte (bits 127:120
and 255:248), as in FIPS-197. Byte j of a head entry is bits 63 - 8j down to
56 - 8j.

7.2 Port priority
-----------------

Each single-port RAM serves one access a cycle, in this order of priority:

=========  ===============================================================================
RAM        Priority
=========  ===============================================================================
Keys       sample-start read, counter write-back, commit, refresh read
Maps       sample-start read, host write
Heads      read and write ports are separate; a read of an entry written in the same cycle
           returns the old data
Records    sample-start read, host write
Payload    sample-start read, host write
=========  ===============================================================================

A write that loses waits for the next free cycle. Because processed samples
start at least 8 cycles apart and each start takes at most two cycles of a
RAM, every write completes within 8 cycles.

7.3 Memory BIST
---------------

The March C- engine (``wme_mbist``) runs on ``clk``. It broadcasts an 8-bit
address, a write enable, a read-compare enable and a data background bit to a
collar in each SRAM wrapper, which compares locally and returns one fail bit.
A 64-word macro takes part for addresses below 64. The sequence is
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0).

BIST starts from ``mbist_start`` or from ``CTRL.BIST_START``, in both cases
only while ``mbist_mode`` is high. It ends with ``mbist_done`` high and
``mbist_fail`` high if any macro failed; ``BIST_RESULT`` shows one bit a
macro. The three edit macros are tested only if ``WM_READY`` holds and
``wm_iso_en`` is low from start to done; otherwise they are reported as not
tested. BIST overwrites every table and clears every per-context flag, so
software reloads all tables afterwards.

8. Clocks and resets
====================

8.1 Clocks
----------

======  ======  =================================  ==========================================
Clock   Port    Period                             Domain
======  ======  =================================  ==========================================
clk     clk     1.0 ns (10 ns in scan shift)       stream path, lanes, buffers, all macros,
                                                   BIST, edit unit
hclk    hclk    2.5 ns (10 ns in scan shift)       AHB-Lite slave and its side of the crossings
======  ======  =================================  ==========================================

The clocks are asynchronous. Every request from ``hclk`` to ``clk`` passes a
four-phase handshake whose request and acknowledge are synchronized with two
flip-flops (``wme_sync``), and the address and data are held stable while the
request is high.

The clock tree budgets follow from the ``clk`` timing budget. Of the
1,000 ps period, 30 ps go to setup uncertainty, and the 5% derates on the
unshared parts of the launch and capture clock paths take up to 10% of
the insertion delay, about 38 ps at the top's 380 ps. A register skew of
50 ps brings the clock's share to about 120 ps and leaves 880 ps for
clock-to-Q, logic and setup. On the hold side the same skew, 8 ps of
uncertainty and the derate add up to about 100 ps, which hold repair must
cover with buffers, so a larger skew costs area and power before it costs
the period. ``hclk`` has 2,500 ps with 75 ps of uncertainty and the same
hold terms, so it is held to the same 50 ps. The partition's own tree
measured 11.5 ps at the slow corner, and the top's mean register arrival
380 ps, in the run record "Clock trees and macro clock pins". The
partition is given 20 ps, so that a path from a top register into the
partition sees at most the top's skew plus the pin window below.

A macro clock pin may lead the mean register arrival of its level by up
to 50 ps and trail it by up to 25 ps. An early macro clock takes time from
the write and address paths, which are short, and gives it to the read
paths, which carry the macro's access time. The late side is half the
register skew budget. The partition's clock pin is held to the same
window once the partition's own insertion delay (the clock tree path of
its timing view) is added, because its registers are clocked that much
later than the pin.

Every pin of the clock tree (ports, buffers, clock gates, muxes and the
clock pins of registers, macros and the partition) has a slew of at most
60 ps. This is the limit that sign-off applies at register clock pins,
applied to every stage so that no buffer's delay depends on a slow input
edge. In scan shift the clock gates are held open by ``scan_en``, and
their registers are measured there as in every other mode.

The budgets below hold at every mode and corner, on the routed database
with extracted parasitics, and ``make clock-report`` fails where one is
missed.

=========  ======  =============  ==============================  ==================
Level      Clock   Register skew  Macro and partition clock pins  Clock tree slew
=========  ======  =============  ==============================  ==================
babol_wme  clk     50 ps          50 ps early to 25 ps late       60 ps at every pin
babol_wme  hclk    50 ps          (none on hclk)                  60 ps at every pin
wme_edit   clk     20 ps          50 ps early to 25 ps late       60 ps at every pin
=========  ======  =============  ==============================  ==================

8.2 Resets
----------

``rst_n`` is asserted asynchronously. A two-stage reset synchronizer
(``wme_reset_sync``) asserts at once and releases on the second ``clk`` edge;
two further plain ``clk`` flip-flops then make both the assertion and the
release synchronous, so that no register, RAM enable or RAM address sees the
reset change between edges. Every other register has a synchronous reset.
The start of a request from ``hclk`` is the exception. It takes the
synchronizer's second stage ANDed with its fourth, so that ``rst_n`` stops it
at once even with ``clk`` stopped, and the same AND, synchronized to
``hclk``, is ``STATUS.CLK_READY``. A fall of ``rst_n`` close to a ``clk`` edge
can then reach some of the handshake's flops at that edge and not others.
The two asynchronous stages of ``wme_reset_sync`` are not scanned. Its two
plain stages become scan flops and are stitched like any other, so they
leave scan mode with shifted values, and ``rst_n`` must be asserted for its
minimum length after scan test before functional use. In scan mode the
internal reset follows ``rst_n`` directly.

``hresetn`` resets the AHB front end (address phase and response) directly,
as a synchronous input timed against ``hclk``. The rest of the ``hclk``
domain is reset by ``hresetn`` through two plain ``hclk`` flip-flops, for the
same reason as ``rst_n``. A transfer in the cycle after ``hresetn`` rises is
accepted and held with wait states until that delayed reset ends.

The partition reset is the internal ``clk`` reset, or ``wm_pwr_good`` low,
and is held for 16 cycles after the synchronized ``wm_pwr_good`` rises.

The minimum reset lengths and the first cycle in which each port accepts a
transfer are given in the Interface Specification, section 3.

9. Size
=======

9.1 Lane and LANES
------------------

The lane was synthesized alone at 1 ns at the slow corner with scan flops and
clock gates before the rest, and LANES was then set from the first full
synthesis to the value whose total comes nearest 52,000 cells.

.. include:: ../runs/lane_choice.rst

The contract of 640 protected beats per 1,000 cycles in the record above was
set while a refresh of the latest sample's context could start after a
single idle cycle. Below full rate such a cycle comes every two or three
beats, so a refresh owed after every counter write-back took a stream lane
for 11 cycles in each sample. With the refresh held until two idle cycles in
a row, and aborted by a warm start (section 4.3), the reference model
sustains 719 protected beats per 1,000 cycles on 256-beat samples at two
lanes, and the source contract at LANES = 2 is set at 705 (section 4.5).

10. Floorplan
=============

10.1 Outline
------------

The partition is sized first, from its two bump sites and its three macros.
The top is then sized from its own cells, its six macros and the partition's
whole outline at 54% starting utilization, as a rectangle at 1.6:1 with the
long side west to east. The figures are derived by ``flow/scripts/`` and
recorded in runs/.

10.2 Placement
--------------

The floorplan follows the data flow.

==========================  ===========================================================================
Region                      Contents
==========================  ===========================================================================
West edge, middle           stream input pins and registers, ingress; map macros against the west edge,
                            pins facing east
North-west                  key macros, their 521-pin walls facing each other across a 40 um channel
                            that holds the lane pool registers which both macros load
Centre                      lane 0 in the centre-west, lane 1 north of the head register files
Centre-east                 head register files and slot registers, pins facing the aligners
East, over VDD_WM sites     ``wme_edit``, pins facing the datapath and the AHB unit, clamps at its
                            output pins
North, centre               AHB unit and BIST engine, AHB and power-control pins
East edge                   output stage and ``m_axis_*`` pins
South edge                  scan and BIST pins
==========================  ===========================================================================

The lane pool loads the key and counter block read from both key macros
into registers behind one clock gate, and keeps the write data, stream
counters and next-sample counters of each macro behind gates of their own.
The two walls face each other, so these registers gather in the channel
between the macros and below them, and the tree's nets need not pass round
a macro. A few registers of these gates still lie west of the western
macro, in the channel in front of the map macros. The channel is 40 um
wide, the 20 um of open logic that a single wall is given in front of its
pins (``flow/scripts/check_floorplan.tcl``), once for each wall.

10.3 Supply
-----------

The bump array is fixed in block coordinates, with sites at x = 20 + 40i and
y = 20 + 40j um, VDD on even i and VSS on odd i. The partition covers two
sites of one VDD column with the pads' whole footprint, and the package
assigns them to VDD_WM. Signals route on M1 to M7. The grid has M1 and M2
followpins, M5 over the macros, M6 and M7 straps and an M8 and M9 mesh;
VDD_WM has its own straps on M7 to M9.

11. Budgets
===========

11.1 Timing
-----------

Timing is closed at the slow corner with 5% derates on cells and nets, 10% on
the macros, whose views are typical only, and uncertainty of 30 ps (``clk``)
and 75 ps (``hclk``) for setup and 8 ps for hold. The I/O budgets are the
statement of work's: stream in 450 ps input delay, stream out 500 ps output
delay, AHB 1.0 ns input and 1.1 ns output, all against the mean clock arrival.

11.2 IR drop
------------

The static drop on VDD and VDD_WM is at most 3% of the supply at 1.25 times
the peak workload. The drop is linear in the load current, and sign-off has
no setting that scales power, so the factor is taken into the limit instead.
The limit at the measured peak workload is 3% / 1.25 = 2.4%.

The peak workload is the testbench's workload run (``+test=workload``). After
its tables are loaded, it sends 18 samples of 256 beats of one context back to
back at the source contract's rate (section 4.5). Every beat is protected but
the first sample's clear lead. Both lanes are busy at the contract's 705
protected beats per 1,000 cycles, just under the 719 that the reference model
sustains (section 4.5), and the workload goal holds the run to at least 700. The first whole sign-off runs were made at
640, at which each lane waits about one cycle in ten. A slice's data is one
protected range of the map (section 3.3), so a sample has at most four slices
and its four edit records can edit each of them. The workload's samples are
one protected range each and carry all four records, so every slice is
edited, at the most edits a sample can have. Every macro is counted as
active, at 2.0 mW for each 64x256 and 256x64 macro and 1.0 mW for each
smaller one, added once to each instance because the macro views carry no
power of their own. Power is computed at the typical corner in the functional
mode with the domain on, from the run's activity between 1,000 and 6,900 ns.
This window holds only back-to-back samples and leaves out the table loading,
the cold first sample and the drain.

The drops of the two levels add for the partition's cells, because VDD_WM and
VSS run over the top's grid from the bumps to the partition's pins and then
over the partition's grid to its cells. VDD feeds only the top's cells and
has no connection to VDD_WM. The shares of the two levels are listed below.

=======  ==============================  =========  =====  =========================
Rail     Top, bumps to cells or to pins  Partition  Sum    Sum at 1.25 times the load
=======  ==============================  =========  =====  =========================
VDD      2.1%                            (none)     2.1%   2.625%
VDD_WM   2.1%                            0.3%       2.4%   3.0%
VSS      2.1%                            0.3%       2.4%   3.0%
=======  ==============================  =========  =====  =========================

11.3 Vt mix
-----------

SLVT cells are at most 28% of instances, for the gateway's standby leakage
budget. LVT is unrestricted.
