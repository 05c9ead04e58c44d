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
| Main clock at SS, top | 1.0 GHz | setup -30.4 ps (17 endpoints), hold -107.3 ps at FF (50 endpoints): **not met** | closure run, `signoff run signoff/babol_wme.toml --record`, d56f1ee |
| Latency, input to output | at most 12 cycles, equal for every beat | 12 cycles in all 12 runs, on RTL and both netlists | both sign-off runs |
| Sustained protected rate | at least 700 beats per 1,000 cycles | 705 in the workload run, no beat passed as received | both sign-off runs |
| Cells | about 52,000 | 83,055 at the top after synthesis (sign-off's count), 2,470 in the partition | both sign-off runs |
| SLVT share | at most 28% of instances | 1.03% at the top, 0.64% in the partition | `make slvt-share`, closure run |
| Outline | at most 35,300 um2, 1.6:1, 54% at the floorplan | 34,915 um2 (235.5 x 148.2 um), 54.3% | closure run, `make check-floorplan` |
| Static IR drop, VDD and VSS | 2.1% at the top | VDD 1.82%, VSS 1.07% | closure run |
| Static IR drop, VDD_WM | 2.1% at the top plus 0.3% in the partition | 0.40% at the top, 0.275% in the partition | both sign-off runs |
| Clock skew (section 8.1) | 50 ps for clk and hclk at the top, 20 ps in the partition | top clk 265.0 ps and hclk 93.4 ps at SS: **not met**; partition 12.1 ps | `make clock-report`, closure run |
| Clock-pin slew | 60 ps | 173.6 ps at TT on 45 of 7,749 pins at the top: **not met**; partition passes | closure run |
| Coverage | 90% of lines and branches | 98.7% and 98.0% (top) | closure run |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 (top) | closure run |

Power at the bench's workload is 4.26 mW in the partition and
40.97 mW at the top, with each SRAM at the specification's figure
only. Timing figures rest on the SRAMs' typical-only views, and the top's on
OpenROAD's abstract of the partition, so they are estimates in that respect.

## Status

Both levels were rebuilt in this round. The partition `wme_edit` is signed
off: its run gave SIGNOFF PASS, also with `--release` (runs/reports/wme_edit_signoff.txt).
The top `babol_wme` is **not signed off**: its closure run gave SIGNOFF FAIL
on slack, clocks and electrical slew (runs/reports/babol_wme_signoff.txt,
runs/closure_top.rst). Release 1.0 is therefore not made; `signoff run
--release` passed at the partition only. The RTL changed in this round for
the lane schedule only (commits fc5dc7f and 380a4d8) and is frozen again at
380a4d8.

Closed in this round:

- Two lanes sustain 705 protected beats per 1,000 cycles, against the goal
  of 700, after a change to the lane scheduler (runs/sustained_rate.rst).
  An independent review of the changed schedule found seven faults (review
  rows R26 to R32); the context that stayed unprocessed and the refresh in
  cycle 3 are fixed in the RTL, the contract in section 4.5 is exact, and
  the bench covers the cases.
- `rtl` passes at the top: register names survive synthesis
  (runs/rtl_names.rst).
- The surviving `planned_stream` mutant is killed; 29 of 30 and 19 of 20.
- scan_out[18:19] have port buffers; the outline is 34,915 um2.
- `make clock-report` fails where a level misses its budget of section
  8.1, and measures the gated registers in scan shift (the 3,464 registers
  without an arrival were a timer artefact, not a scan defect).
- The routed top is repaired by threshold swaps on a fresh copy of its
  database, with every wire kept, inside `make signoff`.
- A clean `.ci/run` takes 17.5 minutes, under the 20 aimed at.
- `make views` writes the hand-off views; the UPF is in `constraints/`;
  the integration notes are in `doc/integration.rst`; the power-cycle
  simulation reloads the tables over AHB and fails when a reload is
  skipped; the IR limits are derived in section 11.2.

Open, each in `signoff/pending` with its figure:

- Top hold -107.3 ps at FF on 50 endpoints behind one split clock leaf,
  and setup -30.4 ps at SS on 17 endpoints.
- The top's clock tree: balanced by delay after the tree builder, it
  measured 34 ps of leaf spread with placement wires but 265 ps of clk
  register skew once routed, with 173.6 ps of clock-pin slew at TT and
  503 ps at a leaf buffer input (runs/clock_balance.rst,
  runs/closure_top.rst). The nets that the balancing step adds carry none
  of the tree's rules.
- Data slew: 157 pins over 320 ps at SS.
- Hold buffers: 6,437, not cut (mostly on scan shift links).
- The power-cycle simulation fails on the closure run's netlists with
  unknown data from beat 82 of its first sample; sign-off's gatesim passes
  on the same netlist, and the cause was not found.

The project's own checks, which the sign-off command does not make, are
listed below with their results on the final databases.

| Check | Command | Result on the final databases |
|---|---|---|
| Scan flush through every chain | `make scan-sim` | PASS: 20 chains with 8,233 flops at the top, 2 chains with 486 flops in the partition |
| Four-state reset simulation (Icarus, RTL) | `make reset-sim` | PASS, in CI |
| Power cycle on the final netlists | `make power-cycle-sim` | **FAIL**: unknown output data from beat 82 of the first sample, before power-down (runs/reports/power_cycle_sim.txt); it passed on the first run's netlists |
| Clamps are each partition output's only load | `make clamp-check` | PASS: 21 outputs, each loaded by its clamp alone |
| SLVT share per level | `make slvt-share` | PASS: 1.03% at the top, 0.64% in the partition |
| Flat timing across both levels | `make flat-timing` | **FAIL** on the top's own paths; paths across `u_edit` keep +203.0 ps setup and +33.3 ps hold |
| Clock budgets per level | `make clock-report` | **FAIL** at the top (skew, tree slew, two macro pins early); PASS in the partition |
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
e1daa00, on an otherwise idle machine), against 30 before: the bench with
its mutants and coverage runs beside the flow, and the partition's own
checks beside the top's flow. The top's flow from synthesis to global
placement is most of it.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the reset simulation and its bad-input test, beside the flow of both levels through placement of the partition and global placement of the top, the CI checks, `signoff run --early` on both levels and the floorplan check's bad-input test |
| `make signoff` | every level from a clean checkout to GDS, the top's repair ECO, the hand-off views, both sign-off runs and the project's checks; it takes hours |
| `make finish LEVEL=wme_edit` | one level to GDS (`make cts`, `global-route`, `route` stop earlier) |
| `make eco` | the routed top's ECO, into build/flow/babol_wme-eco: long clock leaves cut behind buffers of their own, slew, setup and hold repaired with the flow's extraction of the routed database, and the touched nets and their neighbours' routed again (flow/scripts/eco_repair.tcl) |
| `make eco-vt` | an ECO of threshold swaps alone, with no wire touched, into the same folder; not part of `make signoff` |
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
