.. ------------------------------------------------------------------------
.. second_closure.rst
.. Second closure run of the top: clock leaves and a repair ECO with cells
.. ------------------------------------------------------------------------

Second closure run of the top
=============================

The second closure run rebuilt the top from its clock tree stage on the
placement of the closure run (runs/closure_top.rst), with the RTL frozen
at 380a4d8 and the changes of commit 074dfa7. It was routed with
``make finish LEVEL=babol_wme``, repaired with ``make eco`` and judged
with ``signoff run signoff/babol_wme.toml``. The partition was not rebuilt
for it: see "Partition" below.

Causes read from the closure run
--------------------------------

Read from the closure run's routed database, its sign-off extraction
(build/signoff/babol_wme/parasitics) and its DEF:

* The hold misses of -107.3 ps at FF all sat behind the split clone
  ``clkbuf_split_11_1``. The clones of a split leaf were fed from the net
  above the leaf, and that net, ``clknet_2_2_0_u_lane_pool/next_clk[1]``,
  then ran from x = 58 to 128 um and y = 45 to 135 um, 66.7 fF on M2 to
  M7. At TT its far pins saw 470 ps of slew, and the stage to
  ``clkbuf_split_11_1`` took 213.9 ps against about 20 ps for a leaf fed
  nearby.
* The clock-pin slew misses (173.6 ps at TT on 45 pins) sat on the same
  split leaves, and on leaves of six registers spread over 46 to 54 um
  that the tree builder's clusters of 25 um left (tree stage database:
  614 leaves within 10 um, 123 within 20, 20 within 30, 13 beyond).
* The worst data slews (0.45 ns at TT, 157 pins over 320 ps at SS) were
  on nets of high fanout, such as ``u_lane_pool/net8541`` (one BUFx10 to
  87 pins over 23 x 19 um), and on long nets from a single flop, whose
  routed wire the global route's estimate had judged within the limit.
  A least-squares fit of the sign-off extraction against the routed
  lengths per layer (19,791 nets) gave 32, 33, 18, 18, 11 and 11 ohm/um
  on M2 to M7, no more than the flow's layer values: the loss came from
  the routed wires' length and detours, not from the values per um.
* The power-cycle simulation's unknown data from beat 82 came from
  datapath registers without reset, which start at X in Icarus: with the
  cells' registers started at seeded values instead, the closure run's
  netlists passed the same bench (POWER-CYCLE PASS, 183 s).

Changes
-------

* Split clones of a top-level leaf hang on the leaf buffer's own output
  (``CLOCK_SPLIT_FEED = leaf``), one level deeper, and the registers that
  the leaf keeps get a buffer of their own, so every group has the same
  depth. The builder's clusters are 20 um wide at the top.
* The macro feeds start 120 ps early at the top (``CLOCK_MACRO_HEADROOM``):
  in a first attempt of this run they took 76 to 111 ps from their tree
  net to the pin, and arrived 16 to 51 ps after their targets.
* ``make eco`` (flow/scripts/eco_repair.tcl) is the routed top's ECO in
  ``make signoff``, in place of the threshold swaps: it reads the flow's
  extraction of the routed database for both corners, cuts clock nets
  whose register clock pins see over 60 ps at SS into groups of at most
  20 um behind buffers of their own, runs ``repair_design`` with 10 %
  margins, then setup repair (5 ps margin) and hold repair (8 ps margin),
  legalises only new and changed cells, removes the wires of every net
  whose pins changed or moved and of every net on a cell that abuts a
  new, resized or moved cell in its row, and routes again. A stop of the
  router on a pin without access point (DRT-1231) frees the nets of a
  wider neighbourhood and retries, twice at most.
* ``make clock-report CLOCK_SPEF=global_route`` judges a tree on the
  globally routed database.
* The power-cycle bench starts the cells' registers at seeded values
  (``--x-init`` keeps them at X); its two bad-input tests still fail as
  they must (``make test-power-cycle-sim``: clamp outputs ``x`` while
  isolated; ``make test-power-cycle-reload``: the first edit check after
  power-up).

A first attempt of this run cut every clock wire over 25 um with
``repair_clock_nets`` ahead of the balancing: the leaves then arrived from
456.7 to 660.1 ps at the tree stage, against 419.8 to 500.5 ps without,
and the run was stopped there.

On the closure run's database the ECO reached +5.2 ps of setup and
+8.1 ps of hold before routing (414 hold buffers, 125 resized cells,
78 clock leaf buffers); its routing was stopped for memory, since it
needed 29 GB beside the flow's own detailed routing.

Partition
---------

The partition's settings leave the hook's new paths unused. Rebuilt from
its placement with the new hook (``make finish LEVEL=wme_edit
VARIANT=check``, build/flow/wme_edit-check), its final netlist and DEF
were byte-identical to those of its signed-off run (MD5 e734592c... and
d714bdc8...), so that run's SIGNOFF PASS (41bc031) stands for it.

