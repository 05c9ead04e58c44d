.. ------------------------------------------------------------------------
.. clean_signoff.rst
.. make signoff from a fresh clone: the partition repeats; the top's
.. clean build with the fourth tree
.. ------------------------------------------------------------------------

make signoff from a fresh clone
===============================

``make signoff`` was run in a fresh clone of commit 2d050a1 with an empty
build folder, 8 threads for the flow and 4 for each sign-off run, on this
machine, from 2026-12-26 23:16 UTC. The partition ran to SIGNOFF PASS. The
top's global route ended far short of the release run at the same stage,
and the run was stopped there on purpose at 00:56, during detailed
routing, since the rest of it (about four hours) could not close the top
from that state. Commit 2d050a1 holds the same flow, constraints and RTL
as release 1.0 (4f094b7); it differs only in the order in which
``make signoff`` runs its steps and in documents.

Stage databases against the release build
-----------------------------------------

Each stage's log gives the first 20 hex digits of its database's SHA-1.
The release build is the one that the sign-off records of release 1.0
name (build/flow/wme_edit, build/flow/babol_wme).

========================  ============================  ============================  ===============
Level, stages             Clean run                     Release build                 Duration here
========================  ============================  ============================  ===============
wme_edit, 1_synth to      every stage identical         (same)                        about 13 min
6_report
wme_edit views and        SIGNOFF PASS (27 passed),     SIGNOFF PASS (release run)    16 min from the
sign-off                  setup +64.0 ps SS, hold                                     start
                          +12.3 ps FF
babol_wme 2_1 to 3_2      identical                     (same)                        3 min
(floorplan, I/O)
babol_wme 3_3_place_gp    fe136e9de0309633d43a          7a25aa8ca8dc5e23aa76          6 min
babol_wme 3_5_place_dp    b2d9d8c35c0cafe497ee          794a0b0fa5a955049c37          2.5 min
babol_wme 4_1_cts         3f299d281536f1b2e769          5fa9c802e68779372227          14 min
babol_wme 5_1_grt         e2da52d4acd730cd8436          90f25f9549932b018931          47 min
========================  ============================  ============================  ===============

Why the top's placement differs
-------------------------------

The release build's placement was not made by the committed recipe from
the committed inputs. Its logs show global placement, resizing and
detailed placement at 07:43 to 07:45 on 2026-12-26, while the
partition's timing views that the top reads were written at 07:58 from
the partition's new routed database. The top's timing-driven placement
had read the partition's previous views, and make did not redo it when
the views changed, because the flow tracked its netlists, databases and
hook scripts but not the partition's views. A later global placement in
the same folder (08:36) was stopped part way: its log ends without a
database, and the folder's 3_3_place_gp.odb (7a25aa8ca8dc5e23aa76) is not
the one that its 3_4 and 3_5 logs read.

Global placement repeats: a second run of it from the clean run's
3_2_place_iop.odb, at 4 threads instead of 8 and with the release
build's older pin stub (the partition's area in the stub differs, 1,473
against 3,267 um2), gave the clean run's database exactly
(fe136e9de0309633d43a).

flow/stages.mk now makes the partition's pin stub an input of the top's
synthesis, and its LEF and timing views inputs of the top's floorplan, so
that a change of their content redoes the top from there
(``make -n -W build/flow/wme_edit/abstract/wme_edit_slow.lib`` on the top's
3_place.odb lists every stage from 2_1_floorplan).

The top at the tree stage and at global route
---------------------------------------------

From the flow's logs (4_1_cts.log, 5_1_grt.log) of both builds:

===============================  ======================  ======================
Figure                           Clean run               Release build
===============================  ======================  ======================
Tree stage, worst setup          +29.63 ps               +29.62 ps
Tree stage, worst hold           +8.61 ps                +8.58 ps
Hold buffers, tree stage         5,535                   5,461
Global route, setup before       -163.3 ps, 717          -157.9 ps, 377
repair (SLACK_MARGIN 30 ps)      endpoints               endpoints
Global route, setup after        -88.9 ps, 196           +30.1 ps (margin
repair                           endpoints, RSZ-0062     reached), 0
Global route, hold before        -158.8 ps               -116.8 ps
repair (margin 15 ps)
Global route, hold after repair  -111.5 ps, RSZ-0064     +15.0 ps (margin
                                                         reached)
Hold buffers, global route       352                     1,553
===============================  ======================  ======================

The two trees looked alike at the tree stage, where the flow judges them
with placement wires and its M5 clock wire model, and parted at global
route.

Cause, read at global route
---------------------------

The clean run's tree database was routed globally again in a separate
session with the flow's own settings and timed at SS and FF with the
guides' parasitics (the session's script and database stayed outside the
repository):

* The worst setup path (-169.2 ps before repair) runs from the input
  port ``s_axis_tvalid`` to key RAM 1's ``addr_in[1]``. Its input delay is
  taken against ``-reference_pin u_lane_pool/g_counter[1].next_q[118]$_DFFE_PP_/CLK``,
  the register that ``at_mean_arrival`` found nearest the clk mean when
  the tree stage read the constraints. That register sits on the gated
  branch ``next_clk[1]``: root, leaf buffer, the clock gate
  ``g_counter[1].u_gate_next``, then four BUFx12 levels whose nets span 60
  to 86 um (``clknet_2_2_0_u_lane_pool/next_clk[1]`` 86.2 um half
  perimeter). With the guides' wires it arrives at 680.2 ps at SS, while
  key RAM 1's clock pin arrives at 461.0 ps. The release build's tree
  stage chose ``u_ingress/map_ready_q[25]``, a register on a free branch.
