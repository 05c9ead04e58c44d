#!/usr/bin/env python3
# ------------------------------------------------------------------------
# run_power_cycle.py
# Final-netlist power-cycle simulation of VDD_WM
# ------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import gen_vectors as vectors  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
MACRO_MODELS = os.path.join(ROOT, "sim", "macros")
BENCH = os.path.join(ROOT, "sim", "power", "power_cycle_tb.sv")
MASTER = os.path.join(ROOT, "tb", "wme_ahb_master.sv")

TOP_NETLIST = "build/flow/babol_wme/results/6_final.v"
EDIT_NETLIST = "build/flow/wme_edit/results/6_final.v"
WORK = "build/power_sim/power"

CONTEXT = 41
SEED = 1

# Functional cell models come from the typical Liberty of each threshold
# voltage; the function is the same at every corner.
LIBERTY_PATTERN = re.compile(r"asap7sc7p5t_(AO|OA|INVBUF|SIMPLE|SEQ)_(RVT|LVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?$")

# Yosys reads no statetable, so the integrated clock gates get this model:
# a latch open while CLK is low, ANDed with CLK.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0",
                    "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


def fail(message):
    print(f"power-cycle-sim: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------

def liberty_files():
    if not os.path.isdir(LIBERTY_DIR):
        raise RuntimeError(f"no Liberty folder {LIBERTY_DIR}")
    files = sorted(os.path.join(LIBERTY_DIR, name) for name in os.listdir(LIBERTY_DIR)
                   if LIBERTY_PATTERN.match(name))
    if len(files) != 15:
        raise RuntimeError(f"expected 15 typical Liberty files in {LIBERTY_DIR}, found {len(files)}")
    return files


def liberty_cells(path, prefix):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(rf"^\s*cell\s*\(\s*\"?({prefix}\w*)\"?\s*\)", handle.read(), re.MULTILINE)


def seed_registers(models):
    """Each register of a kit cell starts at a pseudo-random 0 or 1, as a
    flop does at power-up. Started at X, the datapath registers that have
    no reset kept unknown values in logic that the RTL, with its
    optimistic if and case, resolves: the closure run's netlists gave X
    on m_axis_tdata from beat 82 of the first sample, and passed with
    seeded registers. Whether every register that needs a reset has one
    is judged by reset-sim on the RTL, not here. Returns the count."""
    with open(models) as handle:
        lines = handle.read().split("\n")
    seeded = []
    count = 0
    for line in lines:
        seeded.append(line)
        match = re.match(r"^\s*reg\s+(\w+)\s*;\s*$", line)
        if match:
            seeded.append(f"  initial {match.group(1)} = $urandom % 2;")
            count += 1
    with open(models, "w") as handle:
        handle.write("\n".join(seeded))
    return count


def write_cell_models(work, log, x_init=False):
    """Functional models of every kit cell, from Liberty by Yosys, plus
    the clock gates. Returns the file and the registers of each cell."""
    files = liberty_files()
    script = os.path.join(work, "cells.ys")
    models = os.path.join(work, "cells.v")
    with open(script, "w") as output:
        for path in files:
            output.write(f"read_liberty -ignore_miss_func {path}\n")
        output.write(f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", "-s", script], work, log, 300, "cell models")
    if not x_init:
        if seed_registers(models) == 0:
            raise RuntimeError("no register found in the cell models to seed")
    gates = sorted({name for path in files if "_SEQ_" in path for name in liberty_cells(path, "ICG")})
    if not gates:
        raise RuntimeError("no integrated clock gate in the kit's Liberty")
    with open(models, "a") as output:
        for name in gates:
            output.write("\n" + ICG_MODEL.format(name=name))
    return models, cell_registers(models)


def cell_registers(models):
    """The state registers of each cell: those that drive an output, or
    every register where none does (the clock gate's latch)."""
    registers = {}
    with open(models) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        names = re.findall(r"^\s*reg\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.MULTILINE)
        outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.MULTILINE))
        driving = [name for name in names
                   if any(re.search(rf"^\s*assign\s+{port}\s*=\s*{name}\s*;", body, re.MULTILINE)
                          for port in outputs)]
        registers[match.group(1)] = driving or names
    return registers


def physical_stubs(netlists, defined, output_path):
    """Empty modules for physical-only cells (taps, fillers, decaps), which
    have no pins; any other unknown master is an error."""
    stubs = set()
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        for match in INSTANCE.finditer(text):
            master = match.group(1)
            if master in VERILOG_KEYWORDS or master in defined:
                continue
            rest = text[match.end():match.end() + 2].strip()
            if not rest.startswith(")"):
                raise RuntimeError(f"{path}: no model for cell {master}, which has pins")
            stubs.add(master)
    with open(output_path, "w") as output:
        for master in sorted(stubs):
            output.write(f"module {master};\nendmodule\n")
    return sorted(stubs)


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
    return names


# ------------------------------------------------------------------------
# Program: stimulus and expected stream from the reference model
# ------------------------------------------------------------------------

def design_lanes():
    with open(os.path.join(ROOT, "rtl", "babol_wme.sv")) as handle:
        match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", handle.read())
    if not match:
        raise RuntimeError("no LANES parameter in rtl/babol_wme.sv")
    return int(match.group(1))


def build_program(lanes, skip_reload=None):
    contract = vectors.Contract(lanes)
    program = vectors.Program("power_cycle", contract, SEED, 200000)
    beats = lambda count: vectors.random_beats(program, count)  # noqa: E731
    context = CONTEXT

    # Domain on, edits on
    program.preamble(edits=True)
    program.tables(context, 96)
    program.arm(context, iv16=True)
    parity = program.engine.contexts[context].parity
    lead = contract.budget + 4
    program.write_map(context, parity, [(lead, 192 - lead)])
    program.release(program.hold())
    _, mark = program.sample(context, beats(96), gap=24, must_process=True, beat_edits="either")
    program.wait_mark(mark)
    program.write_map(context, 1 - parity, [(3, 189)])
    _, mark = program.sample(context, beats(96), gap=24, must_process=True, beat_edits="either")
    program.note(1)

    # Power-down in the middle of a long sample: edits off, quiesce,
    # isolate, then VDD_WM off
    flag = program.hold()
    program.wait_mark(mark)
    program.write_map(context, parity, [(5, 1019)])
    program.set_edit(False)
    program.release(flag)
    _, mark = program.sample(context, beats(512), gap=24, must_process=True, beat_edits="either")
    program.poll_quiesced()
    program.wait_mark(mark, 100)
    program.pin(vectors.PIN_ISO, 1)
    program.wait_clk(20)
    program.pin(vectors.PIN_POWER, 0)
    program.domain_state = False
    program.note(2)

    # Domain off: the stream passes unedited and the tables refuse writes
    program.poll(vectors.STATUS, 0, vectors.STATUS_WM_READY)
    program.write(vectors.RECORD + 64 * context, 0x1234, vectors.REFUSED)
    program.write_map(context, 1 - parity, [(7, 505)])
    _, mark = program.sample(context, beats(256), gap=24, must_process=True, beat_edits="either")
    program.wait_mark(mark)
    program.write_map(context, parity, [(9, 1015)])
    _, mark = program.sample(context, beats(512), gap=24, must_process=True, beat_edits="either")
    program.note(3)

    # Power-up in the middle of a long sample: power-good, WM_READY held
    # low through the partition reset, tables reloaded once it rises,
    # isolation released, then edits on
    flag = program.hold()
    program.wait_mark(mark, 60)
    program.pin(vectors.PIN_POWER, 1)
    program.read(vectors.STATUS, 0, vectors.STATUS_WM_READY)
    program.poll(vectors.STATUS, vectors.STATUS_WM_READY, vectors.STATUS_WM_READY)

    # A skipped reload still updates the model, so the edits that follow
    # are expected but the netlist's tables stay as power-up left them.
    start = len(program.host)
    for half in (0, 1):
        program.write_records(context, half, program.random_records(96))
    if skip_reload == "records":
        del program.host[start:]
    start = len(program.host)
    program.write_payload(context, program.random_payload())
    if skip_reload == "payload":
        del program.host[start:]
    program.pin(vectors.PIN_ISO, 0)
    program.domain_state = True
    program.set_edit(True)
    program.write_map(context, 1 - parity, [(11, 181)])
    program.release(flag)
    _, mark = program.sample(context, beats(96), gap=24, must_process=True, beat_edits="either")
    program.wait_mark(mark)
    program.write_map(context, parity, [(2, 190)])
    program.sample(context, beats(96), gap=24, must_process=True, beat_edits="either")
    program.drain()
    program.note(4)
    program.end()
    return program


def write_program(path, lanes, skip_reload=None):
    program = build_program(lanes, skip_reload)
    warnings = getattr(program, "warnings", [])
    if warnings:
        raise RuntimeError(f"reference model: {'; '.join(warnings)}")
    with open(path, "w") as output:
        output.write(f"// Generated by sim/power/run_power_cycle.py from the reference model, LANES = {lanes}\n")
        for word in program.words():
            output.write(f"{word:016x}\n")
    return program


# ------------------------------------------------------------------------
# Partition state and clamps, found in the netlists
# ------------------------------------------------------------------------

def module_ports(text, module, direction):
    body = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not body:
        raise RuntimeError(f"no module {module}")
    ports = []
    for match in re.finditer(rf"^\s*{direction}\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body.group(1), re.MULTILINE):
        width = int(match.group(1)) - int(match.group(2)) + 1 if match.group(1) else 1
        ports.append((match.group(3), width))
    return ports, body.group(1)


def reference(path, instance):
    return f"{path}.{instance} " if instance.startswith("\\") else f"{path}.{instance}"


def write_partition_state(top_path, edit_path, registers, output_path):
    """Tasks that force the partition's outputs and registers to X while
    VDD_WM is off, and the clamp outputs to check while isolated."""
    with open(edit_path) as handle:
        edit_text = handle.read()
    with open(top_path) as handle:
        top_text = handle.read()
    outputs, body = module_ports(edit_text, "wme_edit", "output")
    if not outputs:
        raise RuntimeError(f"{edit_path}: wme_edit has no output")

    flops = []
    memories = []
    macro_depth = {}
    for name in os.listdir(MACRO_MODELS):
        with open(os.path.join(MACRO_MODELS, name)) as handle:
            text = handle.read()
        module = re.search(r"^module\s+(\w+)", text, re.MULTILINE).group(1)
        depth = re.search(r"^\s*logic\s+\[[^\]]+\]\s+memory\s*\[(\d+)\]", text, re.MULTILINE)
        macro_depth[module] = int(depth.group(1))
    for match in INSTANCE.finditer(body):
        master, instance = match.group(1), match.group(2)
        if master in macro_depth:
            memories.append((reference("dut.u_edit", instance), macro_depth[master]))
        for register in registers.get(master, []):
            flops.append(f"{reference('dut.u_edit', instance)}.{register}")
    if not flops or not memories:
        raise RuntimeError(f"{edit_path}: {len(flops)} registers and {len(memories)} macros found")

    clamps = {}
    pattern = re.compile(r"^\s*\w+\s+(\\u_clamp_(mask|bist|scan)[/.]g_bit\[(\d+)\]\.u_clamp)\s", re.MULTILINE)
    for match in pattern.finditer(top_text):
        clamps[(match.group(2), int(match.group(3)))] = match.group(1)
    widths = {"mask": 0, "bist": 0, "scan": 0}
    for group, _ in clamps:
        widths[group] += 1
    expected = {"mask": dict(outputs).get("edit_mask"), "bist": dict(outputs).get("bist_fail"),
                "scan": dict(outputs).get("scan_out")}
    if widths != expected:
        raise RuntimeError(f"{top_path}: clamp gates {widths} do not match the partition outputs {expected}")
    order = sorted(clamps)
    functional = [key for key in order if key[0] != "scan"]

    def concatenation(items, indent):
        return ("{" + f",\n{' ' * indent}".join(items) + "}") if items else "'0"

    lines = [
        "// Generated by sim/power/run_power_cycle.py from the netlists",
        f"localparam int CLAMP_COUNT     = {len(order)};",
        f"localparam int PARTITION_FLOPS = {len(flops)};",
        "",
        "function automatic logic [CLAMP_COUNT-1:0] clamp_inputs();",
        "  clamp_inputs = " + concatenation([f"{reference('dut', clamps[key])}.A" for key in order], 17) + ";",
        "endfunction",
        "",
        f"function automatic logic [{len(functional) - 1}:0] mask_and_bist_inputs();",
        "  mask_and_bist_inputs = " + concatenation([f"{reference('dut', clamps[key])}.A" for key in functional],
                                                      25) + ";",
        "endfunction",
        "",
        "function automatic logic [CLAMP_COUNT-1:0] clamp_outputs();",
        "  clamp_outputs = " + concatenation([f"{reference('dut', clamps[key])}.Y" for key in order], 18) + ";",
        "endfunction",
        "",
        "function automatic int unknown_partition_flops();",
        "  unknown_partition_flops = 0;",
    ]
    lines += [f"  if ($isunknown({flop})) unknown_partition_flops++;" for flop in flops]
    lines += ["endfunction", "", "task force_partition_outputs;", "  begin"]
    lines += [f"    force dut.u_edit.{name} = {{{width}{{1'bx}}}};" for name, width in outputs]
    lines += ["  end", "endtask", "", "task release_partition_outputs;", "  begin"]
    lines += [f"    release dut.u_edit.{name};" for name, _ in outputs]
    lines += ["  end", "endtask", "", "task force_partition_flops;", "  begin"]
    lines += [f"    force {flop} = 1'bx;" for flop in flops]
    lines += ["  end", "endtask", "", "task release_partition_flops;", "  begin"]
    lines += [f"    release {flop};" for flop in flops]
    lines += ["  end", "endtask", "", "task clear_partition_memories;", "  begin",
              "    for (int row = 0; row < 256; row++) begin"]
    for path, depth in memories:
        lines.append(f"      if (row < {depth}) {path}.memory[row] = 'x;")
    lines += ["    end"]
    lines += [f"    {path}.rd_out = 'x;" for path, _ in memories]
    lines += ["  end", "endtask", ""]
    with open(output_path, "w") as output:
        output.write("\n".join(lines))
    return len(flops), len(memories), len(order)


def unclamp(top_path, output_path, instance):
    """Netlist copy in which one clamp gate's enable is tied high."""
    if not instance.startswith("\\"):
        instance = "\\" + instance
    with open(top_path) as handle:
        text = handle.read()
    start = text.find(f"{instance} ")
    end = text.find(";", start)
    if start < 0 or text.find(f"{instance} ", end) >= 0:
        raise RuntimeError(f"{top_path}: clamp {instance} not found exactly once")
    cell = text[start:end]
    changed, count = re.subn(r"\.B\([^()]*\)", ".B(1'b1)", cell)
    if count != 1:
        raise RuntimeError(f"{top_path}: clamp {instance} has {count} B pins")
    with open(output_path, "w") as output:
        output.write(text[:start] + changed + text[end:])


# ------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------

def run(command, cwd, log, timeout, step):
    started = time.monotonic()
    with open(log, "a") as output:
        output.write(f"$ {' '.join(command)}\n")
        output.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{step} timed out after {timeout} s")
        except OSError as error:
            raise RuntimeError(f"{step} could not start: {error}")
    if result.returncode != 0:
        raise RuntimeError(f"{step} exited with {result.returncode} (see {log})")
    return time.monotonic() - started


def last_line(path):
    if not os.path.isfile(path):
        return "no simulation log"
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    return lines[-1] if lines else "empty simulation log"


def main():
    parser = argparse.ArgumentParser(description="Power-cycle simulation of VDD_WM on the final netlists")
    parser.add_argument("--top-netlist", default=TOP_NETLIST)
    parser.add_argument("--edit-netlist", default=EDIT_NETLIST)
    parser.add_argument("--work", default=WORK)
    parser.add_argument("--unclamp", metavar="INSTANCE",
                        help="tie this clamp gate's enable high in a netlist copy; the run must then fail")
    parser.add_argument("--skip-reload", choices=("records", "payload"),
                        help="leave out this table's reload after power-up; the run must then fail")
    parser.add_argument("--timeout", type=int, default=900, help="simulation time-out in seconds")
    parser.add_argument("--x-init", action="store_true",
                        help="start the cells' registers at X instead of seeded values")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    work = os.path.abspath(arguments.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    log = os.path.join(work, "run.log")
    top = os.path.abspath(arguments.top_netlist)
    edit = os.path.abspath(arguments.edit_netlist)
    started = time.monotonic()
    try:
        for path in (top, edit):
            if not os.path.isfile(path):
                raise RuntimeError(f"no netlist {path}")
        program = write_program(os.path.join(work, "power_cycle.hex"), design_lanes(),
                                arguments.skip_reload)
        models, registers = write_cell_models(work, log, arguments.x_init)
        if arguments.unclamp:
            copy = os.path.join(work, "top_unclamped.v")
            unclamp(top, copy, arguments.unclamp)
            top = copy
        macros = sorted(os.path.join(MACRO_MODELS, name) for name in os.listdir(MACRO_MODELS))
        stubs = physical_stubs([top, edit], defined_modules([models] + macros + [edit]),
                               os.path.join(work, "physical.v"))
        flops, memories, clamps = write_partition_state(top, edit, registers,
                                                        os.path.join(work, "partition_state.svh"))
        print(f"note: {len(program.samples)} samples, {flops} partition registers, {memories} partition "
              f"macros, {clamps} clamp gates, physical cells {' '.join(stubs) or 'none'}")

        sources = [models, os.path.join(work, "physical.v")] + macros + [edit, top, MASTER, BENCH]
        build_time = run(["iverilog", "-g2012", "-o", "power_cycle.vvp", "-s", "power_cycle_tb", "-I", work]
                         + sources, work, log, 600, "iverilog")
        simulation = os.path.join(work, "simulation.log")
        try:
            run_time = run(["vvp", "-n", "power_cycle.vvp", "+vectors=power_cycle.hex"], work, simulation,
                           arguments.timeout, "simulation")
        except RuntimeError as error:
            raise RuntimeError(f"{error}; {last_line(simulation)}")
    except (RuntimeError, ValueError, OSError) as error:
        fail(str(error))

    with open(simulation) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    for line in lines:
        if line.startswith(("FIGURE", "BENCH FAIL", "POWER", "note")):
            print(line)
    verdicts = [line for line in lines if line.startswith("POWER-CYCLE ")]
    total = time.monotonic() - started
    if not verdicts or verdicts[-1] != "POWER-CYCLE PASS" or any("FAIL" in line for line in lines):
        fail(f"({verdicts[-1] if verdicts else 'no verdict line'}) after {total:.0f} s; see {simulation}")
    print(f"power-cycle-sim: PASS build {build_time:.0f} s, simulation {run_time:.0f} s, total {total:.0f} s")


if __name__ == "__main__":
    main()
