.. ------------------------------------------------------------------------
.. port_defects.rst
.. Head refresh and CLK_READY defects and their mends
.. ------------------------------------------------------------------------

Head refresh and CLK_READY defects
==================================

Four defects at the ports of ``babol_wme`` were found on the RTL of
a2194e5 (RTL frozen at 380a4d8) and mended in 023e094. Each has a bench
test that fails on the old RTL and passes on the new one.

1. Causes and mends
-------------------

* Refresh pick against the lane pool's start rule. The pick in
  ``wme_ingress`` held the latest processed context out only when a beat
  came in the previous cycle, while ``wme_lane_pool`` refused that
  context's start unless two cycles in a row had no beat. Below full rate
  the pick named the streaming context, its key RAM read was refused, and
  the read blocked the next one, so no other context's refresh started
  while the stream ran. The hold is now applied at the pick alone, over
  two cycles, and the lane pool starts every refresh that it reads.
* Refresh spacing. The next refresh's key RAM read waited until the
  running refresh's lane was free, so refreshes started 13 cycles apart.
  It is now issued in the lane's last busy cycle, 11 cycles apart, as in
  the lane model.
* Warm-start abort. A warm start aborted the refresh lane even in the
  cycle in which it finished, which then reported the refresh both done
  and aborted. It now aborts only a busy lane, as a cold start does.
* CLK_READY. It was the hclk copy of the reset synchronizer's fourth
  stage, a plain flop that keeps its value while clk is stopped. It, the
  request guard, the refusals and the clk side's start now take the
  second stage ANDed with the fourth, which ``rst_n`` clears at once.

2. Bench results
----------------

The table gives the first failing line of each new test on the old RTL
(``signoff run signoff/babol_wme.toml --only design,bench``) and its
result on 023e094 and 05b3078.

===============  ==============================================================  ==========
Run              Old RTL                                                         New RTL
===============  ==============================================================  ==========
commit_other     read of 0x4090 still 00022102 after 122 cycles (context 36's    BENCH PASS
                 content head owed beside a 500-per-1,000 stream of context 8)
chain            output beat of sample 129 beat 3 context 52 passed as           BENCH PASS
                 received (contexts 6 and 52 in turn, 705, 39 idle cycles)
chain            context 20 CONTEXT_STATUS 00043003 shows HEAD_VALID_LOCAL and   BENCH PASS
                 REFRESH_PENDING_LOCAL both set (warm start at a refresh's
                 finish)
rst_ahb          read 0x0008 took 288 wait states, expected none (STATUS         BENCH PASS
                 during rst_n with clk stopped)
rst_ahb          context 5 CONTEXT_STATUS 00011000, expected 00000000 under      BENCH PASS
                 0007f000 (a KEY_COMMIT held when clk stopped was carried out
                 after both resets)
===============  ==============================================================  ==========

On 023e094 ``signoff run --only lock,design,bench,mutants,coverage``
passed: bench 16 of 16 items, lines 98.7 %, branches 98.0 %, mutants 28
of 30 and 20 of 20 in control. The commit_other run of 05b3078 also reads
another context's heads valid within 37 cycles of the last beat of a
256-beat run at 705 (the lane model gives 38).

3. Not covered
--------------

Throwaway scenarios outside the repository, run beside the mends, found
one more contract miss on both the old and the new RTL: a 12-beat cold
sample with 6 clear bytes ahead, 16 idle cycles after a processed sample
of another context, passes beat 11 as received. It is listed in
``signoff/pending`` (cold_after_change_short) and is not mended here.
A key commit that ``rst_n`` meets while it lands can be written before
the reset and again after it, with the same entry. No port shows the
difference, so no bench test holds it, and the Interface Specification,
section 3.1, states it. The crossings, timing and gate-level checks of
the new RTL are in section 4.

4. Layout and sign-off
----------------------

``make signoff`` of 023e094 (8 threads for the flow, 4 for each sign-off
run) was started at 20:21 UTC on 2026-12-29 with the partition's flow
already in the build folder, ran the top to global route (row
mends-023e094-grt of ``runs/runs.csv``) and was stopped with the session
in detailed routing. It was started again at 00:44 UTC on 2026-12-30 in
the same folder, at the same commit, and resumed from the stored global
route. The detailed router is deterministic at a fixed thread count: it
gave the same counts after iterations 0 to 2 in both starts.

