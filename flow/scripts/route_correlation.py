#!/usr/bin/env python3
# ------------------------------------------------------------------------
# route_correlation.py
# Joins global route and routed figures into tables
# ------------------------------------------------------------------------
"""Reads the files that route_correlation.tcl wrote for the two stages
into one folder, with the estimate's and the extraction's SPEF, and
writes endpoints.csv, nets.csv, layers.csv, clock_pins.csv and
summary.txt beside them. Exits non-zero, naming the cause, where an input
is missing or a table would come out empty."""

import csv
import os
import sys
from collections import defaultdict

STAGES = ("global_route", "routed")
MOVERS = 20
LISTED = 10


def fail(message):
    sys.exit("route_correlation: " + message)


def read_table(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("no file at " + path)
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        fail(path + " holds no rows")
    return rows


def read_inputs(path):
    if not os.path.isfile(path):
        fail("no file at " + path)
    values = {}
    with open(path) as stream:
        for line in stream:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    return values


def plain(name):
    return name.replace("\\", "")


def number(text):
    return float(text) if text not in ("", None) else None


def ratio(top, bottom):
    if top is None or bottom is None or bottom == 0:
        return None
    return top / bottom


def field(value, digits=3):
    if value is None:
        return ""
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def write_table(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        for row in rows:
            writer.writerow([field(value) for value in row])


# ------------------------------------------------------------------ SPEF
# Per net: wire capacitance in all and to other nets (fF), and the sum of
# its resistors (ohm). Pin capacitance is not in either file. The total
# is the *D_NET figure: the estimate's SPEF leaves the capacitance of
# some nodes out of its *CAP lines (300 of 3,118 fF on wme_edit) while
# its *D_NET total equals the wire capacitance that report_net gives.
UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("no SPEF at " + path)
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_scale = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "names"
            elif head == "*D_NET":
                if cap_scale is None or res_scale is None:
                    fail(path + " has no *C_UNIT or *R_UNIT before its nets")
                name = plain(names.get(words[1], words[1]))
                current = nets.setdefault(name, {"total": 0.0, "coupling": 0.0, "resistance": 0.0})
                current["total"] += float(words[2]) * cap_scale
                section = None
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                current = None
                section = None
            elif section == "names" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif current is not None and section == "*CAP":
                if len(words) == 4:
                    current["coupling"] += float(words[3]) * cap_scale
            elif current is not None and section == "*RES" and len(words) == 4:
                current["resistance"] += float(words[3]) * res_scale
    if not nets:
        fail(path + " holds no *D_NET")
    return nets


# --------------------------------------------------------------- layer RC
# set_layer_rc lines of the platform file: kohm/um and fF/um, kohm per via
def read_layer_rc(path):
    if not os.path.isfile(path):
        fail("no file at " + path)
    metals = {}
    vias = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if "-layer" in options:
                metals[options["-layer"]] = (float(options["-resistance"]) * 1e3,
                                             float(options["-capacitance"]))
            elif "-via" in options:
                vias[options["-via"]] = float(options["-resistance"]) * 1e3
    if not metals:
        fail(path + " sets no layer RC")
    return metals, vias


# ------------------------------------------------------------ least squares
# Fits y = sum(b_j x_j) without intercept by the normal equations, over
# the columns that carry enough of the total; the others get None.
def fit(rows, columns, minimum_share=0.002):
    totals = [sum(x[j] for x, _ in rows) for j in range(len(columns))]
    scale = max(totals) if totals else 0
    used = [j for j, total in enumerate(totals) if scale > 0 and total >= minimum_share * scale]
    if not used:
        return [None] * len(columns), None
    size = len(used)
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for x, y in rows:
        values = [x[j] for j in used]
        for a in range(size):
            if values[a] == 0:
                continue
            for b in range(size):
                matrix[a][b] += values[a] * values[b]
            matrix[a][size] += values[a] * y
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            return [None] * len(columns), None
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                for k in range(column, size + 1):
                    matrix[row][k] -= factor * matrix[column][k]
    solved = [matrix[k][size] / matrix[k][k] for k in range(size)]
    result = [None] * len(columns)
    for k, j in enumerate(used):
        result[j] = solved[k]
    mean = sum(y for _, y in rows) / len(rows)
    residual = sum((y - sum(result[j] * x[j] for j in used)) ** 2 for x, y in rows)
    spread = sum((y - mean) ** 2 for _, y in rows)
    return result, (1 - residual / spread) if spread > 0 else None


def main():
    if len(sys.argv) != 2:
        fail("usage: route_correlation.py OUTPUT_FOLDER")
    folder = sys.argv[1]
    inputs = {stage: read_inputs(os.path.join(folder, f"{stage}_inputs.txt")) for stage in STAGES}
    endpoints = {stage: read_table(os.path.join(folder, f"{stage}_endpoints.csv")) for stage in STAGES}
    paths = {stage: read_table(os.path.join(folder, f"{stage}_paths.csv")) for stage in STAGES}
    clock_pins = {stage: read_table(os.path.join(folder, f"{stage}_clock_pins.csv")) for stage in STAGES}
    net_rows = {stage: read_table(os.path.join(folder, f"{stage}_nets.csv")) for stage in STAGES}
    estimate = read_spef(inputs["global_route"]["parasitics"])
    extracted = read_spef(inputs["routed"]["parasitics"])
    layer_rc, via_rc = read_layer_rc(inputs["global_route"]["layer_rc"])

    metals = [name[len("routed_"):] for name in net_rows["routed"][0]
              if name.startswith("routed_M")]
    cuts = [name[len("routed_"):] for name in net_rows["routed"][0]
            if name.startswith("routed_V")]
    for name in metals:
        if name not in layer_rc:
            fail(f"{inputs['global_route']['layer_rc']} has no RC for {name}")

    # ------------------------------------------------------------ nets
    nets = {}
    for row in net_rows["global_route"]:
        name = plain(row["net"])
        nets[name] = {
            "clock": row["clock"] == "1",
            "rule": row["rule"],
            "pins": int(row["pins"]),
            "guide": {layer: float(row["guide_" + layer]) for layer in metals},
            "route": {layer: float(row["route_" + layer]) for layer in metals + cuts},
        }
    only_routed = 0
    for row in net_rows["routed"]:
        name = plain(row["net"])
        if name not in nets:
            only_routed += 1
            nets[name] = {"clock": row["clock"] == "1", "rule": row["rule"], "pins": int(row["pins"]),
                          "guide": None, "route": None}
        net = nets[name]
        net["routed"] = {layer: float(row["routed_" + layer]) for layer in metals + cuts}
        net["routed_rule"] = row["rule"]
        net["clock"] = net["clock"] or row["clock"] == "1"
    for name, net in nets.items():
        net.setdefault("routed", None)
        net["estimate"] = estimate.get(name)
        net["extracted"] = extracted.get(name)

    def length(net, key):
        lengths = net.get(key)
        return sum(lengths[layer] for layer in metals) if lengths else None

    def capacitance(values):
        return values["total"] if values else None

    # ------------------------------------------------------- path steps
    # A step onto a pin of the same net is a wire; any other is a cell
    def path_steps(rows):
        by_endpoint = defaultdict(list)
        for row in rows:
            by_endpoint[row["endpoint"]].append(row)
        result = {}
        for endpoint, points in by_endpoint.items():
            points.sort(key=lambda row: int(row["step"]))
            wires = {}
            cell = 0.0
            for before, after in zip(points, points[1:]):
                delay = float(after["arrival"]) - float(before["arrival"])
                if after["net"] == before["net"] and after["net"] != "-":
                    wires[plain(after["net"])] = wires.get(plain(after["net"]), 0.0) + delay
                else:
                    cell += delay
            nets_on_path = [plain(row["net"]) for row in points if row["net"] != "-"]
            result[endpoint] = {"wires": wires, "cell": cell,
                                "nets": list(dict.fromkeys(nets_on_path))}
        return result

    steps = {stage: path_steps(paths[stage]) for stage in STAGES}
    chosen = list(steps["routed"])
    by_stage = {stage: {row["endpoint"]: row for row in endpoints[stage]} for stage in STAGES}

    # ------------------------------------------------------- endpoints
    endpoint_rows = []
    path_nets = set()
    missing_slack = 0
    for endpoint in chosen:
        early = by_stage["global_route"].get(endpoint)
        late = by_stage["routed"][endpoint]
        if early is None:
            missing_slack += 1
        routed_path = steps["routed"][endpoint]
        grt_path = steps["global_route"].get(endpoint)
        path_nets.update(routed_path["nets"])
        if grt_path:
            path_nets.update(grt_path["nets"])

        def change(key):
            if early is None or early[key] == "" or late[key] == "":
                return None
            return float(late[key]) - float(early[key])

        # slack change = (capture + other) - (start + data)
        row = {"endpoint": endpoint, "clock": late["clock"], "startpoint": late["startpoint"],
               "slack_global_route": number(early["slack"]) if early else None,
               "slack_routed": float(late["slack"]), "slack_change": change("slack"),
               "launch_latency_change": change("launch_latency"),
               "start_arrival_change": change("start_arrival"),
               "data_delay_change": None, "capture_latency_change": change("capture_latency"),
               "other_required_change": None, "wire_delay_change": None,
               "cell_delay_change": None}
        if early is not None:
            row["data_delay_change"] = change("arrival") - change("start_arrival")
            row["other_required_change"] = change("required") - change("capture_latency")
        row["largest_wire_loss_net"] = row["largest_wire_loss_ps"] = None
        if grt_path:
            row["wire_delay_change"] = sum(routed_path["wires"].values()) - sum(grt_path["wires"].values())
            row["cell_delay_change"] = routed_path["cell"] - grt_path["cell"]
            for name, delay in routed_path["wires"].items():
                if name in grt_path["wires"]:
                    gain = delay - grt_path["wires"][name]
                    if row["largest_wire_loss_ps"] is None or gain > row["largest_wire_loss_ps"]:
                        row["largest_wire_loss_net"], row["largest_wire_loss_ps"] = name, gain
        guide = routed = est_cap = ext_cap = 0.0
        complete = True
        row["largest_added_cap_net"] = row["largest_added_cap_ff"] = None
        for name in routed_path["nets"]:
            net = nets.get(name)
            if net is None or net["guide"] is None or net["routed"] is None \
               or net["estimate"] is None or net["extracted"] is None:
                complete = False
                continue
            guide += length(net, "guide")
            routed += length(net, "routed")
            est_cap += capacitance(net["estimate"])
            ext_cap += capacitance(net["extracted"])
            added = capacitance(net["extracted"]) - capacitance(net["estimate"])
            if row["largest_added_cap_ff"] is None or added > row["largest_added_cap_ff"]:
                row["largest_added_cap_net"], row["largest_added_cap_ff"] = name, added
        row.update({"path_nets": len(routed_path["nets"]), "path_routed_um": routed,
                    "path_guide_um": guide, "path_detour": ratio(routed, guide),
                    "path_estimated_cap_ff": est_cap, "path_extracted_cap_ff": ext_cap,
                    "path_cap_ratio": ratio(ext_cap, est_cap),
                    "net_data": "" if complete else "incomplete",
                    "global_route_path": "same" if grt_path and grt_path["nets"] == routed_path["nets"]
                    else ("changed" if grt_path else "not listed")})
        endpoint_rows.append(row)
    if not endpoint_rows:
        fail("no endpoint to compare")
    endpoint_rows.sort(key=lambda row: (row["slack_change"] is None, row["slack_change"] or 0))
    endpoint_header = list(endpoint_rows[0])
    write_table(os.path.join(folder, "endpoints.csv"), endpoint_header,
                [[row[key] for key in endpoint_header] for row in endpoint_rows])

    # ------------------------------------------------------------ net table
    listed = sorted(name for name in nets if name in path_nets or nets[name]["clock"])
    net_table = []
    gaps = []
    for name in listed:
        net = nets[name]
        if name in path_nets and (net["estimate"] is None or net["extracted"] is None) \
           and (length(net, "route") or length(net, "routed")):
            gaps.append(name)
        est_c = capacitance(net["estimate"])
        ext_c = capacitance(net["extracted"])
        est_r = net["estimate"]["resistance"] if net["estimate"] else None
        ext_r = net["extracted"]["resistance"] if net["extracted"] else None
        guide_length = length(net, "guide")
        route_length = length(net, "route")
        routed_length = length(net, "routed")
        row = [name, "clock" if net["clock"] else "signal", net.get("routed_rule", net["rule"]),
               net["pins"], "yes" if name in path_nets else "",
               est_c, ext_c, net["extracted"]["coupling"] if net["extracted"] else None,
               ratio(ext_c, est_c), est_r, ext_r, ratio(ext_r, est_r),
               guide_length, route_length, routed_length, ratio(routed_length, guide_length),
               ratio(est_c, route_length), ratio(ext_c, routed_length)]
        for key in ("guide", "route", "routed"):
            row += [net[key][layer] if net[key] else None for layer in metals]
        for key in ("route", "routed"):
            row += [int(net[key][layer]) if net[key] else None for layer in cuts]
        net_table.append(row)
    if gaps:
        fail(f"{len(gaps)} wired nets on the paths have no estimate or no extraction,"
             f" {gaps[0]} first")
    header = ["net", "type", "rule", "pins", "on_path", "estimated_cap_ff", "extracted_cap_ff",
              "extracted_coupling_ff", "cap_ratio", "estimated_res_ohm", "extracted_res_ohm",
              "res_ratio", "guide_um", "global_route_um", "routed_um", "detour",
              "estimated_ff_per_um", "extracted_ff_per_um"]
    header += [f"guide_{layer}" for layer in metals]
    header += [f"global_route_{layer}" for layer in metals]
    header += [f"routed_{layer}" for layer in metals]
    header += [f"global_route_{layer}" for layer in cuts]
    header += [f"routed_{layer}" for layer in cuts]
    write_table(os.path.join(folder, "nets.csv"), header, net_table)

    # ------------------------------------------------------ per-layer fit
    # Net capacitance and resistance against length per layer (and vias for
    # resistance), over every net with both a route and its parasitics.
    # The same fit of the estimate against the global route's own lengths
    # shows how closely the method gives back the platform's values.
    extracted_c, extracted_r, estimated_c, estimated_r = [], [], [], []
    for net in nets.values():
        if net["routed"] and net["extracted"] and length(net, "routed"):
            x = [net["routed"][layer] for layer in metals]
            extracted_c.append((x, capacitance(net["extracted"])))
            extracted_r.append((x + [net["routed"][layer] for layer in cuts],
                                net["extracted"]["resistance"]))
        if net["route"] and net["estimate"] and length(net, "route"):
            x = [net["route"][layer] for layer in metals]
            estimated_c.append((x, capacitance(net["estimate"])))
            estimated_r.append((x + [net["route"][layer] for layer in cuts],
                                net["estimate"]["resistance"]))
    if len(extracted_c) < 2 * len(metals) or len(estimated_c) < 2 * len(metals):
        fail(f"too few wired nets to fit ({len(extracted_c)} routed, {len(estimated_c)} estimated)")
    fit_ext_c, quality_ext_c = fit(extracted_c, metals)
    fit_ext_r, quality_ext_r = fit(extracted_r, metals + cuts)
    fit_est_c, quality_est_c = fit(estimated_c, metals)
    fit_est_r, quality_est_r = fit(estimated_r, metals + cuts)
    if all(value is None for value in fit_ext_c) or all(value is None for value in fit_est_c):
        fail("the per-layer fit has no solution")

    def total(key, layer):
        return sum(net[key][layer] for net in nets.values() if net[key])

    layer_rows = []
    for j, layer in enumerate(metals):
        platform_r, platform_c = layer_rc[layer]
        guide, route, routed = (total(key, layer) for key in ("guide", "route", "routed"))
        layer_rows.append([
            layer, guide, route, routed, ratio(routed, guide), ratio(routed, route),
            platform_c, fit_est_c[j], fit_ext_c[j], ratio(fit_ext_c[j], platform_c),
            platform_r, fit_est_r[j], fit_ext_r[j], ratio(fit_ext_r[j], platform_r)])
    for j, layer in enumerate(cuts, start=len(metals)):
        platform_r = via_rc.get(layer)
        route, routed = (total(key, layer) for key in ("route", "routed"))
        layer_rows.append([
            layer, None, route, routed, None, ratio(routed, route),
            None, None, None, None,
            platform_r, fit_est_r[j], fit_ext_r[j], ratio(fit_ext_r[j], platform_r)])
    write_table(os.path.join(folder, "layers.csv"), [
        "layer", "guide_um", "global_route_um_or_vias", "routed_um_or_vias",
        "routed_to_guide", "routed_to_global_route", "platform_ff_per_um",
        "estimate_fit_ff_per_um", "extracted_fit_ff_per_um", "extracted_to_platform_c",
        "platform_ohm_per_um_or_via", "estimate_fit_ohm", "extracted_fit_ohm",
        "extracted_to_platform_r"], layer_rows)

    # ---------------------------------------------------------- clock pins
    # Skew grows with the spread of the changes, so pins are ranked by how
    # far their change lies from the mean change of their clock's registers
    arrivals = {stage: {(row["pin"], row["clock"]): row for row in clock_pins[stage]}
                for stage in STAGES}
    clock_rows = []
    for (pin, clock), late in arrivals["routed"].items():
        early = arrivals["global_route"].get((pin, clock))
        net = nets.get(plain(late["net"]))
        clock_rows.append({
            "pin": pin, "clock": clock, "kind": late["kind"], "master": late["master"],
            "net": late["net"], "arrival_global_route": number(early["arrival"]) if early else None,
            "arrival_routed": float(late["arrival"]),
            "change": float(late["arrival"]) - float(early["arrival"]) if early else None,
            "change_from_clock_mean": None,
            "net_detour": ratio(length(net, "routed"), length(net, "guide")) if net else None,
            "net_cap_ratio": ratio(capacitance(net["extracted"]), capacitance(net["estimate"]))
            if net else None})
    clock_means = {}
    for clock in sorted({row["clock"] for row in clock_rows}):
        changes = [row["change"] for row in clock_rows if row["clock"] == clock
                   and row["kind"] == "register" and row["change"] is not None]
        if changes:
            clock_means[clock] = sum(changes) / len(changes)
    if not clock_means:
        fail("no register clock pin is in both sessions")
    for row in clock_rows:
        if row["change"] is not None and row["clock"] in clock_means:
            row["change_from_clock_mean"] = row["change"] - clock_means[row["clock"]]
    clock_rows.sort(key=lambda row: -abs(row["change_from_clock_mean"] or 0))
    clock_header = list(clock_rows[0])
    write_table(os.path.join(folder, "clock_pins.csv"), clock_header,
                [[row[key] for key in clock_header] for row in clock_rows])

    # ------------------------------------------------------------- summary
    lines = []
    say = lines.append
    say("Route stage correlation")
    say("")
    for stage in STAGES:
        say(f"{stage:13s} {inputs[stage]['database']}")
        say(f"{'':13s} {inputs[stage]['parasitics']}")
    say(f"corner        {inputs['routed']['corner']}")
    say("")

    say("1. Setup endpoints")
    say("")
    say(f"{'':26s}{'global route':>14s}{'routed':>12s}")
    figures = {}
    for stage in STAGES:
        slacks = [float(row["slack"]) for row in endpoints[stage]]
        negative = [value for value in slacks if value < 0]
        figures[stage] = (min(slacks), sum(negative), len(negative), len(slacks))
    say(f"{'worst slack (ps)':26s}{figures['global_route'][0]:14.2f}{figures['routed'][0]:12.2f}")
    say(f"{'TNS (ps)':26s}{figures['global_route'][1]:14.2f}{figures['routed'][1]:12.2f}")
    say(f"{'negative endpoints':26s}{figures['global_route'][2]:14d}{figures['routed'][2]:12d}")
    say(f"{'endpoints':26s}{figures['global_route'][3]:14d}{figures['routed'][3]:12d}")
    for key, label in (("worst_slack", "worst slack, tool (ps)"), ("total_negative_slack", "TNS, tool (ps)")):
        say(f"{label:26s}{inputs['global_route'][key]:>14s}{inputs['routed'][key]:>12s}")
    say(f"{'drivers without parasitics':26s}{inputs['global_route']['unannotated_drivers']:>14s}"
        f"{inputs['routed']['unannotated_drivers']:>12s}")
    say("")
    compared = [row for row in endpoint_rows if row["slack_change"] is not None]
    say(f"{len(chosen)} endpoints are the worst {len(steps['global_route'])} of global route and"
        f" the worst of the routed session together; {missing_slack} have no global route slack,"
        f" and {inputs['routed']['grt_endpoints_missing']} of the global route's worst are not"
        f" endpoints of the routed database.")
    say("A slack change splits into capture clock and other required terms (setup time,")
    say("reconvergence) less the change of the start arrival (launch clock and clock to output,")
    say("or the port's delay) and of the data path after it, its wires and cells where the")
    say("global route session listed the same endpoint.")
    columns = (("slack_change", "change"), ("capture_latency_change", "capture"),
               ("other_required_change", "other"), ("launch_latency_change", "launch"),
               ("start_arrival_change", "start"), ("data_delay_change", "data"),
               ("wire_delay_change", "wires"), ("cell_delay_change", "cells"))
    if compared:
        def mean(key):
            values = [row[key] for row in compared if row[key] is not None]
            return f"{sum(values) / len(values):+.2f}" if values else "-"
        say("Mean change (ps): " + ", ".join(f"{label} {mean(key)}" for key, label in columns) + ".")
    say("")
    say("Largest losses (ps; detour is routed over guide length of the path's nets):")
    say(f"  {'slack':>8s} " + " ".join(f"{label:>7s}" for _, label in columns)
        + f" {'detour':>6s} {'C ratio':>7s}  endpoint / net with the largest wire loss")
    for row in compared[:LISTED]:
        say(f"  {row['slack_routed']:8.2f} " + " ".join(f"{field(row[key], 2):>7s}" for key, _ in columns)
            + f" {field(row['path_detour'], 2):>6s} {field(row['path_cap_ratio'], 2):>7s}"
            f"  {row['endpoint']} / {row['largest_wire_loss_net'] or '-'}"
            f" {field(row['largest_wire_loss_ps'], 2)}")
    say("")

    say("2. Nets on those paths and clock nets")
    say("")
    guided = [net for net in nets.values() if net["guide"] and length(net, "route")]
    wired = [net for net in nets.values() if net["routed"] and length(net, "routed")]
    say(f"Of {len(guided)} nets with a global route {sum(1 for net in guided if net['estimate'])}"
        f" have an estimate, and of {len(wired)} with a routed wire"
        f" {sum(1 for net in wired if net['extracted'])} have an extraction;"
        f" {only_routed} nets are in the routed database only.")
    say("")
    say(f"  {'class':24s} {'nets':>6s} {'detour':>7s} {'C ratio':>8s} {'R ratio':>8s}"
        f" {'est fF/um':>10s} {'ext fF/um':>10s} {'coupling':>9s}")
    classes = defaultdict(list)
    for name in listed:
        net = nets[name]
        if not (net["route"] and net["routed"] and net["estimate"] and net["extracted"]):
            continue
        if name in path_nets and not net["clock"]:
            classes["signal on paths"].append(net)
        if net["clock"]:
            rule = net.get("routed_rule", net["rule"])
            classes["clock, rule " + rule if rule != "-" else "clock, default rule"].append(net)
    if not classes:
        fail("no net on the paths or clock net has both routes and parasitics")
    for label in sorted(classes):
        members = classes[label]
        guide_sum = sum(length(net, "guide") for net in members)
        route_sum = sum(length(net, "route") for net in members)
        routed_sum = sum(length(net, "routed") for net in members)
        est_c = sum(capacitance(net["estimate"]) for net in members)
        ext_c = sum(capacitance(net["extracted"]) for net in members)
        est_r = sum(net["estimate"]["resistance"] for net in members)
        ext_r = sum(net["extracted"]["resistance"] for net in members)
        coupling = sum(net["extracted"]["coupling"] for net in members)
        say(f"  {label:24s} {len(members):6d} {field(ratio(routed_sum, guide_sum), 3):>7s}"
            f" {field(ratio(ext_c, est_c), 3):>8s} {field(ratio(ext_r, est_r), 3):>8s}"
            f" {field(ratio(est_c, route_sum), 4):>10s} {field(ratio(ext_c, routed_sum), 4):>10s}"
            f" {field(ratio(coupling, ext_c), 3):>9s}")
    say("  Detour is routed over guide length, est fF/um the estimate over the global route's")
    say("  length with pin connections, coupling the share of the extracted C.")
    say("")
    say("  Layer assignment, guide um / routed um (vias: global route / routed):")
    say("  " + f"{'class':24s}" + "".join(f" {layer:>13s}" for layer in metals + cuts))
    for label in sorted(classes):
        members = classes[label]
        cells = []
        for layer in metals:
            cells.append(f"{sum(net['guide'][layer] for net in members):.0f}/"
                         f"{sum(net['routed'][layer] for net in members):.0f}")
        for layer in cuts:
            cells.append(f"{sum(net['route'][layer] for net in members):.0f}/"
                         f"{sum(net['routed'][layer] for net in members):.0f}")
        say("  " + f"{label:24s}" + "".join(f" {cell:>13s}" for cell in cells))
    say("")
    gains = sorted((row for row in net_table if row[4] == "yes" and row[5] is not None
                    and row[6] is not None), key=lambda row: row[5] - row[6])
    say("  Path nets with the largest added capacitance (fF):")
    say(f"  {'estimated':>10s} {'extracted':>10s} {'detour':>7s} {'est R':>8s} {'ext R':>8s}  net")
    for row in gains[:LISTED]:
        say(f"  {row[5]:10.2f} {row[6]:10.2f} {field(row[15], 2):>7s} {field(row[9], 1):>8s}"
            f" {field(row[10], 1):>8s}  {row[0]}")
    say("")

    say("3. Per-layer fit of net C and R against length per layer")
    say("")
    say(f"  {'layer':5s} {'routed':>8s} {'to guide':>8s} {'to grt':>7s} {'setRC fF/um':>11s}"
        f" {'est fit':>8s} {'ext fit':>8s} {'ratio':>6s} {'setRC ohm':>9s} {'est fit':>8s}"
        f" {'ext fit':>8s} {'ratio':>6s}")
    for row in layer_rows:
        say(f"  {row[0]:5s} {field(row[3], 0):>8s} {field(row[4], 3):>8s} {field(row[5], 3):>7s}"
            f" {field(row[6], 4):>11s} {field(row[7], 4):>8s} {field(row[8], 4):>8s} {field(row[9], 2):>6s}"
            f" {field(row[10], 2):>9s} {field(row[11], 2):>8s} {field(row[12], 2):>8s} {field(row[13], 2):>6s}")
    say(f"  Fit quality R2: extracted C {field(quality_ext_c, 4)}, R {field(quality_ext_r, 4)};"
        f" estimate C {field(quality_est_c, 4)}, R {field(quality_est_r, 4)}"
        f" ({len(extracted_c)} routed and {len(estimated_c)} estimated nets).")
    say("  Routed is um of wire (vias on V rows) against the guides and the global route's own")
    say("  length with pin connections; resistance is per um, or per via on V rows. A layer with")
    say("  under 0.2 % of the wire is left out of the fit.")
    say("")

    say("4. Register clock arrivals (late, rising)")
    say("")
    say(f"  {'clock':6s} {'registers':>9s} {'skew grt':>9s} {'skew routed':>11s} {'mean change':>11s}")
    for clock, mean_change in clock_means.items():
        registers = [row for row in clock_rows if row["clock"] == clock and row["kind"] == "register"
                     and row["change"] is not None]
        early = [row["arrival_global_route"] for row in registers]
        late = [row["arrival_routed"] for row in registers]
        say(f"  {clock:6s} {len(registers):9d} {max(early) - min(early):9.2f}"
            f" {max(late) - min(late):11.2f} {mean_change:+11.2f}")
    say("  Registers only: macros and clock gates are left out, as in the clock report.")
    say("")
    say("  Leaf nets whose registers move furthest from their clock's mean change (ps):")
    say(f"  {'change':>8s} {'from mean':>9s} {'registers':>9s} {'detour':>7s} {'C ratio':>7s}"
        f" {'R ratio':>7s} {'rule':>10s}  net")
    by_net = defaultdict(list)
    for row in clock_rows:
        if row["kind"] == "register" and row["change_from_clock_mean"] is not None:
            by_net[(row["net"], row["clock"])].append(row["change"])
    leaves = sorted(by_net.items(), key=lambda item: -abs(sum(item[1]) / len(item[1])
                                                           - clock_means[item[0][1]]))
    for (name, clock), changes in leaves[:LISTED]:
        net = nets.get(plain(name))
        mean_change = sum(changes) / len(changes)
        detour = ratio(length(net, "routed"), length(net, "guide")) if net else None
        c_ratio = ratio(capacitance(net["extracted"]), capacitance(net["estimate"])) if net else None
        r_ratio = ratio(net["extracted"]["resistance"], net["estimate"]["resistance"]) \
            if net and net["extracted"] and net["estimate"] else None
        rule = net.get("routed_rule", net["rule"]) if net else "-"
        say(f"  {mean_change:+8.2f} {mean_change - clock_means[clock]:+9.2f} {len(changes):9d}"
            f" {field(detour, 2):>7s} {field(c_ratio, 2):>7s} {field(r_ratio, 2):>7s} {rule:>10s}"
            f"  {name} ({clock})")
    say("")
    say(f"  The {MOVERS} pins furthest from their clock's mean change (ps):")
    say(f"  {'grt':>8s} {'routed':>8s} {'change':>8s} {'from mean':>9s} {'detour':>7s} {'C ratio':>7s}"
        f"  pin / clock net")
    for row in [row for row in clock_rows if row["change_from_clock_mean"] is not None][:MOVERS]:
        say(f"  {row['arrival_global_route']:8.2f} {row['arrival_routed']:8.2f} {row['change']:+8.2f}"
            f" {row['change_from_clock_mean']:+9.2f} {field(row['net_detour'], 2):>7s}"
            f" {field(row['net_cap_ratio'], 2):>7s}  {row['pin']} ({row['clock']}, {row['kind']})"
            f" / {row['net']}")
    with open(os.path.join(folder, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
