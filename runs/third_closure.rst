.. ------------------------------------------------------------------------
.. third_closure.rst
.. Third closure run of the top: a second ECO round that keeps every wire
.. ------------------------------------------------------------------------

Third closure run of the top
============================

The third closure run repaired the routed database of the second closure
run (runs/second_closure.rst, build/flow/babol_wme) again, in two rounds:
``make eco-repair`` and then ``make eco-vt`` (both in ``make eco``, part
of ``make signoff``). Placement, tree and routing of the top were not
rebuilt, and the partition was not rebuilt.

Causes read from the second closure run
---------------------------------------

Read from its ECO database (kept as a copy outside the build folder), its
sign-off reports and the flow's extraction of its wires:

* Setup. The worst path (-40.6 ps at SS) ran from key RAM 1's
  ``rd_out[141]`` through ``u_ram_plus1`` to ``g_lane[1]``'s keystream
  register. Its macro output net had 16 loads and 54.7 fF, and the first
  gate after it took 297 ps, most of it wire. The ECO's repair had brought
  it to +5.1 ps with estimates for the nets it changed, and its router
  then rewired the whole top (39,653 violations after its first pass),
  so the repair judged wires that were replaced. The flow's extraction of
  the rerouted database gave -40.62 ps, the figure that sign-off gave, so
  a round that changes no wire can be judged on it.
* Clock-pin slew. ``clkbuf_4_15_0_u_lane_pool/next_clk[0]``, a tree
  buffer at x = 80 um, drove nine lane counter registers at x = 123 to
  140 um through about 145 um of wire, mostly on M3 and M4, before and
  after the ECO alike. The registers themselves span 17 um, so the ECO's
  cut, which split only nets whose sinks spread over more than 20 um, left
  the net as it was. Its register pins saw 210.5 ps at SS in the flow's
  extraction, and sign-off found 206.7 ps at TT.
* The ECO's slew limit was compared in seconds with slews in ps, so every
  clock net counted as slow (774); with ps, nine nets exceed 60 ps at SS
  on the routed database.
* The resizer's own threshold swaps (``repair_timing -sequence vt_swap``)
  also sized cells up, which changes their footprint: on the second
  closure run's ECO database they reached +2.2 ps, and after those swaps
  were taken back, round after round, -7.2 ps.

Changes
-------

* ``eco_repair.tcl`` cuts a clock net whose only group of sinks stands
  more than ``ECO_CLOCK_GROUP`` (20 um) from its driver, with a buffer at
  the group, and compares slews in ps. Its margins cover the router's
  move: slew and capacitance 20 %, setup 15 ps, hold 12 ps.
* ``eco_vt.tcl`` is the second round. It reads the repair round's routed
  result with the flow's extraction, and makes each cell on a path short
  of ``ECO_VT_MARGIN`` (10 ps) one flavor faster (R to L, L to SL), the
  launching and capturing flops included, where the faster flavor has the
  same size and is allowed; it stops after six rounds or when no swap is
  left. Swaps on paths that then miss hold are taken back. The swaps are
  made on a fresh copy of the routed database (``eco_apply.tcl``), which
  stops on any change of footprint or wire count, and the final report and
  GDS are written into build/flow/babol_wme-final, which sign-off, the
  views and the project's checks read.
* On the second closure run's ECO database this round moved setup from
  -40.62 to -1.17 ps with 394 swaps (flow extraction), against -7.52 ps
  when the flops were left out.
* The threshold round also mends hold: on each path within
  ``ECO_VT_HOLD_MARGIN`` (3 ps, both corners in one session) it takes back
  its own faster swaps, and makes the other cells from the launching flop
  to the last gate one flavor slower (SL to L, L to R), all at once, then
  takes back each whose output keeps less than 10 ps of setup.
* A clock net whose register pins still exceed ``ECO_CLOCK_SLEW`` at SS
  gets the faster flavor of its driver, and a dummy load of the tree
  builder on it that stands farther than ``ECO_CLOCK_GROUP`` from the
  driver is removed with the wire branch that served it
  (``flow/scripts/eco_prune.tcl``, called by ``eco_apply.tcl``): the
  net's wire is decoded, pieces that lead to no pin are dropped until none
  is left, the rest is written back with its patches, and filler cells
  take the load's place.

Stages
------

From the logs of the run: the repair round's in build/flow/babol_wme/logs
(eco_repair.log), the threshold round's in build/flow/babol_wme-eco/logs
(eco_vt.log, eco_apply.log). Setup at SS, hold at FF, with the flow's
extraction and both corners in one session:

=========================================  ==============================
Step                                       Third closure run
=========================================  ==============================
Routed database (second closure run)       setup -53.68 ps, hold -28.00 ps
Clock nets over 60 ps at SS                9; 8 cut into 13 groups
Slew repair (20 % margins)                 85 misses, 60 buffers
Setup repair (15 ps margin)                185 endpoints, 251 cells resized
                                           (186 flavor), setup +15.04 ps
Hold repair (12 ps margin)                 58 endpoints, 123 buffers,
                                           hold +12.18 ps
