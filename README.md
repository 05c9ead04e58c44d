# Babol-WME

Babol-WME is an inline CENC decrypt, forensic-watermark and re-encrypt engine.
It decrypts 'cenc' (AES-128-CTR) samples on a 16-bit AXI4-Stream port, forces
watermark bits in the plaintext from per-context edit records and a payload,
and re-encrypts the protected bytes under a local key of the same context, at
a fixed latency of 12 cycles for every beat. It serves 64 contexts and is
built in ASAP7 at 1.0 GHz with nine SRAM macros and a watermark edit partition
(`wme_edit`) on the switched supply VDD_WM. The specification is in
`doc/specification.rst`, the ports and registers in `doc/interface.rst`, and
the integration notes in `doc/integration.rst`.

<img src="runs/babol_wme_final.png" width="480" alt="Routed top level: map RAMs west, key RAMs north with their pin walls facing each other, head register files in the centre, the partition east">

## Present result

The RTL at this commit carries the cold start on busy lanes mend (06ba132,
runs/cold_start_mend.rst) and the head refresh, warm-start abort and
CLK_READY mends of 023e094 (runs/port_defects.rst). Its one layout is
the `make signoff` of 06ba132, restarted at global route for 91e70c7
and 3ae00d1 and, from the routed database, at the ECO for 017687b, with
the grid ECO of 843087c (`make eco-grid`) on its final database (rows
cold-06ba132-grt to grid-843087c-signoff of runs/runs.csv,
runs/cold_start_mend.rst sections 3 to 6):

- `wme_edit`: SIGNOFF PASS, 28 checks.
- `babol_wme`: SIGNOFF OPEN, 28 checks passed and one open, **rtl**,
  whose row in signoff/pending has a reason that starts with `tool:`.
  Inside each full run the check reads the final netlist as differing
  from the RTL; run alone on the same databases it proves every point
  (6 of 6 items, 257 s). That run alone stands in. The layout is not
  signed off, since only SIGNOFF PASS counts.
- Every project check passes on the final databases (table under
  Status).

The bench at this commit adds a test of the 8-cycle start spacing (step
14 of `test=chain`, runs/start_spacing.rst). It fails with the one-line
fault in `start_gap_q`'s reset, which had passed all 12 runs. On the RTL,
`make signoff-function` passes: bench 16 of 16, 98.48 % of lines,
97.83 % of branches, mutants 28 of 30 and 20 of 20. The gate-level runs
(gatesim) have not been repeated with it.

Release 1.0 (commit 4f094b7, RTL frozen at 380a4d8) was signed off at
both levels with `--release`; its records are runs/signoff_first.rst
and runs/third_closure.rst, and its RTL has the port defects mended
since.

## Targets and measured figures

Figures from the final databases after the grid ECO of 843087c: the
sign-off runs (build/signoff/NAME; the top's summary lines in
runs/reports/babol_wme_grid_signoff.txt, from its run at -j 6 with
`--record`) and the project's own checks on the same databases
(runs/cold_start_mend.rst section 6).

