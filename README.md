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

## Targets and measured figures

The table compares the statement of work's targets with the figures of the
last whole sign-off runs (build/signoff/LEVEL, recorded in runs/signoff.csv)
and of the project's own checks on the same databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, partition | 1.0 GHz | setup +64.0 ps, hold +12.3 ps, every mode and corner | `signoff run signoff/wme_edit.toml --release`, 41bc031 |
| Main clock at SS, top | 1.0 GHz | setup -40.6 ps at SS (22 endpoints): **not met**; hold +0.2 ps, every mode and corner | second closure run, `signoff run signoff/babol_wme.toml`, 7108721 |
| Latency, input to output | at most 12 cycles, equal for every beat | 12 cycles in all 12 runs, on RTL and both netlists | both sign-off runs |
| Sustained protected rate | at least 700 beats per 1,000 cycles | 705 in the workload run, no beat passed as received | both sign-off runs |
| Cells | about 52,000 | 83,055 at the top after synthesis (sign-off's count), 2,470 in the partition | both sign-off runs |
| SLVT share | at most 28% of instances | 0.73% at the top, 0.64% in the partition | `make slvt-share`, second closure run |
| Outline | at most 35,300 um2, 1.6:1, 54% at the floorplan | 34,915 um2 (235.5 x 148.2 um), 54.3% | closure run, `make check-floorplan` |
| Static IR drop, VDD and VSS | 2.1% at the top | VDD 1.90%, VSS 1.39% | second closure run |
| Static IR drop, VDD_WM | 2.1% at the top plus 0.3% in the partition | 0.40% at the top, 0.275% in the partition | second closure run, partition run |
| Clock skew (section 8.1) | 50 ps for clk and hclk at the top, 20 ps in the partition | top clk 195.2 ps and hclk 88.6 ps at SS: **not met**; partition 12.1 ps | `make clock-report`, second closure run |
| Clock-pin slew | 60 ps | 206.7 ps at TT on 33 of 7,749 pins at the top: **not met**; partition passes | second closure run |
| Coverage | 90% of lines and branches | 98.7% and 98.0% (top) | second closure run |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 (top) | second closure run |

Power at the bench's workload is 4.26 mW in the partition and
41.51 mW at the top (second closure run), with each SRAM at the specification's figure
only. Timing figures rest on the SRAMs' typical-only views, and the top's on
OpenROAD's abstract of the partition, so they are estimates in that respect.

## Status

The partition `wme_edit` is signed off: its run gave SIGNOFF PASS, also
with `--release` (41bc031, runs/reports/wme_edit_signoff.txt). The clock
hook changed since; rebuilt from its placement with the new hook, the
partition's netlist and DEF came out byte-identical, so that run stands
(runs/second_closure.rst). The top `babol_wme` is **not signed off**: its
second closure run gave SIGNOFF FAIL on setup, with clock-pin slew and
data slew open (runs/reports/babol_wme_signoff.txt,
runs/second_closure.rst). Release 1.0 is therefore not made. The RTL is
frozen at 380a4d8.

Closed in this round:

- Hold at the top: the closure run's -107.3 ps at FF came from split clock
  leaves fed from the net above them, whose routed wire took 200 ps. The
  clones now hang below the leaf buffer, and the ECO repairs hold with the
  routed wires; sign-off finds no hold miss in any mode or corner.
- The routed top's ECO (`make eco`, in `make signoff`) adds and moves
  cells: long clock leaves cut behind buffers of their own, slew, setup
  and hold repair with the flow's extraction, a pin-access check before
  routing, and a retry on the pins that the router names (DRT-1231). On
  the second closure run it routed with 0 violations.
- Data slew at the top: 157 pins over 320 ps became 1 at SS (320.7 ps)
  and 25 at FF (327.2 ps).
- The power-cycle simulation starts the cells' registers at seeded values,
  as flops power up; with them at X, the closure netlists gave unknown
  data from registers without reset that the RTL resolves.
- A tree can be judged at global route: `make clock-report
  CLOCK_SPEF=global_route`.

Open, each in `signoff/pending` with its figure:

- Top setup -40.6 ps at SS on 22 endpoints, key RAM 1 read data to a
  lane's keystream register. The ECO reached +5.1 ps before routing, but
  its router then rewired the whole top (39,653 violations after its first
  pass, as many as a first routing), and the repair had not seen those
  wires. Either the router keeps the untouched wires, or a second repair
  round on the rerouted database is needed; neither was run.
- Clock-pin slew 206.7 ps at TT on 33 pins, on a tree net of nine lane
  counter registers over 60 um that neither the tree stage's split (which
  takes only nets of registers alone below a leaf buffer) nor the ECO's cut
  took.
