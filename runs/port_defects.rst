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
the new RTL need its layout, which had not finished when this was
written.