| Target | Limit | Measured |
|---|---|---|
| Main clock at SS, 0.63 V, 100 C, partition | 1.0 GHz | setup +64.0 ps, hold +12.3 ps, every mode and corner (partition unchanged since 023e094) |
| Main clock at SS, top | 1.0 GHz | setup +20.0 ps at SS, hold +9.8 ps at FF, every mode and corner; flat timing the same, paths across `u_edit` +188.0 ps setup and +26.0 ps hold |
| Latency, input to output | at most 12 cycles, equal for every beat | 12 cycles in every run, on RTL and both netlists |
| Sustained protected rate | at least 700 beats per 1,000 cycles | 705 in the workload run, no beat passed as received |
| Cells | about 52,000 | 78,912 at the top after synthesis (sign-off's count), 2,470 in the partition |
| SLVT share | at most 28% of instances | PASS at both levels (`make slvt-share`) |
| Outline | at most 35,300 um2, 1.6:1, 54% at the floorplan | 34,201 um2, 54% (`make check-floorplan` PASS) |
| Static IR drop, VDD and VSS | 2.1% at the top | VDD 1.97% (13.8 mV); VSS 1.11% |
| Static IR drop, VDD_WM | 2.1% at the top plus 0.3% in the partition | 0.40% at the top; the partition passes (worst 1.93 mV) |
| Clock skew (section 8.1) | 50 ps for clk and hclk at the top, 20 ps in the partition | top clk 45.8 ps at SS and 37.5 ps at FF, hclk 32.6 and 28.5 ps, worst tree pin 53.7 ps at SS, every block clock pin inside its window; partition clk 12.1 ps (`make clock-report`, flow extraction) |
| Clock-pin slew | 60 ps | 28.3 ps at TT at the top (worst of 7,742 register clock pins); partition passes |
| Data slew | 320 ps | no pin over at any corner at the top (worst 315.2 ps at FF); partition passes |
| Coverage | 90% of lines and branches | 98.5% and 97.8% (top); the same with the bench of this commit (runs/start_spacing.rst) |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 20 of 20 (top); the same with the bench of this commit |

Power at the bench's workload is 4.25 mW in the partition and
44.14 mW at the top, with each SRAM at the specification's figure
only. Timing figures rest on the SRAMs' typical-only views, and the top's on
OpenROAD's abstract of the partition, so they are estimates in that respect.

## Status

The present RTL is not signed off. Open or weak:

- Top rtl check (signoff/pending, `tool:`): inside a full sign-off run
  the proof on its first reading runs for 38 to 59 minutes inside the
  sign-off process beside the other checks, and
  the check then goes on to an optimised reading of the RTL, in which
  309 registers have no partner, and reads 6 outputs as differing. Alone
  on the same netlist it proves every point (6 of 6, 257 s, 06:33 UTC on
  2026-12-31, on the final databases of the grid ECO). The same happened
  at -j 3, -j 4 and -j 6. The run alone stands in.
- The top's die (233.28 x 146.61 um, sized from the cells by
  utilization) holds three of the four bump rows, so VDD is fed at seven
  sites. VDD's drop of 1.97 % rests on the second M8 strap of the grid
  ECO and leaves 0.13 % of margin.
- Two mutants of the top's draw survive the bench. One (the reset of
  `ended_q` in `wme_ksbuf`) only releases keystream slots that other
  terms already release, as read from the RTL and traced in all twelve
  runs and 79 further programs. The other (`plan_next_q` of lane 1 in
  the lane pool's `planned_stream`) delayed a next sample's block 0 by
  two cycles in 9 places of those programs and changed no output; it is
  not proved equivalent.
- gatesim, the bench on the netlist after scan insertion and on the final
  netlist, has not been run with the start spacing test of `test=chain`
  (runs/start_spacing.rst). The layout's sign-off ran the bench before that
  test.
- Detailed routing took 2 h 12 min on this layout and 2 h 28 min on
  023e094's, against about 80 minutes for the old key RAM arrangement;
  the cause was not found.
- The ECO repair round's lookup of a pin that DRT-1231 names with
  escaped brackets (017687b) was tried only in a scratch session; the
  run of 017687b needed no repair round.

The project's own checks, which the sign-off command does not make, on
the final databases after the grid ECO:

| Check | Command | Result on the final databases |
|---|---|---|
| Scan flush through every chain | `make scan-sim` | PASS: 20 chains shift 8,226 of 8,226 scan flops at the top; partition PASS |
| Four-state reset simulation (Icarus, RTL) | `make reset-sim` | PASS (25 s), also in CI |
| Power cycle on the final netlists | `make power-cycle-sim` | PASS (238 s of simulation), the cells' registers started at seeded values |
| Clamps are each partition output's only load | `make clamp-check` | PASS |
| SLVT share per level | `make slvt-share` | PASS |
| Flat timing across both levels | `make flat-timing` | PASS: setup +20.0 ps at SS, hold +9.8 ps at FF (runs/reports/flat_timing_summary_grid.txt) |
| Clock budgets per level | `make clock-report` | PASS at both levels (runs/reports/babol_wme_grid_clock.txt) |
| Utilization, keep-outs, pin sides, macros, chains, layers | `make check-floorplan` | PASS at both levels |
| Hand-off views | `make views` | PASS: every view written for both levels |

Each of these checks is seen to fail on a bad input (`make test-NAME`,
runs/project_checks.rst).

## Tools

The project needs these installed tools: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS counts as signed off);
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in);
Verilator; Icarus Verilog; KLayout; and Python 3 with pytest, which `.ci/run`
installs. It uses only the ASAP7 kit. The power intent is in
`constraints/babol_wme.upf` (UPF 2.1); OpenROAD's UPF reader covers only a
part of it, so no tool here reads the whole file, and the flow makes the
supply connections of the hardened partition itself.