- The top's clock tree misses the budgets of section 8.1: 187.0 ps of clk
  register skew at SS at global route (runs/second_closure.rst).
- The sign-off run's record check failed on the hold figure, which moved
  from the recorded -107.3 ps of the closure run to +0.2 ps; the figures
  were not recorded again, since the top is not signed off.
- Hold buffers: about 7,100 (5,461 at the tree stage, 1,553 at global
  route, 88 in the ECO), mostly on scan shift links.

The project's own checks, which the sign-off command does not make, are
listed below with their results on the final databases.

| Check | Command | Result on the final databases |
|---|---|---|
| Scan flush through every chain | `make scan-sim` | PASS: 20 chains with 8,233 flops at the top, 2 chains with 486 flops in the partition |
| Four-state reset simulation (Icarus, RTL) | `make reset-sim` | PASS, in CI |
| Power cycle on the final netlists | `make power-cycle-sim` | PASS on the second closure run's netlists, with the cells' registers started at seeded values (runs/reports/power_cycle_sim.txt); with them at X (`--x-init`) the closure netlists gave unknown data from registers without reset |
| Clamps are each partition output's only load | `make clamp-check` | PASS: 21 outputs, each loaded by its clamp alone |
| SLVT share per level | `make slvt-share` | PASS: 0.73% at the top, 0.64% in the partition |
| Flat timing across both levels | `make flat-timing` | **FAIL** on the top's own setup paths (-40.6 ps at SS); hold +0.2 ps at FF; paths across `u_edit` keep +201.3 ps setup and +35.4 ps hold |
| Clock budgets per level | `make clock-report` | **FAIL** at the top (clk skew 195.2 ps, hclk 88.6 ps, tree slew 265.3 ps); macro and partition pins within their window; PASS in the partition |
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
fail on a pin moved to the wrong edge (`make test-check-floorplan`).

## Use

A clean `.ci/run` with an empty HOME took 17.5 minutes (1,051 s, commit
e1daa00, on an otherwise idle machine), and 19.3 minutes at 074dfa7 beside
an ECO run, against 30 before: the bench with
its mutants and coverage runs beside the flow, and the partition's own
checks beside the top's flow. The top's flow from synthesis to global
placement is most of it.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the reset simulation and its bad-input test, beside the flow of both levels through placement of the partition and global placement of the top, the CI checks, `signoff run --early` on both levels and the floorplan check's bad-input test |
| `make signoff` | every level from a clean checkout to GDS, the top's repair ECO, the hand-off views, both sign-off runs and the project's checks; it takes hours |
| `make finish LEVEL=wme_edit` | one level to GDS (`make cts`, `global-route`, `route` stop earlier) |
| `make eco` | the routed top's ECO in two rounds, part of `make signoff`: `make eco-repair`, then `make eco-vt` |
| `make eco-repair` | the repair round, into build/flow/babol_wme-eco: clock nets cut behind buffers of their own where their sinks spread or stand far from the driver, slew, setup and hold repaired with the flow's extraction of the routed database, and the touched nets routed again (flow/scripts/eco_repair.tcl); its router rewires most of the top |
| `make eco-vt` | the threshold round on the repair round's routed result, into build/flow/babol_wme-final, which sign-off and the checks read: cells on paths short of 10 ps made one flavor faster, same size only, every wire kept (flow/scripts/eco_vt.tcl, eco_apply.tcl) |
| `make clock-report CLOCK_SPEF=global_route CLOCK_ODB=build/flow/%/results/5_1_grt.odb CLOCK_FOLDER_babol_wme=babol_wme` | the clock budgets of a tree judged on the globally routed database |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of every mode for both levels, with the UPF, in build/views/LEVEL |
| `make project-checks` | the project's own checks on the final databases |
| `make ir-maps`, `make pictures` | the drop maps and layout pictures in runs/ from the final runs |
| `make model-test` | the reference model's tests |
| `make lane-schedule` | regenerates the lane schedule figures |
| `python3 tb/gen_vectors.py` | regenerates the bench vectors from the model |
| `make place LEVEL=wme_edit` | synthesis, floorplan and placement of a level (`babol_wme` needs `make abstract` first) |
| `make abstract ABSTRACT_STAGE=6_final` | the partition's LEF and Liberty, one corner a session, from an SDC without driving cells |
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