* The worst hold path (-136.2 ps at FF) runs from
  ``g_counter[1].base_q[17]`` (clock at 274.3 ps, branch ``load_clk``) to
  the scan input of ``g_counter[1].next_q[127]`` (clock at 480.0 ps,
  branch ``next_clk[1]``, through a split leaf whose net spans 59 um).

So both misses come from one gated branch that arrives about 200 ps after
the others once its wires are routed. Section 8.1's skew budget (50 ps)
is the figure that would have kept the release closure from depending on
which register the tree stage picked as reference; it is still missed
(signoff/pending, clock_report).

What stands
-----------

* The partition repeats bit for bit from the committed files and signs
  off.
* Release 1.0's top databases signed off, but the committed recipe does
  not rebuild them: a clean ``make signoff`` of the top was not shown to
  pass. This stays open; its cause is the tree's skew at global route and
  the reference pin that the port budgets follow.

Trial: port budgets picked again at global route
------------------------------------------------

flow/scripts/global_route_pre.tcl (PRE_GLOBAL_ROUTE_TCL of the top) reads
the constraints again once the guides' parasitics are estimated, just
before the global-route stage's own repair, so that ``at_mean_arrival``
picks its register with the wires that the repair judges. The stage was
run on the clean run's tree database (4_cts.odb of 2d050a1, which this
hook does not change) with ``do-5_1_grt`` at 8 threads, outside the
repository's build folder:

===============================  ======================  ======================
Figure                           Clean run               With the hook
===============================  ======================  ======================
clk reference register           g_counter[1]            g_counter[0]
                                 .next_q[118]            .next_q[65]
Setup before repair              -163.3 ps, 717          -152.1 ps, 595
                                 endpoints               endpoints
Setup after repair (margin 30)   -88.9 ps, 196           +29.9 ps, 1 endpoint
                                 endpoints               inside the margin
Hold after repair (margin 15)    -111.5 ps, RSZ-0064     -111.4 ps, RSZ-0064
Hold buffers, global route       352                     308
Stage time                       47 min                  37 min
===============================  ======================  ======================

The worst setup path is again a lane's keystream register, as in the
release build. Hold is unchanged: 31 endpoints stay below zero with the
guides' parasitics, all but one of them scan inputs of
``g_counter[1]``'s registers, the worst ``next_q[127]/SI`` at -109.4 ps
(launch on the ``load_clk`` branch at 276.2 ps at FF, capture on
``next_clk[1]`` at 480.0 ps), with 856.4 ps of setup slack on the same
path. A second ``repair_timing -hold`` on that database took the worst
to -87.3 ps with 182 more buffers and left setup at +0.1 ps: hold
buffers do not cure a branch that arrives 200 ps late. The hook stays
in the flow; the hold misses wait for a tree whose skew meets section
8.1 at global route.

Where the tree and the router part
----------------------------------

The database has the clock layer range M4 to M7 (``getMinLayerForClock``
4 on the tree database), and the tree stage balances with a clock wire
model of M5 (19 ohm/um, flow/scripts/clock_tree_pre.tcl). The global
router applies the clock range only to clock nets that drive no register:
a leaf net is routed on the signal layers from M2. In the trial's
global route, the leaf net that clocks ``g_counter[1].next_q[127]``
(``clknet_4_9_0_u_lane_pool/next_clk[1]_split1``, six pins over 9 by
17 um) had every guide on M1 to M3, none above. M2 and M3 carry 46 and
36 ohm/um in the platform's values and are the busiest layers (43 % and
34 % of their capacity in the clean run's global route), so a leaf's
delay at global route exceeds the tree stage's estimate, and more so the
wider its sinks spread. Leaf nets made by the flow's own split span up
to 59 um (``clknet_4_9_0_u_lane_pool/next_clk[1]_split2``, three sinks),
since the split bounds a leaf along its longer side only. This, with the
branches' own long nets, is why the tree stage's skew does not predict
the routed one. Not yet tried: leaves bounded in both directions, a
leaf wire model of the signal layers at the tree stage, and balancing on
the global router's wires.

Trial: the fourth tree on the clean placement
---------------------------------------------

Trial 1 of runs/clock_skew_cause.rst (port buffers to the root, macro
feeds on a tap buffer, branch and cluster limit 8) was run on the clean
run's placement (3_place.odb of 2d050a1) with the global-route hook
above: ``do-4_1_cts`` and ``do-5_1_grt`` at 8 threads, outside the
repository's build folder, judged by ``make clock-report`` with
``CLOCK_SPEF=estimate`` on the tree database and ``global_route`` on the
globally routed one:

=================================  ======================  ======================
Figure                             Old tree, with the      Fourth tree, with the
                                   hook                    hook