The flow's own CI check of the placed design (`flow/scripts/ci_checks.tcl`,
`flow/scripts/check_floorplan.tcl`) covers unclocked registers, unmatched
constraint names, supplies, utilization, macros, pin sides, chains and
layers; unconstrained endpoints and constraint limits are judged by
`signoff run --early` on the same databases. The floorplan check is seen to
fail on a pin moved to the wrong edge and a macro past the core (`make
test-check-floorplan`), and at the top on a key RAM wall facing the wrong
way and on key walls 20 um apart (`make test-check-floorplan-top`).

## Use

A clean `.ci/run` in a fresh clone with an empty HOME took 19.9 minutes
(1,194 s) at 8fb0ab6, on 2026-12-27 from 05:05, beside an 8-thread flow
and a 4-thread trial on the same machine; about 20 minutes at 727d42d on an
otherwise idle machine, against 30 before: the bench with its mutants and
coverage runs beside the flow, the top's synthesis beside the partition's
flow, and the partition's own checks beside the top's flow. The top's
global placement is most of what remains.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the reset simulation and its bad-input test, beside the flow of both levels through placement of the partition and global placement of the top (the top's synthesis beside the partition's flow, on the kept pin stub), the CI checks, `signoff run --early` on both levels, and the bad-input tests of the floorplan check and the stub check |
| `make signoff` | every level from a clean checkout to GDS, the top's ECO (a threshold round, and repair rounds where its figures miss), the hand-off views, both sign-off runs and the project's checks; the partition's views and sign-off run beside the top's flow, the project's layout checks beside the top's views, and the top's sign-off alone after them (at most 12 threads); it takes hours |
| `make finish LEVEL=wme_edit` | one level to GDS (`make cts`, `global-route`, `route` stop earlier) |
| `make eco` | the routed top's ECO, part of `make signoff`: `make eco-vt-routed`, `make eco-balance VARIANT=final` and `make eco-skew VARIANT=final`, then, while setup or hold is below zero, a register clock pin is over `ECO_CLOCK_SLEW` at SS or any pin is over its slew limit, up to `ECO_REPAIR_ROUNDS` (2) rounds of `make eco-repair` (the first from the routed database, a later one with `ECO_FROM=final`), `make eco-vt`, `make eco-balance VARIANT=final`, `make eco-skew VARIANT=final` and `make eco-slack VARIANT=final`; last `make eco-grid VARIANT=final` and `make eco-slack VARIANT=final` |
| `make eco-vt-routed` | the threshold round on the routed database itself, into build/flow/babol_wme-final |
| `make eco-balance VARIANT=final` | on build/flow/babol_wme-final, flavor swaps only, every wire kept: the drivers of pins over their slew limit made faster, then the buffers that feed the latest registers of a clock made faster and those that feed the earliest slower while its register skew is over `ECO_BALANCE_SKEW` (45 ps), each kept only where the skew narrows and setup, hold and slew stay within their floors (flow/scripts/eco_balance.tcl); the final report is written again where a swap was kept |
| `make eco-grid VARIANT=final` | on build/flow/babol_wme-final, a second 1.6 um VDD strap on M8 in the middle of each gap between a VSS strap and the next VDD strap, with vias to the VDD straps on M7 and M9; signals stop at M7, so every signal wire is kept (flow/scripts/eco_grid.tcl); the final report and GDS are written again |
| `make eco-skew VARIANT=final` | on build/flow/babol_wme-final, the buffers that feed only the launching macro or register of a setup path still short made one flavor faster, same size, each kept only where the worst setup slack improves, hold stays at `ECO_VT_HOLD_MARGIN` and no pin goes over its slew limit (flow/scripts/eco_skew.tcl); the final report is written again where a swap was kept |
| `make eco-slack VARIANT=final` | worst setup, hold and register clock pin slew of build/flow/babol_wme-final and its count of pins over their slew limit, read in a session of its own from the final report's database and extraction, into slack.txt there, on which `make eco` decides (flow/scripts/eco_slack.tcl) |
| `make eco-repair` | the repair round, from build/flow/babol_wme or, with `ECO_FROM=final`, from build/flow/babol_wme-final, into build/flow/babol_wme-eco: clock nets cut behind buffers of their own where their sinks spread or stand far from the driver, slew, setup and hold repaired with the flow's extraction of the routed database, and the touched nets routed again (flow/scripts/eco_repair.tcl); the other nets keep their wires, though the installed router still sweeps the whole die in its first iterations, and each round writes the nets that changed beyond the freed ones to reports/route_diff.txt (flow/scripts/route_diff.py, `make test-route-diff`). A round whose input DEF, netlist and SDC, flow, constraints, Makefile and views are unchanged is copied back from build/eco-cache instead (flow/scripts/eco_cache.py; `make test-eco-cache`) |
| `make eco-vt` | the threshold round on the repair round's routed result, into build/flow/babol_wme-final, which sign-off and the checks read: cells on paths short of 10 ps made one flavor faster, same size only, every wire kept (flow/scripts/eco_vt.tcl, eco_apply.tcl) |
| `make clock-report CLOCK_SPEF=global_route CLOCK_ODB=build/flow/%/results/5_1_grt.odb CLOCK_FOLDER_babol_wme=babol_wme` | the clock budgets of a tree judged on the globally routed database |
| `make route-correlation LEVEL=...` | global route against the routed database of a level: slack, parasitics, wire lengths per layer and clock arrivals |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of every mode for both levels, with the UPF, in build/views/LEVEL |
| `make project-checks` | the project's own checks on the final databases |
| `make ir-maps`, `make pictures` | the drop maps and layout pictures in runs/ from the final runs |
| `make model-test` | the reference model's tests |
| `make lane-schedule` | regenerates the lane schedule figures |
| `python3 tb/gen_vectors.py` | regenerates the bench vectors from the model |
| `make place LEVEL=wme_edit` | synthesis, floorplan and placement of a level (`babol_wme` needs `make abstract` first) |
| `make abstract ABSTRACT_STAGE=6_final` | the partition's LEF and Liberty, one corner a session, from an SDC without driving cells |
| `make stub-update` | copies the partition's pin stub, written by each `make abstract` from its views, to `flow/babol_wme/wme_edit_pins.lib`, the kept stub that the top's synthesis reads; `make abstract` fails while the two differ (`flow/scripts/stub_check.py`, bad-input test `make test-stub-check`) |
| `make power-sources LEVEL=...` | the bump feed points that the sign-off configurations include |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | SRAM models, and the scan, reset and power-cycle simulations |
| `tb/` | top-level testbench, its vector generator and generated vectors |
| `tests/` | model tests, typed-in published vectors, the lane's unit bench, check cases |
| `model/` | Python reference model and lane schedule |
| `constraints/` | SDC files by level and mode, and the UPF |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures, drop maps and report excerpts |