Before the router ended, ``signoff run --only`` of crossings, structure,
rtl, equiv and gatesim was run on the globally routed database, from a
copy of ``signoff/babol_wme.toml`` outside the tree whose files named
that database (own ``--out``). All five passed (rtl in 604 s); these are
working figures, not sign-off.

=================================  ================================================
Stage                              Result
=================================  ================================================
wme_edit                           flow and views unchanged; SIGNOFF PASS, 28
                                   checks
babol_wme 5_1_grt                  setup +30.11 ps, hold +15.16 ps, no overflow
babol_wme 5_2_route                35,522, 5,526, 4,278, 158, 6 and 0 violations
                                   after iterations 0 to 5; 2 h 28 min in the
                                   router, 2 h 37 min for the stage, peak 29.4 GB
make eco, threshold round          setup +14.17 ps, hold +5.32 ps, no register
                                   clock pin over 60 ps (flow extraction); 0
                                   swaps
make eco-skew, eco-slack           0 swaps; worst register clock pin 41.33 ps, 0
                                   pins over their slew limit; no repair round
babol_wme sign-off, first run      SIGNOFF FAIL on rtl and record, 28 passed
``--only rtl``, same database      PASS, 6 of 6 items, 176 s
Whole make signoff from the        4 h 14 min wall clock, peak 29.4 GB
resume
=================================  ================================================

The iterations took 35, 49, 39, 20, 4 and 1 minutes. The clean runs of
the old key RAM arrangement routed in about 80 minutes from a like count
(runs/clean_signoff.rst); the cause of the longer first iterations here
was not found. No ECO repair round was needed, so the router ran once.

Figures of the final databases (first sign-off run; flow extraction
where marked):

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup, SS (func_on)                    +14.2 ps
Hold, FF (func_on)                     +5.3 ps
Data pins over their slew limit        0 (electrical 25 of 25)
Power, workload at TT                  43.66 mW
IR drop, VDD                           1.99 % (13.95 mV), limit 2.1 %
Cell area / wire                       10,313 um2 / 545,602 um
Synthesized cells                      83,178
Coverage, lines / branches             98.7 % / 98.0 %
Mutants / control mutants              93.3 % / 100 %
Clock report, top (flow extraction)    PASS: clk register skew 44.9 ps SS and
                                       31.4 ps FF, hclk 31.2 and 25.3 ps, worst
                                       tree pin 55.6 ps at SS, every block clock
                                       pin inside its window
Flat timing                            PASS: setup +14.2 ps SS, hold +5.3 ps FF;
                                       across ``u_edit`` +190.4 ps setup, +23.1
                                       ps hold
Scan flush                             20 chains, 8,230 flops at the top; 2
                                       chains, 486 flops in the partition
=====================================  ==========================================

Excerpts: runs/reports/babol_wme_mends_signoff.txt (summary lines of
both levels), runs/reports/babol_wme_mends_worst_paths.txt,
runs/reports/babol_wme_mends_clock.txt,
runs/reports/flat_timing_summary_mends.txt; picture
runs/babol_wme_final.png; drop maps runs/ir_babol_wme_VDD.png and
runs/ir_babol_wme_VSS.png (the partition's maps are unchanged).

The top's clock now meets every budget of the Babol-WME Specification,
section 8.1, which no routed top had met before. The facing key RAM
walls (runs/key_floorplan.rst) took the lane pool's tree nets out of
the pin channel, so the router no longer detours them.

The rtl check failed in the full run as it did in the full runs of
e0f79ff and 6d9a1be, with the same signature: it went on to its third
reading, in which 21 RTL registers (``passed_context`` and 16 more) have
no partner, and every difference comes through them. Alone on the same
database and configuration it proved every point on its second
reading. The record check failed because this layout's wire is 11 %
shorter than the recorded run's and its constraints except 6 fewer
endpoints. A second sign-off run of the same databases with
``--record`` (``-j 4``) renewed
runs/signoff.csv and failed on rtl alone, after 3,536 s with the same
537 registers, 6 ``hrdata`` outputs and 2 macro inputs; the other 28
checks passed and record was not compared.