Stages
------

Slow corner, from the flow's logs of the run (build/flow/babol_wme/logs)
and of its ECO (logs/eco_repair.log); hold at the fast corner:

=====================================  ==========================  ==========================
Stage                                  Closure run                 Second closure run
=====================================  ==========================  ==========================
Split leaves at the tree stage         21, clones on the net above 18, clones below the leaf
clk leaves after balancing             438.6 to 472.6 ps           448.4 to 485.6 ps
hclk leaves after balancing            272.8 to 287.1 ps           292.0 to 318.5 ps
Macro clock pins (target 449.1)        418.7 to 462.9 ps           450.4 to 486.1 ps
Setup, tree stage after repair         +30.2 ps                    +29.6 ps
Hold buffers, tree stage               4,805                       5,461
Global route, before repair            -181.3 ps                   -157.9 ps
Global route, after repair             +30.1 ps                    +30.1 ps
Hold buffers, global route             not recorded                1,553
Routed, flow extraction                -81.7 ps, hold -107.3 ps    -53.7 ps, hold -28.0 ps
=====================================  ==========================  ==========================

The clock report on the globally routed database (``make clock-report
CLOCK_SPEF=global_route``, build/clock_report_grt) gave clk register
arrivals of 503.8 to 690.8 ps at SS (187.0 ps of skew against the budget
of 50), hclk 82.2 ps, and ten clock nets whose register pins exceeded
60 ps at SS, the worst 151 ps on a net of the tree builder's own that
spans 76 um; the budgets of section 8.1 are not met at the top.

The ECO then cut 24 clock nets into 58 groups behind buffers of their own
(774 clock nets exceeded 60 ps at SS, 750 of them within 20 um, which
were left as they are), repaired 23 slew misses with 14 buffers, and
brought setup from -53.6 to +5.1 ps and hold from -28.0 to +8.1 ps with
88 hold buffers, before routing (flow extraction of the routed wires for
the cells that kept them, estimates for the rest).

Sign-off
--------

``signoff run signoff/babol_wme.toml -j 8 --out build/signoff/babol_wme``
on the ECO's database (commit 7108721, runs/reports/babol_wme_signoff.txt)
gave SIGNOFF FAIL: 26 checks passed, slack and record failed, clocks and
electrical stayed open:

=========================================  ============================  ============================
Figure                                     Closure run (d56f1ee)         Second closure run (7108721)
=========================================  ============================  ============================
Setup, SS                                  -30.4 ps, 17 endpoints        -40.6 ps, 22 endpoints
Hold, every mode and corner                -107.3 ps at FF, 50           +0.2 ps
Clock-pin slew, TT                         173.6 ps, 45 pins             206.7 ps, 33 pins
Data slew over 320 ps                      157 pins at SS, 551.9 ps      1 pin at SS (320.7 ps), 25 at FF (327.2 ps)
IR drop VDD / VSS / VDD_WM                 1.82 / 1.07 / 0.40 %          1.90 / 1.39 / 0.40 %
Power at the workload                      40.97 mW                      41.51 mW
Mutants, coverage                          29/30, 19/20; 98.7 / 98.0 %   29/30, 19/20; 98.7 / 98.0 %
clk register skew, SS (clock-report)       265.0 ps                      195.2 ps
Flat timing, paths across u_edit           +203.0 setup, +33.3 hold ps   +201.3 setup, +35.4 hold ps
=========================================  ============================  ============================

The worst setup path runs from key RAM 1's read data (``rd_out[141]``) to
a lane's keystream register, as in the closure run. The ECO had repaired
it to +5.1 ps with the extraction of the routed wires, but its router then
rewired the whole top: its first pass left 39,653 violations, as many as
a first routing, although only 676 nets had lost their wires. The repair
therefore judged wires that no longer exist. A router run that keeps the
untouched wires, or a second repair round on the rerouted database, is
needed; neither was run.

The worst clock-pin slew sits on ``clknet_4_15_0_u_lane_pool/next_clk[0]``,
a tree net that drives nine lane counter registers over 60 um. The tree
stage's split takes only nets of registers below a leaf buffer. The ECO's
cut flagged 774 clock nets, nearly the whole tree, where global route had
shown ten: it compared the timer's slews, which are in ps, with a limit
written in seconds, so every net counted as slow and only the span of
20 um chose the 24 nets that were cut. Why this net of 60 um was not
among them was not found. The unit is corrected in
flow/scripts/eco_repair.tcl after this run; that version has not run.

The record check failed on the hold figure, which moved from the recorded
-107.3 ps of the closure run to +0.2 ps; the figures were not recorded
again, since the top is not signed off.
