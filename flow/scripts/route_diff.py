#!/usr/bin/env python3
# ------------------------------------------------------------------------
# route_diff.py
# Net wiring compared between two DEFs
# ------------------------------------------------------------------------

import argparse
import collections
import re
import sys

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# Options that may stand inside a special net's wiring
WIRING_OPTIONS = {"SHAPE", "STYLE", "MASK"}
TOKEN = re.compile(r"[()]|[^\s()]+")


# Token lists of the statements in one section
def statements(path, section):
    inside = False
    tokens = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if not inside:
                words = line.split()
                if words and words[0] == section:
                    inside = True
                continue
            if line.lstrip().startswith("END " + section):
                return
            line = line.split("#", 1)[0]
            for token in TOKEN.findall(line):
                if token == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                else:
                    tokens.append(token)


# Wiring paths of one net, each led by its wiring keyword
def wiring_paths(tokens):
    paths = []
    index = 0
    current = None
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "+" and following in ROUTING:
            current = [following]
            paths.append(current)
            index += 2
            continue
        if token == "+" and following not in WIRING_OPTIONS:
            current = None
        elif current is not None and token == "NEW":
            current = [current[0]]
            paths.append(current)
            index += 1
            continue
        if current is not None:
            current.append(token)
        index += 1
    return paths


# Segments, extensions, vias and patches of one path
def path_elements(path, special):
    kind = path[0]
    tokens = path[1:]
    if not tokens:
        return []
    layer = tokens[0]
    index = 1
    width = ""
    if special and index < len(tokens) and tokens[index] != "(":
        width = tokens[index]
        index += 1
    options = []
    elements = []
    point = None
    mask = ""
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            x = point[0] if point and values[0] == "*" else values[0]
            y = point[1] if point and values[1] == "*" else values[1]
            extension = values[2] if len(values) > 2 else ""
            new_point = (x, y)
            if point is not None and new_point != point:
                ends = sorted([point, new_point], key=lambda p: (int(p[0]), int(p[1])))
                elements.append((kind, "wire", layer, width, mask, *ends[0], *ends[1]))
                mask = ""
            point = new_point
            if extension:
                elements.append((kind, "extension", layer, x, y, extension))
            continue
        if token == "+":
            options.append(" ".join(tokens[index + 1:index + 3]))
            index += 3
            continue
        if token == "MASK":
            mask = tokens[index + 1]
            index += 2
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            elements.append((kind, "rect", layer, mask, point, tuple(tokens[index + 2:close])))
            mask = ""
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            point = tuple(tokens[index + 2:close])
            index = close + 1
            continue
        if token in {"TAPER", "TAPERRULE", "STYLE", "SHAPE"}:
            options.append(token + (" " + tokens[index + 1] if token != "TAPER" else ""))
            index += 1 if token == "TAPER" else 2
            continue
        # A via name, with an optional orientation or DO array after it
        via = [token]
        index += 1
        while index < len(tokens) and tokens[index] in {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "DO", "BY", "STEP"}:
            via.append(tokens[index])
            index += 1
            if via[-1] in {"DO", "BY", "STEP"}:
                via.extend(tokens[index:index + (2 if via[-1] == "STEP" else 1)])
                index += 2 if via[-1] == "STEP" else 1
        elements.append((kind, "via", " ".join(via), mask, point))
        mask = ""
    # TAPER changes the width of a wire, never the shape of a via or a
    # patch. The router writes the vias of a net with a non-default rule
    # without it whenever it rewrites the net, so there it is left out.
    shaped = [option for option in options if not option.startswith("TAPER")]
    return [element + (" ".join(options if element[1] in {"wire", "extension"} else shaped),)
            for element in elements]


# Net name to its wiring elements, regular and special nets
def read_wiring(path):
    nets = {}
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for tokens in statements(path, section):
            if tokens[0] != "-" or len(tokens) < 2:
                continue
            name = tokens[1].replace("\\", "")
            elements = collections.Counter()
            for path_tokens in wiring_paths(tokens):
                elements.update(path_elements(path_tokens, special))
            key = name if not special else name + " (special)"
            nets[key] = elements
    return nets


def read_list(path):
    names = set()
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.add(line.replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Compares the routed wiring of every net between two DEFs.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--expected", help="file of net names that may change, one a line")
    parser.add_argument("--show", type=int, default=20, help="names printed in each list")
    arguments = parser.parse_args()

    before = read_wiring(arguments.before)
    after = read_wiring(arguments.after)
    expected = read_list(arguments.expected) if arguments.expected else set()

    kept = [name for name in before if name in after and before[name] == after[name]]
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)

    # Added and removed nets count as changes too
    unexpected = sorted(name for name in changed + added + removed
                        if name.replace(" (special)", "") not in expected)
    listed_kept = sorted(name for name in kept if name in expected)

    print(f"route_diff: nets kept {len(kept)}, changed {len(changed)}, "
          f"added {len(added)}, removed {len(removed)}")
    print(f"route_diff: nets listed {len(expected)}, of them kept {len(listed_kept)}")
    if unexpected:
        shown = " ".join(unexpected[:arguments.show])
        more = f" and {len(unexpected) - arguments.show} more" if len(unexpected) > arguments.show else ""
        print(f"route_diff: FAIL, changed outside the list {len(unexpected)}: {shown}{more}")
        return 1
    print("route_diff: PASS, every changed net is listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