=================================  ======================  ======================
Tree stage, worst setup / hold     +29.6 / +8.6 ps         +30.4 / +14.5 ps
Hold buffers, tree stage           5,535                   3,837
clk / hclk skew at the tree stage  not measured            70.8 / 46.0 ps SS,
                                                           74.7 / 44.0 ps FF
Global route, setup after repair   +29.9 ps (margin 30)    +18.3 ps, 3 endpoints
                                                           inside the margin
Global route, hold after repair    -111.4 ps, 31           +15.0 ps (margin met)
(margin 15)                        endpoints below 0
Hold buffers, global route         308                     441
clk / hclk skew at global route    not measured            114.8 / 92.6 ps SS,
                                                           101.0 / 79.4 ps FF
Worst register clock-pin slew,     not measured            309.3 ps at
global route, SS                                           g_counter[1].next_q[102]
Stage time, global route           37 min                  21 min
=================================  ======================  ======================

The fourth tree meets hold at global route with 441 buffers where the
old one stopped at -111.4 ps, and keeps setup positive, so it is the
top's tree from here on. It still misses the skew budget (section 8.1)
by about 65 ps for clk and 43 ps for hclk at SS; the late registers are
again gated lane-pool registers behind detoured leaf nets, whose slew the
ECO's repair round cuts. It was not routed in detail in this trial.

Clean run of e0f79ff: the fourth tree routed and signed off
-----------------------------------------------------------

``make signoff`` was run in a fresh clone of commit e0f79ff (the fourth
tree and the global-route budget hook in the flow) with an empty build
folder, 8 threads for the flow and 4 for each sign-off run, from
2026-12-27 04:03 UTC. It was stopped at 04:20 by the end of a working
session, in the top's grid stage, and started again with the same
command in the same folder at 04:49; make redid the stage that had been
cut off. The top's sign-off ended at 10:27.

Stages, from the logs' database hashes and reports:

=============================  ================================================
Stage                          Result
=============================  ================================================
wme_edit, 1_synth to 6_report  every stage identical to the release build
wme_edit sign-off              SIGNOFF PASS (27 passed)
babol_wme, 2_1 to 3_5          identical to the earlier clean run of 2d050a1
babol_wme 4_1_cts              identical to the fourth tree's trial
                               (2b45b7bfc80eea5b86b7), 12 min 55 s, 3,837 hold
                               buffers
babol_wme 5_1_grt              log identical to the trial's apart from paths
                               and run times (441 hold buffers, the same
                               repair); the database hash differs
                               (5b8d32b2 against fccb7d93), which was not
                               read further; 20 min 55 s
babol_wme 5_2_route            0 violations after 1 h 51 min (30.3 GB); the
                               flow's extraction gives -87.1 ps setup at SS
                               and -30.7 ps hold at FF
make eco, repair round         6 clock nets over 60 ps cut behind 10 leaf
                               buffers; 70 slew violations (6 resized, 56
                               buffers); setup -48.1 to +15.0 ps; 235 hold
                               buffers, hold +12.0 ps; 1,054 nets rerouted,
                               0 violations; after rerouting -23.1 ps setup
                               and +1.4 ps hold
make eco, threshold round      136 cells one flavor faster, 2 slower (138
                               swaps, no wire rerouted): +10.3 ps setup,
                               +3.3 ps hold in the flow's extraction
=============================  ================================================

The routed database's worst setup path (flow extraction, before the ECO)
runs from ``u_lane_pool/plan_key_q[1]`` through a buffer tree of 12, 25,
65, 46 and 93 fanout to lane 1's ``keystream[93]``: 176 ps reach the
first gate over the 93-sink net's wire, and the capture clock comes
25 ps before the launch clock. The worst hold endpoints are scan inputs.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/babol_wme.toml`` (build/signoff/babol_wme of the
clean clone) gave SIGNOFF FAIL, with 27 checks passed and two failed:

* record: power 43.447 mW against the recorded 41.344 mW (release
  1.0), outside the 2 % band. Every other recorded figure stayed inside
  its band: setup +10.3 ps, hold +8.5 ps, cell area 10,587 um2, wire
  length 606,690 um.
* rtl: 3 of 6 items passed. It reported 21 registers of the RTL without
  a partner in the netlist (``passed_context[0]`` to ``[5]``,
  ``table_done``, ``beat_first``, ``beat_valid``, ``hrdata`` bits and
  others), and through them 537 registers' next states, six ``hrdata``
  outputs and two partition inputs as different. The same check passed
  on release 1.0's databases. The names around these registers are the
  same in both final netlists (for example ``table_write$_SDFF_PN0_``
  drives ``table_done`` through an inverter in both). The check ran
  for 2,937 s against 1,743 s in the release run, beside the project's
  checks and a second sign-off run on the same machine.

The figures of the passing checks:

=====================================  ==========================================
Figure                                 Clean run of e0f79ff
=====================================  ==========================================
Setup, SS                              +10.3 ps (key RAM 1 read data to lane 1's
                                       keystream[63])
Hold, FF                               +8.5 ps (a scan input of g_counter[1])
Clock-pin slew, TT                     52.9 ps at worst, 0 of 7,749 pins over 60
Data slew, SS                          305.6 ps at worst, no pin over 320
IR drop                                VDD 2.024 %, VSS 1.106 %, VDD_WM 0.403 %
                                       (limit 2.1 %)
