#!/usr/bin/env python3
# ------------------------------------------------------------------------
# liberty_stub.py
# Port-only Liberty of a hardened block for synthesis
# ------------------------------------------------------------------------
"""Synthesis needs a hardened block's ports only. Its timing views change
with every routed run, and synthesis would be redone each time if it read
them, so this stub keeps the library header, bus types, the cell's area
and each pin's direction, and writes the output only when it changes. The
area is the block's outline from its LEF: the timing view's area is the
block's cell area, which moves with every clock tree and repair of the
block, while synthesis needs it only as the block's cost."""

import re
import sys
from pathlib import Path

KEPT_GROUPS = {"library", "type", "cell", "bus", "pin"}
KEPT_ATTRIBUTES = {
    "library": {"delay_model", "time_unit", "voltage_unit", "current_unit",
                "capacitive_load_unit", "leakage_power_unit",
                "pulling_resistance_unit"},
    "type": {"base_type", "data_type", "bit_width", "bit_from", "bit_to",
             "downto"},
    "cell": {"area", "dont_use", "dont_touch"},
    "bus": {"bus_type", "direction"},
    "pin": {"direction", "clock"},
}
GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*(:|\()")


def stub(text):
    lines = []
    stack = []
    dropping = 0
    for line in text.splitlines():
        opened = GROUP_OPEN.match(line)
        closes = line.count("}")
        if dropping:
            dropping += line.count("{") - closes
            continue
        if opened:
            name = opened.group(1)
            if name in KEPT_GROUPS:
                stack.append(name)
                lines.append(line.rstrip())
            else:
                dropping = line.count("{") - closes
            continue
        if closes and stack:
            stack.pop()
            lines.append(line.rstrip())
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack and attribute.group(1) in KEPT_ATTRIBUTES[stack[-1]]:
            lines.append(line.rstrip())
    if stack or dropping:
        raise SystemExit("liberty_stub: unbalanced groups in the input")
    return "\n".join(lines) + "\n"


def outline_area(lef):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.MULTILINE)
    if not size:
        raise SystemExit("liberty_stub: no SIZE in the LEF")
    return float(size.group(1)) * float(size.group(2))


def main():
    source, lef, target = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    text = stub(source.read_text())
    area = outline_area(lef.read_text())
    text, count = re.subn(r"^(\s*area\s*:\s*)[\d.]+", rf"\g<1>{area:.3f}", text, count=1, flags=re.MULTILINE)
    if count != 1:
        raise SystemExit(f"liberty_stub: no cell area in {source}")
    if "cell" not in text or "pin" not in text:
        raise SystemExit(f"liberty_stub: no cell or pin in {source}")
    if target.exists() and target.read_text() == text:
        print(f"liberty_stub: {target} unchanged")
        return
    target.write_text(text)
    print(f"liberty_stub: {target} written")


if __name__ == "__main__":
    main()
