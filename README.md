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

<img src="runs/babol_wme_final.png" width="480" alt="Routed top level: map RAMs west, key RAMs north-west, head register files in the centre, the partition east">

## Release 1.0

Release 1.0 is commit 4f094b7. On it both levels gave SIGNOFF PASS with
`signoff run signoff/NAME.toml --release`: the top `babol_wme`
(runs/reports/babol_wme_signoff.txt, 30 checks passed) and the partition
`wme_edit` (runs/reports/wme_edit_signoff.txt, 28 checks passed). That
release's RTL was frozen at 380a4d8. One target of the specification is still missed:
the clock skew budget of section 8.1 at the top (below), which the
sign-off command does not judge and the project's `make clock-report`
does.

A clean `make signoff` from an empty build folder, the run of b80fe3f
(runs/clean_signoff.rst), gives SIGNOFF PASS at both levels: `wme_edit`
with 27 checks and `babol_wme` with 29 (setup +12.5 ps at SS, hold
+12.3 ps at FF, workload power 43.45 mW). Its databases are not those
of release 1.0, whose top's placement had been made on the partition's
previous timing views, which make did not track; the release's figures
below therefore stay those of release 1.0, with the clean run's beside
them where they differ. The clean run misses the same target as the
release, the clock skew budget of section 8.1 at the top (Status).

## Targets and measured figures