Power, workload at TT                  43.45 mW
Coverage                               98.7 % lines, 98.0 % branches
Mutants                                29 of 30, 19 of 20 in control
Hold buffers                           4,727 in the final database, against
                                       7,137 in release 1.0's; the stages'
                                       logs report 3,837 (tree stage), 441
                                       (global route) and 235 (ECO)
=====================================  ==========================================

Project checks on the clean run's databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan checks of both levels, clamp, SLVT share (0.75 % at the
top, 0.64 % in the partition), the partition's clock report, scan flush
(20 chains, 8,233 flops at the top; 2 chains, 486 flops in the
partition), reset, power-cycle and views passed. The top's clock report
failed as expected (signoff/pending, clock_report): clk register skew
123.5 ps at SS and 98.9 ps at FF, hclk 100.1 and 86.6 ps, against 50;
two macro clock pins just outside their window at SS (the head register
file's ``rclk`` at -51.0 ps and key RAM 0 at -57.2 ps from the register
mean, window -50 to +25 ps); tree slew 212.7 ps at ``clkbuf_delay_62/A``,
56 of 12,209 tree pins over 60 ps at SS.

Flat timing failed in the recipe of e0f79ff, which ran it beside the
top's sign-off: that run empties its folder first, and flat timing found
no netlist there (``FLAT_TOP_NETLIST: no file``). The recipe now runs it
after both sign-off runs (commit 4b7aab5). ``make flat-timing`` run on the
same build once both sign-off runs had ended passed in every mode and
corner: setup +10.3 ps at SS, hold +8.5 ps at FF, paths across ``u_edit``
+186.1 ps setup and +37.9 ps hold at worst
(runs/reports/flat_timing_summary_clean.txt).

The rtl check again, alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/babol_wme.toml --only rtl -j 4`` on the same build
(a second clone of e0f79ff whose build folder is the clean run's, with
its own ``--out``) gave PASS, 6 of 6 items, in 172 s, with no point left
unproved. So the same check on the same databases failed in the full
run (2,937 s, beside the project's checks and another sign-off run) and
passed alone. A second full run on the same build,
``signoff run signoff/babol_wme.toml --record -j 2`` with its own
``--out``, started to renew the power record, failed rtl the same way
(3 of 6 items, 537 next states, 5,026 s); its other checks up to then
passed, and it had not ended when this record was written. So the full
run fails rtl on these databases each time and the check alone passes;
in release 1.0 the full run passed it. Which netlist or step differs
between the two ways of running the check was not read, and no small
case shows the command wrong, so the full run's FAIL stands as the
result (signoff/pending, row clean_signoff).

The rtl check under load
~~~~~~~~~~~~~~~~~~~~~~~~

The check's own folders were read from outside (file times, the
Yosys scripts it wrote, the ABC command lines, report.json), on the
clean run's build; nothing of the command was changed or wrapped. Each
run below had its own ``--out``; the last five ran beside the flow runs
of the next tree (8 and 4 threads):

================================  ======  ========  ==========================
Run (``signoff run ... -j N``)    Result  rtl time  rtl's last ABC call
================================  ======  ========  ==========================
full run of ``make signoff``      FAIL    2,937 s   ``-C 100``, after a third
(-j 4)                                              reading (read_slang,
                                                    optimised)
full run, ``--record -j 2``       FAIL    5,026 s   same
``--only rtl -j 4``               PASS    172 s     one call, ``-C 3000``
same, again                       PASS    168 s     one call, ``-C 3000``
``--only rtl,equiv -j 2``         PASS    161 s     one call, ``-C 3000``
``--only rtl,mutants -j 4``       PASS    145 s     one call, ``-C 3000``
``--only lock,design,rtl -j 4``   PASS    169 s     one call, ``-C 3000``
``--only rtl,drc -j 2``           PASS    1,259 s   many calls, ``-C 100``
================================  ======  ========  ==========================

In both full runs the check wrote its first two readings within two
minutes of its start, and its third reading (read_slang with Yosys's
optimisation) 39 and 48 minutes after it. With that reading, 21
registers of the RTL, such as ``passed_context``, had no partner, and
the check's note puts every difference through them. Beside drc alone, the check took the same slow path of
many ABC calls at the lower conflict limit and still finished its first
reading's proof in 21 minutes. So on these databases the check passes
wherever its first reading's proof can end, and the full runs ended it
at about 40 minutes with ``patience = 4``. The top's patience is now 12
(signoff/babol_wme.toml), which multiplies each time-out; whether the
first reading then ends inside it in a full run is shown only by the
next full run.

Run of 1d72ccd: the fifth tree routed
-------------------------------------

``make signoff`` was run in a clone of commit 1d72ccd (the clock balance
on the kept global route switched on, trial 6 of
runs/clock_skew_cause.rst) from 2026-12-27 11:32 UTC, 8 threads for the
flow and 4 for each sign-off run. To save about an hour, its build
folder was seeded with the clean run of
e0f79ff's: the partition's whole flow and the top's stages up to the
tree stage (4_1_cts), whose inputs are the same in content apart from a
comment header in the partition's pin stub and options that are off
(``CLOCK_GATE_SPLIT``); the clone's files were dated before the seeded
databases, so make kept them. It is therefore not a run from an empty
build folder. Before its sign-off step the clone was moved to commit
b4f7341, which changes the top's sign-off patience and adds an option
that is off there (``CLOCK_RECENTRE``).

