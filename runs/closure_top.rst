.. ------------------------------------------------------------------------
.. closure_top.rst
.. Closure run of the top and its threshold-swap ECO
.. ------------------------------------------------------------------------

Closure run of the top
======================

The closure run rebuilt the top from synthesis at commit 380a4d8 (RTL) and ecfaea9 (clock hook), with
the two-lane schedule of runs/sustained_rate.rst and its review fixes, the
register names of runs/rtl_names.rst, the clock balancing of
runs/clock_balance.rst, and the changes below. It was routed with
``make finish LEVEL=babol_wme``, repaired with ``make eco-vt`` and judged
with ``signoff run signoff/babol_wme.toml --record`` (build/signoff/babol_wme).
The partition was rebuilt with the same clock hook first and gave SIGNOFF
PASS (setup +64.0 ps, hold +12.3 ps, commit 41bc031; ``--release`` also
passed).

Setup: where the first run lost its slack
-----------------------------------------

The first run's placement gave -19.3 ps, its tree stage's repair +1.5 ps,
its global route -148.2 ps before repair and +0.08 ps after, and its routed
database -54.4 ps. The tree cost little; the loss came twice from the wires
of the lane paths (counter and key registers to a lane's keystream), which
placement estimates too short and global routing estimates too short
again. The closure run therefore repairs to a 30 ps margin after the tree
and after global routing, with SLVT swaps allowed there, and the routed
database is repaired by threshold swaps alone:

=====================================  ===================  ===================
Stage (slow corner)                    First run (c2b7280)  Closure run
=====================================  ===================  ===================
Tree stage, before repair              not recorded         -224.6 ps
Tree stage, after repair               +1.5 ps              +30.2 ps
Global route, before repair            -148.2 ps            -181.3 ps
Global route, after repair             +0.08 ps             +30.1 ps
Threshold swaps at global route        258                  518
Routed, flow extraction                -54.4 ps             -81.7 ps
After the ECO, flow extraction         not usable           -30.4 ps
Sign-off                               -54.4 ps             -30.4 ps
=====================================  ===================  ===================

The routed database lost 112 ps against the global route's estimate,
more than the 30 ps margin. ``make eco-vt`` took it back to -30.4 ps with
188 threshold swaps of the same footprint (flow/scripts/eco_vt.tcl), made
on a fresh copy of the routed database (flow/scripts/eco_apply.tcl), which
kept all 86,173 wired nets; the flow's extraction and sign-off then agreed
to 0.1 ps::

    worst slack max -81.68
    eco_vt: 188 swaps written to .../babol_wme-eco/results/swaps.txt
    eco_apply: 188 swaps made, 86173 wired nets kept
    fail setup/func_on/SS: -0.030393 ns (at least 0), u_lane_pool/g_key_ram[1].u_key/u_macro/rd_out[150] to u_lane_pool/g_lane[1].u_lane/keystream[42]$_DFF_P_/D; 17 of 16435 endpoints miss

Three faults of the stage were found on the way and fixed: repair_timing
swapped pins too, which changes routed connections (now
``-skip_pin_swap``); upsizes changed footprints and are taken back;
names with escaped brackets were lost when the swap list was read as a
Tcl list. The earlier repair that also swapped pins reached +5.0 ps and is
not usable. The first run's failure, 672 nets without wires, came from the
global router's incremental mode, which the apply step no longer starts.
The stage adds no cell, so the other cause of the first run, a new cell
covering a pin's access point (DRT-1231), does not arise; a repair that
adds cells is not part of the flow.

Hold was not closed: 50 endpoints miss by up to 107.3 ps at FF, all in the
second lane counter behind the split clock leaf ``clkbuf_split_11_1``.
Its feed from the level above runs 54 um, on a net of 68 fF, and the stage
took 200.6 ps at FF once routed, while placement had estimated it with the
M5 clock wire model. Threshold swaps cannot add 107 ps, and the stage's
hold step crashed in swapMaster after a few swaps, so it was dropped.

Electrical
----------

The flow's design repair now works with 20 % slew and capacitance margins
(``SLEW_MARGIN``, ``CAP_MARGIN``): after placement it found 9 slew misses
and inserted 12 buffers, and at global route, with the routed wires'
estimates, 176 slew misses and 302 buffers in 166 nets.
``scan_out[18]`` and ``scan_out[19]`` get their port buffers behind their
clamps in flow/babol_wme/clamps.tcl, since the flow's port buffering skips
a port whose driver is kept from repair::

    clamps: u_clamp_scan/g_bit\[0\].u_clamp drives port net scan_out[18] through port_buffer_0
    clamps: u_clamp_scan/g_bit\[1\].u_clamp drives port net scan_out[19] through port_buffer_1

Sign-off of the closure run still finds 157 pins over 320 ps at SS (the
first run had 200), the worst at ``u_lane_pool/_27465_/A`` (551.9 ps) and
at the clock leaf buffer ``clkbuf_leaf_18_u_lane_pool/load_clk/A``
(503.1 ps). The port buffers pass.

Results
-------

Figures of ``signoff run signoff/babol_wme.toml --record`` on the closure
run (build/signoff/babol_wme, runs/reports/babol_wme_signoff.txt) and of
the project's checks on the same databases, against the first run:

=========================================  ============================  ============================
Figure                                     First run (c2b7280)           Closure run (d56f1ee)
=========================================  ============================  ============================
Verdict                                    FAIL                          FAIL
Setup, SS                                  -54.4 ps, 144 endpoints       -30.4 ps, 17 endpoints
Hold, FF                                   -2.6 ps, 2 endpoints          -107.3 ps, 50 endpoints
Clock-pin slew, TT                         292.8 ps, 78 pins             173.6 ps, 45 pins
Data slew over 320 ps, SS                  200 pins, worst 548 ps        157 pins, worst 551.9 ps
Port buffers                               2 missing                     pass
rtl                                        FAIL (naming)                 pass
Goal, protected beats a kcycle             640                           705 (at least 700)
Die area                                   34,923 um2                    34,915 um2 (at most 35,300)
Utilization at the floorplan               54.3 %                        54.3 %
clk register skew, SS (clock-report)       118.1 ps                      265.0 ps (max 685.5 ps)
hclk register skew, SS                     100.3 ps                      93.4 ps
Clock tree slew, every pin, SS             not measured                  503.1 ps, 150 pins over 60
Hold buffers                               5,825                         6,437 (at global route)
SLVT share                                 0.67 %                        1.03 %
IR drop VDD / VSS / VDD_WM                 1.69 / 1.37 / 0.40 %          1.82 / 1.07 / 0.40 %
Power at the workload                      38.9 mW                       40.97 mW
Cells after synthesis, sign-off's count    83,303                        83,055
=========================================  ============================  ============================

The clock tree that the balancing step judged at 34 ps of leaf spread
with placement wires came out at 265 ps of register skew once routed. The
nets that the step creates or rewires (delay buffers' feeds, split
clones, macro feeds up to 118 um from their driver) are not built by the
tree builder and carry none of its rules, and the M5 wire model that
judged them does not hold for the way they were routed. The next run
must give those nets the tree's non-default rule and clock layers, feed
split clones and macros from nearby tree nets, and judge the step at
global route rather than at placement. Setup, hold, clock and data slew,
flat timing, the clock budgets and the power-cycle simulation stay in
signoff/pending with these figures. The power-cycle simulation fails on
this run's netlists with unknown output data from beat 82 of its first
sample, before power-down; sign-off's gatesim passes all twelve runs on
the same netlist, and the cause was not found in this run.