The table compares the statement of work's targets with the figures of the
release runs (build/signoff/LEVEL, recorded in runs/signoff.csv) and of the
project's own checks on the same databases. "Third closure run" is the
top's database of runs/third_closure.rst, signed off at 4f094b7; the
partition's database is that of its closure run, rebuilt byte-identical
since (runs/second_closure.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, partition | 1.0 GHz | setup +64.0 ps, hold +12.3 ps, every mode and corner | `signoff run signoff/wme_edit.toml --release`, 4f094b7 |
| Main clock at SS, top | 1.0 GHz | setup +15.9 ps at SS, hold +3.1 ps at FF, every mode and corner; sixth tree's run: setup +1.2 ps, hold +6.9 ps (top sign-off fails record alone, cell area); clean run of 6d9a1be: setup **-5.8 ps** at SS on 1 endpoint, hold +3.0 ps at FF (top sign-off fails slack and electrical); clean run of b80fe3f: setup +12.5 ps at SS, hold +12.3 ps at FF, SIGNOFF PASS at both levels, flat timing the same | third closure run, `signoff run signoff/babol_wme.toml --release`, 4f094b7; run of 99dd128; run of 6d9a1be; `make signoff`, run of b80fe3f |
| Latency, input to output | at most 12 cycles, equal for every beat | 12 cycles in all 12 runs, on RTL and both netlists | both release runs |
| Sustained protected rate | at least 700 beats per 1,000 cycles | 705 in the workload run, no beat passed as received | both release runs |
| Cells | about 52,000 | 83,055 at the top after synthesis (sign-off's count), 2,470 in the partition | both release runs |
| SLVT share | at most 28% of instances | 0.92% at the top, 0.64% in the partition | `make slvt-share`, third closure run |
| Outline | at most 35,300 um2, 1.6:1, 54% at the floorplan | 34,915 um2 (235.5 x 148.2 um), 54.3% | `make check-floorplan`, third closure run |
| Static IR drop, VDD and VSS | 2.1% at the top | VDD 1.90%, VSS 1.42%; worst 1.88% in the clean run of b80fe3f | third closure run, release run; run of b80fe3f |
| Static IR drop, VDD_WM | 2.1% at the top plus 0.3% in the partition | 0.40% at the top, 0.275% in the partition | both release runs |
| Clock skew (section 8.1) | 50 ps for clk and hclk at the top, 20 ps in the partition | top clk 205.1 ps and hclk 87.4 ps at SS: **not met**; partition 12.1 ps; fifth tree's run: top clk 59.0 ps, hclk 41.5 ps at SS, still **not met**; sixth tree's run: clk 64.1 ps at SS and 48.2 ps at FF, hclk 36.1 and 28.3 ps, 34 tree pins over 60 ps at SS, **not met**; clean run of 6d9a1be: clk 62.6 ps at SS and 46.6 ps at FF, hclk 36.9 and 30.7 ps, 9 tree pins over 60 ps at SS (worst 128.3 ps), **not met**; clean run of b80fe3f: clk 63.2 ps at SS and 46.3 ps at FF, hclk 36.6 and 30.6 ps, 9 tree pins over 60 ps at SS (worst 124.8 ps), **not met** | `make clock-report`, third closure run; run of 1d72ccd; run of 99dd128; run of 6d9a1be; run of b80fe3f |
| Clock-pin slew | 60 ps | 56.8 ps at TT at the top (worst of 7,749 pins); partition passes | both release runs |
| Data slew | 320 ps | no pin over at any corner, both levels; the same in the clean run of b80fe3f | both release runs; run of b80fe3f |
| Coverage | 90% of lines and branches | 98.7% and 98.0% (top) | top release run |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 (top) | top release run |

Power at the bench's workload is 4.26 mW in the partition and
41.34 mW at the top (release runs), with each SRAM at the specification's figure
only. Timing figures rest on the SRAMs' typical-only views, and the top's on
OpenROAD's abstract of the partition, so they are estimates in that respect.

## Status

The RTL has changed since release 1.0 and every run below. Commit 023e094
mends three defects at the top's ports: head refreshes of another context
beside a stream below full rate, a refresh done and aborted in one cycle
by a warm start, and `STATUS.CLK_READY` and the request guard with `clk`
stopped; the bench has a failing-before test for each. The top's
floorplan has changed too (d32ce9d, the key RAMs' pin walls facing each
other, runs/key_floorplan.rst), judged at global route only so far. The
new RTL has passed `signoff run --only lock,design,bench,mutants,coverage`
(bench 16 of 16 items, lines 98.7 %, branches 98.0 %, mutants 28 of 30 and
20 of 20 in control). It has not yet been laid out and signed off: a
`make signoff` of it was started and had not ended when this was written,
so every layout figure below is still that of the RTL of 380a4d8. One
further contract miss is open in `signoff/pending` (a short cold sample 16
idle cycles after another context's sample loses one beat).

Release 1.0 (4f094b7) is signed off at both levels (SIGNOFF PASS, also
with `--release`). Its top was made by the recipe's steps run one at a
time.

One `make signoff` from an empty build folder has since given SIGNOFF
PASS at both levels (runs/clean_signoff.rst, section "Clean run of
b80fe3f"): `wme_edit` with 27 checks passing and `babol_wme` with 29,
setup +12.5 ps at SS, hold +12.3 ps at FF, no data pin over its slew
limit, workload power 43.45 mW, IR drop 1.88 % and cell area 10,403 um2.
The run spanned two sessions: it was started at d363f54, moved to
b80fe3f before its ECO and to e61e8ed during the ECO's first repair
round (those commits touch only the ECO's scripts and Makefile targets,
the repair rounds' cache and documents), stopped once in that round and
resumed in the same folder. Its ECO took a threshold round, the
launch-clock stage and two repair rounds. Flat timing on the same
databases passes (+12.5 ps setup at SS, +12.3 ps hold at FF), as do the
scan flush, reset, power-cycle, clamp, SLVT-share and both floorplan
checks and the views. `make signoff` still exits with an error, since
the top misses the clock budgets of section 8.1 in `make clock-report`
(row clock_report below).

Closed in this round:

- The top's setup (-5.8 ps in the run of 6d9a1be) and data slew (26
  pins over 320 ps there) are met by `make eco`'s launch-clock stage
  (`make eco-skew`, flow/scripts/eco_skew.tcl, 016af77) and a second
  repair round (d363f54).
- The rtl check passed inside the full run (1,801 s), where it had
  failed in the two full runs before on the same kind of database while
  passing alone on them (runs/clean_signoff.rst, "Second repair round
  and launch clocks"). Its verdict on this top has thus varied between
  full runs, and the cause was not found from outside the command.
- `make eco-repair` keeps each repair round under a key of its inputs'
  content and copies a saved round back (flow/scripts/eco_cache.py,
  e61e8ed), so that a stopped `make signoff` resumes behind its last
  round.
- CI: the landed `.ci/run` of b80fe3f passed in 899 s.

Open, in `signoff/pending` with its figure:

- The top's clock tree misses the budget of section 8.1 (row
  clock_report): on the clean run's final database clk register skew
  63.2 ps at SS against 50 (46.3 ps at FF, hclk 36.6 and 30.6 ps meet
  it), and 9 tree pins over 60 ps at SS (worst 124.8 ps). The sign-off
  command's own clock checks, which judge clock-pin slew at TT, pass.
  The cause is the router's detours of lane pool clock nets whose
  drivers stand in the key RAM's pin channel (runs/clock_skew_cause.rst,
  section 10); leaf buffers moved to their registers (trial 8), clock
  layers from M5 up (trial 12) and repeaters on slow tree nets (trial
  15) each missed it.
- A full `make signoff` takes about 8 hours of run time on this
  machine, each of the ECO's repair rounds about 1.5 of them, so it can
  span sessions; with
  the rounds saved, a resumed run repeats only the steps after the last
  saved round.

The project's own checks, which the sign-off command does not make, are
listed below with their results on release 1.0's final databases; on the
fifth tree's run and on the clean run of b80fe3f they all passed but the
top's clock report (Status above, runs/clean_signoff.rst).

| Check | Command | Result on the final databases |
|---|---|---|
| Scan flush through every chain | `make scan-sim` | PASS: 20 chains with 8,233 flops at the top, 2 chains with 486 flops in the partition |
| Four-state reset simulation (Icarus, RTL) | `make reset-sim` | PASS, in CI |
| Power cycle on the final netlists | `make power-cycle-sim` | PASS on the third closure run's netlists (204 s), with the cells' registers started at seeded values (runs/reports/power_cycle_sim.txt); with them at X (`--x-init`) the closure netlists gave unknown data from registers without reset |
| Clamps are each partition output's only load | `make clamp-check` | PASS: 21 outputs, each loaded by its clamp alone |
| SLVT share per level | `make slvt-share` | PASS: 0.92% at the top, 0.64% in the partition |
| Flat timing across both levels | `make flat-timing` | PASS: setup +15.9 ps at SS, hold +3.1 ps at FF; paths across `u_edit` keep +204.9 ps setup and +35.0 ps hold (runs/reports/flat_timing_summary.txt) |
| Clock budgets per level | `make clock-report` | **FAIL** at the top (clk skew 205.1 ps, hclk 87.4 ps, tree slew 263.0 ps at SS); macro and partition pins within their window; PASS in the partition |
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
| `make signoff` | every level from a clean checkout to GDS, the top's ECO (a threshold round, and repair rounds where its figures miss), the hand-off views, both sign-off runs and the project's checks; the partition's views and sign-off run beside the top's flow, and the top's sign-off beside the checks and the top's views (at most 13 threads); it takes hours |
| `make finish LEVEL=wme_edit` | one level to GDS (`make cts`, `global-route`, `route` stop earlier) |
| `make eco` | the routed top's ECO, part of `make signoff`: `make eco-vt-routed` and `make eco-skew VARIANT=final`, then, while setup or hold is below zero, a register clock pin is over `ECO_CLOCK_SLEW` at SS or any pin is over its slew limit, up to `ECO_REPAIR_ROUNDS` (2) rounds of `make eco-repair` (the first from the routed database, a later one with `ECO_FROM=final`), `make eco-vt`, `make eco-skew VARIANT=final` and `make eco-slack VARIANT=final` |
| `make eco-vt-routed` | the threshold round on the routed database itself, into build/flow/babol_wme-final |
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