==============================  ================================================
Stage                           Result
==============================  ================================================
wme_edit flow                   seeded; the GDS merge ran again (3 s)
wme_edit views and sign-off     SIGNOFF PASS (27 passed, 375 s)
babol_wme 4_1_cts               seeded (2b45b7bfc80eea5b86b7, the clean run's)
babol_wme 5_1_grt               31 min 25 s; the balance removed 17 delay
                                buffers, moved 10 sinks, rebuilt 4 leaves and
                                added 85 delay buffers, as in trial 6; setup
                                +30.2 ps, hold +6.0 ps; clk skew 48.4 ps at SS
                                and 53.0 ps at FF, hclk 38.2 and 31.7 ps
                                (``make clock-report CLOCK_SPEF=global_route``)
babol_wme 5_2_route             0 violations after 1 h 55 min (30.2 GB); with
                                the flow's extraction -24.6 ps setup (34
                                endpoints, 33 of them lane 1's ``keystream``)
                                and -5.5 ps hold (3 endpoints), against -87.1
                                and -30.7 ps for the fourth tree
make eco, repair round          2 clock nets over 60 ps cut behind 3 leaf
                                buffers, 53 buffers in 57 nets, 103 hold
                                buffers: setup +15.0 ps and hold +12.0 ps
                                before the router's second pass, which
                                began from 38,532 violations over the whole
                                top (553 nets had lost their wires);
                                -49.4 ps setup and +9.3 ps hold after it
                                (about 1 h 30 min in all)
make eco, threshold round       303 cells one flavor faster: setup +10.05 ps,
                                hold +9.31 ps, no register clock pin over 60
                                ps at SS (flow extraction)
Final database                  4,906 hold buffers; SLVT 0.94 % of the top's
                                cells (``make slvt-share``)
==============================  ================================================

The run used the recipe of 1d72ccd, whose ``make eco`` still ran the
repair round first. Its project checks on the final databases (the
recipe's ``layout-checks``): both floorplan checks, clamp, SLVT share,
the partition's clock report, scan flush (20 chains, 8,233 flops; 2
chains, 486 flops), reset, power-cycle and views passed; the top's clock
report failed, at every mode, on its budgets:

=================================  ================  ================
``make clock-report``, top         Fourth tree       Fifth tree
=================================  ================  ================
clk register skew, SS / FF (ps)    123.5 / 98.9      59.0 / 59.8
hclk register skew, SS / FF (ps)   100.1 / 86.6      41.5 / 34.4
Worst register clock-pin slew, SS  not read          56.4 ps
Tree pins over 60 ps, SS           56 (212.7 ps)     29 (159.3 ps at
                                                     ``clkbuf_leaf_35``
                                                     of ``load_clk``)
Block clock pins from the mean     down to -57.2     -28.4 to +1.3 ps
                                   ps, two outside
=================================  ================  ================

The threshold round alone, run on the routed database (``eco_vt.tcl``
with its output in a scratch folder, outside the repository), made two
clock leaf drivers and 487 cells on setup paths one flavor faster and 10
cells on hold paths one slower (499 swaps): setup +12.05 ps and hold
-3.05 ps,
with 7 register clock pins over 60 ps at SS (worst 225.3 ps at
``g_counter[1].next_q[104]/CLK``, a leaf of section 9 of
runs/clock_skew_cause.rst). That database, finished with the flow's own
report and GDS in a scratch clone, gives in ``make clock-report``
(func_on, flow extraction) 61.2 ps of clk register skew at SS and 60.0
ps at FF (465.6 to 526.8 ps at SS), 40.9 and 33.8 ps for hclk, 36 tree
pins over 60 ps at SS (worst 225.3 ps at that pin) and the seven block
clock pins from -28.6 to +1.7 ps of the register mean: the clk skew of
the fourth tree's final database was 123.5 and 98.9 ps
(runs/reports/babol_wme_fifth_tree_clock.txt; layout picture
runs/babol_wme_fifth_tree_routed.png). Its sign-off was
started beside the repair round's router and stopped after seven checks
had passed, when the machine's free memory fell under 3 GB. ``make eco`` now starts with that round on
the routed database and runs the repair round, with its second pass of
the router, only where setup or hold is still below zero after it.

Sign-off of the fifth tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The recipe's own ``signoff run signoff/babol_wme.toml -j 4`` in that run
(patience 12) gave SIGNOFF FAIL with 28 checks passed and one failed,
record: power 43.485 mW against the 41.344 mW of runs/signoff.csv,
release 1.0's figure. The rtl check passed on its first reading in the
full run (7,834 next states, 60 outputs and 1,077 macro inputs proved).
The record's power figure was then renewed from the same databases with
``signoff run signoff/babol_wme.toml --only power --record -j 4`` (its
own ``--out``; 43.4852 mW), as the command's help asks after a change
that moves a figure. Flat timing (``make flat-timing``, run by the recipe
after both sign-off runs) passed in every mode and corner.

=====================================  ==========================================
Figure (sign-off, run of 1d72ccd)      Value
=====================================  ==========================================
Setup, SS                              +0.4 ps (``s_axis_tuser[5]`` to the local
                                       keystream buffer's head register file)
Hold, FF                               +9.3 ps (lane 1 write data to key RAM 1)
Clock-pin slew, TT                     51.6 ps at worst, 0 of 7,749 pins over 60
Port skew, SS                          14.2 ps clk, 22.5 ps hclk
IR drop                                VDD 2.06 %, VSS 1.11 %, VDD_WM 0.40 %
                                       (limit 2.1 %)
Power, workload at TT                  43.49 mW
Coverage                               98.7 % lines, 98.0 % branches
Mutants                                29 of 30, 19 of 20 in control
Cell area, wire                        10,607 um2, 604,868 um
Flat timing                            setup +1.7 ps at SS, hold +9.3 ps at FF;
                                       across ``u_edit`` +183.4 and +31.5 ps
=====================================  ==========================================

A second ``signoff run signoff/babol_wme.toml -j 4`` on the same
databases (its own ``--out``, 38 min), with the renewed record, gave
SIGNOFF PASS: 29 checks passed, rtl and record among them
(runs/reports/babol_wme_fifth_tree_signoff_second.txt). These databases
come from a seeded build and from the recipe of b4f7341, so they are not
the one ``make signoff`` from an empty build folder that closure asks
for.

The setup margin at SS is thin: the worst path runs from the input port
``s_axis_tuser[5]`` to ``raddr_in[5]`` of the keystream buffer's head
register file. Excerpts: runs/reports/babol_wme_fifth_tree_signoff.txt,
runs/reports/babol_wme_fifth_tree_worst_paths.txt and
runs/reports/flat_timing_summary_fifth_tree.txt; layout picture
runs/babol_wme_fifth_tree_final.png.

Run of 99dd128: the sixth tree
------------------------------

A clean ``make signoff`` of c9a0377 was started at 17:30 UTC on
2026-12-27 from an empty build folder and stopped in the top's detailed
routing once the chain order by leaf and the hold delay cells came in
(runs/clock_balance.rst, trials 10 and 11). ``make signoff`` was then run
in a clone of 99dd128, 8 threads for the flow and 4 for each sign-off
run, in the build folder of trial 11: the partition's whole flow, the
top's placement from trial 8 (the clean placement of e0f79ff, whose
inputs the recipe has not changed since) and trial 11's tree and global
route stages, run with 3 threads. It is therefore not a run from an empty
build folder, and the top's tree and global route would not repeat at 8
threads. Its ``make eco`` read the Makefile and flow/scripts/eco_vt.tcl
of 618d81b (the repair round also where a register clock pin is over
``ECO_CLOCK_SLEW``); here setup (-8.96 ps) and the clock pin slew
(117.8 ps) each called the repair round. It has
neither the repeaters of 19b0df6 nor the later record files.

==============================  ================================================
Stage                           Result
==============================  ================================================
wme_edit views and sign-off     SIGNOFF PASS (27 passed)
babol_wme 4_1_cts, 5_1_grt      trial 11: 1,090 hold cells at the tree stage,
                                1,290 at global route; setup +29.5 ps, hold
                                +15.1 ps; clk 46.3 / 42.2 ps and hclk 41.2 /
                                33.3 ps at SS / FF, 38 tree pins over 60 ps
babol_wme 5_2_route             0 violations after 79 min (29.3 GB); with the
                                flow's extraction -37.6 ps setup and +9.2 ps
                                hold; 1,290 hold cells
make eco, threshold round on    645 cells one flavor faster: setup -8.96 ps,
the routed top                  hold +9.20 ps, worst register clock pin
                                117.8 ps at SS; the repair round follows
make eco, repair round          3 clock nets over 60 ps cut behind 7 leaf
                                buffers, 4 hold buffers, 442 nets routed
                                again: +15.0 ps setup and +12.4 ps hold before
                                the router, which began from 37,645 violations
                                and ended with none (about 75 min in all)
make eco, threshold round       114 cells one flavor faster; no register
                                clock pin over 60 ps at SS (flow extraction)
==============================  ================================================

``make clock-report`` on the final database (flow extraction): clk
register skew 64.1 ps at SS and 48.2 ps at FF, hclk 36.1 and 28.3 ps,
the worst register clock pin 41.2 ps at SS, every block clock pin inside
its window, and 34 tree pins over 60 ps at SS, the worst 176.4 ps at
``clkbuf_leaf_31_u_lane_pool/load_clk/A``: the long lane pool nets that
the repeaters of trial 15 (runs/clock_skew_cause.rst, section 11) cut,
which this run does not have.

The threshold round's own closing figure for setup is the one that
flow/scripts/eco_vt.tcl already calls untrustworthy after flops change
flavor (-357.56 ps after the repair round here, where the session's last
report gave +1.16 ps); ``make eco`` decides on the same kind of figure
after the first threshold round. Its -8.96 ps here agrees with that
session's last report (-9.42 ps after round 1), but the decision rests on
a figure that a fresh session does not check; this is listed as a
weakness of the conditional ECO.

Sign-off and checks of the final databases (runs/reports/babol_wme_sixth_tree_signoff.txt,
runs/reports/babol_wme_sixth_tree_clock.txt, runs/reports/flat_timing_summary_sixth_tree.txt;
layout picture runs/babol_wme_sixth_tree_final.png):

=====================================  ==========================================
Figure                                 Sixth tree, final databases
=====================================  ==========================================
wme_edit                               SIGNOFF PASS, 27 checks
babol_wme                              SIGNOFF FAIL on record alone: 28 checks
                                       passed, rtl, drc and slack among them;
                                       cell area 10,395 um2 against 10,613
                                       recorded (2 % is 212)
Setup, SS / hold, FF                   +1.2 ps / +6.9 ps
Power, workload at TT                  43.43 mW (43.49 recorded)
Wire                                   611,210 um
Hold cells in the final database       1,294 (1,292 HB4xp67, 2 BUFx2)
Flat timing                            PASS: setup +1.2 ps at SS, hold +6.9 ps
                                       at FF; across ``u_edit`` +195.1 and
                                       +37.8 ps
Project checks                         floorplan (both levels), clamp, SLVT
                                       share, the partition's clock report,
                                       scan flush (20 chains, 8,233 flops at
                                       the top; 2 chains, 486 flops), reset,
                                       power cycle and views PASS; the top's
                                       clock report FAIL (above)
Time                                   3 h 56 min from the top's detailed
                                       routing to the end of flat timing; the
                                       top's sign-off 42 min
=====================================  ==========================================

The cell area fell with the hold cells (1,294 against 4,906), so the
record was renewed from this run with ``signoff run signoff/babol_wme.toml
--only placement --record`` (its own ``--out``): runs/signoff.csv now
holds 10,394.9 um2. No second sign-off run of these databases was made.

Run of 6d9a1be: from an empty build folder
------------------------------------------

``make signoff`` of 6d9a1be was run in a fresh clone with an empty build
folder, started at 23:25 UTC on 2026-12-27, 8 threads for the flow and 4
for each sign-off run. It has the whole present recipe: the chains
stitched again by leaf, the hold delay cells, the repeaters of 19b0df6
and the ECO's clock slew trigger of 618d81b. The ECO decision of
bb79a6b, which reads slack.txt in a session of its own
(flow/scripts/eco_slack.tcl), came while the run stood in its repair
round: on a copy of this run's threshold round database it read the
same figures as the swap session (-9.47 ps, +4.48 ps, 114.10 ps), so it
would have taken the same branch.

==============================  ================================================
Stage                           Result
==============================  ================================================
wme_edit views and sign-off     SIGNOFF PASS (27 passed)
babol_wme 4_1_cts               1,090 hold cells; setup +30.7 ps, hold +15.0 ps
babol_wme 5_1_grt               26 repeaters on slow tree nets (as trial 15),
                                21 buffers and 46 hold cells by the repair;
                                setup +26.9 ps, hold +15.0 ps, the figures
                                of trial 15
babol_wme 5_2_route             0 violations after 80 min (29.7 GB peak);
                                with the flow's extraction -30.65 ps setup
                                and +4.48 ps hold
make eco, threshold round on    420 cells one flavor faster (422 swaps):
the routed top                  setup -9.47 ps, hold +4.48 ps, worst
                                register clock pin 114.1 ps at SS
                                (``u_lane_pool/g_write_data[0].data_q[232]``);
                                the repair round follows
make eco, repair round          2 clock nets over 60 ps cut behind 4 leaf
                                buffers, 56 buffers by the design repair, 22
                                hold buffers, 509 nets routed again: +9.94 ps
                                setup and +12.01 ps hold before the router,
                                which began from 38,288 violations and ended
                                with none after 106 min (32.3 GB peak)
make eco, threshold round       256 cells one flavor faster; worst register
                                clock pin 49.9 ps at SS (flow extraction)
==============================  ================================================

``make clock-report`` on the final database (flow extraction): clk
register skew 62.6 ps at SS and 46.6 ps at FF, hclk 36.9 and 30.7 ps,
the worst register clock pin 38.6 ps at SS (49.9 ps on hclk), every
block clock pin inside its window, and 9 of 12,385 tree pins over 60 ps
at SS, the worst 128.3 ps at ``clkbuf_4_15_0_u_lane_pool/load_clk/A``.
The repeaters cut the sixth tree's 34 slow tree pins to 9 and its worst
from 176.4 to 128.3 ps, but the clk skew at SS stays over the budget
(64.1 ps before, 62.6 ps now; 47.5 ps at global route in trial 15).

Sign-off of the final databases (runs/reports/babol_wme_clean_6d9a1be_signoff.txt,
runs/reports/babol_wme_clean_6d9a1be_worst_paths.txt,
runs/reports/babol_wme_clean_6d9a1be_clock.txt;
layout pictures
runs/babol_wme_clean_6d9a1be_final.png; the partition's picture
runs/wme_edit_final.png came out byte for byte the same):

=====================================  ==========================================
Figure                                 Run of 6d9a1be, final databases
=====================================  ==========================================
wme_edit                               SIGNOFF PASS, 27 checks
babol_wme                              SIGNOFF FAIL on slack, electrical, rtl and
                                       record (setup slack -5.8 ps against
                                       15.9 ps recorded); 25 checks passed,
                                       drc, gatesim, mutants and goals among
                                       them
Setup, SS                              -5.8 ps on 1 of 16,435 endpoints
                                       (func_on, func_off, mbist):
                                       ``g_key_ram[1]`` ``rd_out[140]`` to
                                       ``g_lane[1].u_lane/keystream[36]``
Data slew                              26 pins over 320 ps at SS, 29 at TT,
                                       36 at FF; worst 328.1 ps at
                                       ``u_lane_pool/_22943_/A1``
Hold, FF                               +3.0 ps
Power, workload at TT                  43.45 mW
Cell area / wire                       10,400 um2 / 610,740 um
rtl                                    537 of 7,817 registers' next states,
                                       6 of 60 outputs (``hrdata[19]`` and
                                       others) and 2 macro inputs
                                       (``u_edit/beat_first``,
                                       ``beat_valid``) differ from the RTL
Flat timing                            FAIL: setup -5.8 ps at SS (func_on,
                                       func_off, mbist; the endpoint above),
                                       hold +3.0 ps at FF; paths across
                                       ``u_edit`` keep +192.5 ps setup and
                                       +37.1 ps hold (run alone after the
                                       recipe's own run was stopped;
                                       runs/reports/flat_timing_summary_clean_6d9a1be.txt)
Project checks                         floorplan (both levels), clamp, SLVT
                                       share, the partition's clock report,
                                       scan flush (20 chains, 8,233 flops at
                                       the top; 2 chains, 486 flops), reset,
                                       power cycle and views PASS; the top's
                                       clock report FAIL (above)
Time                                   5 h 49 min from the start to the top's
                                       drc check; the ECO's repair round
                                       114 min, its detailed routing 106
=====================================  ==========================================

Both misses are the ECO's. The setup path: a fresh session on a copy of
the final database with the flow's extraction (flow/scripts/eco_slack.tcl
of bb79a6b) reads -5.81 ps and hold +2.95 ps, sign-off's figure to the
hundredth; the last threshold round had closed its own session at
-356.31 ps, the figure that does not hold after flop swaps, and found no
faster flavor of the same size left on the failing path (round 3: 2
endpoints within 10 ps, no cell swapped). ``make eco`` runs nothing after
that round, so a miss that the swaps cannot mend stays. The slew: all 26
pins are loads of ``u_lane_pool/net10429``, 94 pins over a box of 10 by
17 um behind one BUFx10 (``place10454``) that placement's repair set.
Read again with the flow's extraction in fresh sessions on copies of the
three databases (the same reading as eco_slack.tcl, with
``report_check_types -max_slew``), the net's worst load sees 227.3 ps
after detailed routing, 347.5 ps after the repair round and 348.7 ps on
the final database, against 320 ps; sign-off's extraction gives 328.1
ps. The driver's output slew is 80 to 88 ps in each, the net's wire
capacitance 15.7 and 15.9 fF and its pin capacitance the same: the
repair round's router, which routes every net of the top again (its
first iteration covers the whole die, as in the flow's own routing:
38,288 violations against 37,580), gave the net a more resistive route.
The repair round's design repair read the net before that routing, at
227 ps, and did not touch it; the last threshold round moved it by 1.2
ps. An earlier note in this record had the net just under the limit in
the flow's extraction: that reading was wrong. The sixth tree's run passed both checks (+1.2 ps; no slew miss).
The next step is an ECO stage after the last threshold round, on the
fresh reading, that repairs what the swaps leave (setup and slew, the
latter with a margin against the two extractions); it was not run.