Nets routed again                          940 freed; the router rewired
                                           the top (39,877 violations
                                           after its first pass, 1 left
                                           after the last, none in its
                                           report)
Rerouted, flow extraction                  setup -39.96 ps, hold -5.34 ps
Threshold round, setup                     27 endpoints, 203 cells one
                                           flavor faster, +15.85 ps
Threshold round, hold                      23 endpoints, 23 cells one
                                           flavor slower (20 of them the
                                           hrdata flops), +2.07 ps
Clock nets, threshold round                2 drivers made SL; dummy load
                                           clkload97 removed, 29 of 119
                                           wire pieces of its net kept
Swaps written                              228
=========================================  ==============================

The repair again judged wires that its router then replaced: the worst
endpoints after rerouting were the same key RAM read paths as in the
second closure run, at -39.96 ps against the +15.04 ps that the repair
had reached, so the margin of 15 ps did not cover the move; the threshold
round on the rerouted database did.

After the flops' swaps, the threshold session's own worst setup figure
read -574.60 ps while ``report_checks`` in the same session found no
path short; a fresh session on the written database read +15.85 ps, and
so did sign-off. The script no longer prints that figure.

Sign-off
--------

Three sign-off runs of the top judged the steps of this run
(``signoff run signoff/babol_wme.toml -j 8``, build/signoff/babol_wme):

* On the first threshold round, which made cells faster only: setup
  +15.8 ps, but hold -3.6 ps at FF on one endpoint
  (``g_counter[1].key_q[32]`` to ``g_write_data[1].data_q[32]``, whose
  capture clock arrived 90 ps late through a rerouted tree net), and one
  register clock pin at 64.1 ps at TT.
* With slower flavors for hold and the two drivers made SL: hold +4.1 ps,
  the clock pin at 62.1 ps at TT. A typical-corner session on sign-off's
  extraction showed that pin's net, ``clknet_4_9_0_u_lane_pool/
  next_clk[1]_split2``, driving a dummy load (``clkload97``) 41.6 um away
  through about 150 um of wire (204.6 ps at the load), and that no flavor
  of the driver, the load or the registers moved the pin by more than
  0.1 ps.
* With that load and its branch removed (commit 4f094b7): every check
  passed. ``signoff run signoff/babol_wme.toml --record`` gave SIGNOFF
  PASS (29 passed), and ``--release`` gave SIGNOFF PASS (30 passed,
  runs/reports/babol_wme_signoff.txt). Its worst setup path, +15.9 ps at
  SS, runs from ``cold_issued_q[0]`` to lane 1's keystream register, and
  its worst hold path, +3.1 ps at FF, between two lane counter registers
  (runs/reports/babol_wme_worst_paths.txt).

=========================================  ============================  ============================
Figure                                     Second closure run (7108721)  Third closure run (4f094b7)
=========================================  ============================  ============================
Setup, SS                                  -40.6 ps, 22 endpoints        +15.9 ps
Hold, every mode and corner                +0.2 ps                       +3.1 ps
Clock-pin slew, TT                         206.7 ps, 33 pins             56.8 ps, none over 60
Data slew over 320 ps                      1 pin at SS, 25 at FF         none
IR drop VDD / VSS / VDD_WM                 1.90 / 1.39 / 0.40 %          1.90 / 1.42 / 0.40 %
Power at the workload                      41.51 mW                      41.34 mW
Cell area                                  10,614 um2                    10,613 um2
SLVT share (make slvt-share)               0.73 %                        0.92 %
Mutants, coverage                          29/30, 19/20; 98.7 / 98.0 %   29/30, 19/20; 98.7 / 98.0 %
Flat timing (make flat-timing)             FAIL, setup -40.6 ps          PASS, setup +15.9, hold +3.1 ps
clk register skew, SS (make clock-report)  195.2 ps                      205.1 ps
=========================================  ============================  ============================

Project checks on the final databases (commit 4f094b7 and the partition's
signed-off database): flat timing PASS (runs/reports/flat_timing_summary.txt),
clamp check PASS, SLVT share PASS (0.92 % at the top, 0.64 % in the
partition), scan flush PASS (20 chains with 8,233 flops at the top, 2 with
486 in the partition), power-cycle simulation PASS (204 s), floorplan check
PASS at both levels, and the clock report FAIL at the top
(runs/reports/clock_report_babol_wme.txt): clk register skew 205.1 ps at
SS and 165.9 ps at FF, hclk 87.4 ps, against the budget of 50 ps of
section 8.1, and 263.0 ps of slew at the root buffer's input
``clkbuf_0_clk/A`` on the tree's own nets. Register clock pins stay
within 61.5 ps at SS there, and sign-off's limit of 60 ps at TT holds.

Open
----

* The clock budgets of section 8.1 at the top: three tree designs (the
  closure run, the second and this one, which kept the second's tree)
  missed the register skew budget of 50 ps by 145 to 215 ps; the ECO
  mends slew, not skew. It stands in signoff/pending as ``clock_report``.
* The repair round's router rewires the whole top, so that round's own
  timing does not hold; the threshold round that follows is what closes
  setup and hold, with about 16 ps of setup and 3 ps of hold left.
