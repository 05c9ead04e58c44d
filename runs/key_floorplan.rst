.. ------------------------------------------------------------------------
.. key_floorplan.rst
.. Key macro walls facing each other at the top
.. ------------------------------------------------------------------------

Key macros facing each other
============================

Until release 1.0 both key macros had their 521-pin walls facing east,
and the western macro's wall faced the eastern macro's back across 20 um.
The lane pool's load gate then had registers on both sides of the eastern
macro. The tree builder put branch points on the macro, legalisation left
tree buffers in the pin channel, and the router took those clock nets
round the macro (runs/clock_skew_cause.rst, sections 4 and 8 to 11). Every
routed top since then missed the tree slew limit and the clk skew budget
of specification section 8.1 at SS. Trials 8, 12 and 15 changed the tree
and the router, and none of them changed what put the nets there.

1. Change
---------

The western macro keeps its wall on its east edge (MY). The eastern macro
is turned to R0, so that its wall faces west, and the two walls face each
other across a 40 um channel (``KEY_WALL_CHANNEL``). The registers that
load from or write to both macros gather in that channel and below it.
Every other macro and the outline stay where they were. The tree builder's
``-obstruction_aware`` option was tried with it. The installed OpenROAD
reports it as obsolete (``[WARNING CTS-0128] -obstruction_aware is
obsolete.``), since the builder already avoids obstructions by default, so
it was not kept.

2. Global route
---------------

Each run went from floorplan to global route. The old arrangement and
the facing-wall trial ran from one synthesized netlist outside the
repository's build folder, the old one at 8 threads and the trial at 4, so
their placements differ by the thread count as well. The third column is
the committed recipe's own run (``make global-route``, 8 threads, key
macros on the track grid below the north edge, section 3), also in
``runs/runs.csv`` as run ``facing-grt``. Clock figures are from ``make
clock-report CLOCK_SPEF=global_route`` in func_on, and setup and hold are
the flow's own figures at the end of the stage.

=====================================  =================  =================  =================
Figure, global route                   Old                Facing walls,      Facing walls,
                                                          trial              recipe
=====================================  =================  =================  =================
clk register skew, SS / FF (ps)        47.5 / 41.6        44.2 / 26.8        52.6 / 34.1
hclk register skew, SS / FF (ps)       35.2 / 26.4        26.6 / 25.2        42.4 / 33.8
Tree pins over 60 ps, SS / FF          13 / 8             0 / 0              0 / 0
Worst tree pin slew, SS (ps)           115.3              53.8               52.5
clk mean register arrival, SS (ps)     488.5              449.2              451.5
Latest macro clock pin offset, SS      -8.3 ps            -2.5 ps            -7.2 ps
Setup / hold (ps)                      +26.88 / +15.03    +30.32 / +13.33    +27.73 / +14.33
Clock repeaters of the stage           not read           6                  6
Overflow                               0                  0                  0
=====================================  =================  =================  =================

The facing-wall trial met every clock budget of section 8.1 at global
route, at both corners, and took 39 ps off the mean insertion delay at SS. The
old arrangement's worst pins were on a lane pool write-data leaf and on
load gate feeds round the eastern macro.

The recipe's own run misses the clk register skew budget at SS by 2.6 ps
at global route. Its latest registers (481.9 ps against a mean of 451.5)
are those of lane 1's clock gate, behind five tree levels of their own
(``global_route_post: late leaf 481.9 ps, 8 registers:
clknet_leaf_28_u_lane_pool\/g_lane\[1\].u_lane\/gated_clk``), so that
miss comes from the balance of one gated branch and not from the macros'
walls. The slew misses of the old arrangement are gone in every run of the
facing walls.

3. Other arrangements tried
---------------------------

Three variants of the facing walls were run to global route beside the
first and were not kept.

* A strip of placement blockage in front of every pin wall, starting at
  the wall itself, stopped detailed placement (``[ERROR DPL-0033]``, 871
  end caps inside the blockage), since tapcell puts an end cap at each
  row's end against the wall.
* A row halo of 3 um round every macro (``MACRO_ROWS_HALO_X = 3``) cut the
  key channel's rows at both walls. Global route then read clk skew 50.6 ps
  at SS and 43.5 ps at FF, hclk 50.4 and 31.8 ps, with setup +30.08 ps and
  hold +14.65 ps and 10 clock repeaters, all worse than without it.
* A blockage strip starting behind the end caps, 3 um deep, was built and
  its run was lost with the machine before global route had been read, so
  it was not judged. The recipe has no keep-out in front of the walls,
  since the facing walls alone left no tree pin over 60 ps.

The key macros first stood 0.018 um past the core's north edge, since the
macro placement rounds up onto the track grid. They now start on the track
grid below the edge, and ``make check-floorplan`` checks every macro
against the core.

4. Removed from the flow
------------------------

Two switches of earlier trials were off in the signed-off recipe and are
removed, since the facing walls take away the nets that they were meant
for: ``CLOCK_GATE_SPLIT`` (trial 7 of runs/clock_skew_cause.rst, the lane
pool gates parted by side of a macro) and ``CLOCK_ROUTE_LAYERS`` (trial 12,
the clock nets routed from M5 up).

5. Open
-------

The ``make signoff`` of 023e094, the first full run on the facing walls
(with the RTL mends of runs/port_defects.rst), read at global route: clk
register skew 48.4 ps at SS and 39.6 ps at FF, hclk 36.2 and 30.3 ps,
setup +30.11 ps, hold +15.16 ps, no overflow, and 2 tree pins over 60 ps
at SS (worst 69.1 ps at ``clkbuf_route_repeat_5/A``, a repeater that the
stage's own clock repair put on a net of the lane pool's load gate). Its
detailed routing left 35,522 violations after iteration 0, 5,526 after
iteration 1 and 4,278 after iteration 2, and had not finished when the
session ended (iteration 3 running, 26.5 GB at 8 threads), so the routed
clock report, DRC in the 40 um channel and the insertion delay of
specification section 8.1 stay open.