The rtl check passed on the sixth tree's run, whose synthesis came from
the clean run of e0f79ff, and failed on this one. The two synthesis
netlists differ only in names: their canonical RTLIL
(1_1_yosys_canonicalize.rtlil) is byte for byte the same, their cell
counts by master are the same, and the 2,573 differing lines of
1_2_yosys.v rename nets inside the comparator trees (``g_past[*].u_compare``,
``g_release[*].u_used_up``). The final netlists drive the flagged points
the same way (``u_edit/beat_first`` from the inverted output of
``u_ingress/stage3_first`` in both). The check's folder shows the path
it took: its first reading (Yosys's read_verilog) stopped on the RTL's
assignment patterns (rtl/wme_lane_pool.sv, line 495), its second
(read_slang) ran from 04:16 to 04:56, and its third (read_slang with
optimisation), in which 21 registers of the RTL such as
``passed_context`` and ``beat_first`` have no partner, gave the
failure; its last ABC call ran at conflict limit 100. This is the path
of both full runs of e0f79ff (section "The rtl check under load").
``signoff run --only rtl,drc -j 2`` with its own ``--out`` on this run's
databases, with ``patience = 40`` in place of 12, passed in 439 s on
one ABC call at conflict limit 3,000, beside its own drc and up to
three OpenROAD sessions of two threads each. The top's patience is now 40
(signoff/babol_wme.toml); whether the check then passes inside a full
run is shown only by the next full run.
