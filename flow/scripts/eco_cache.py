#!/usr/bin/env python3
# ------------------------------------------------------------------------
# eco_cache.py
# ECO steps restored from their inputs' content
# ------------------------------------------------------------------------
"""A repair round of the routed top takes about two hours and leaves one
variant folder under build/flow. A step is keyed by its name, the content
of its input database as DEF, netlist and SDC (the .odb and SPEF files
carry dates), every file of the flow and constraint folders, the
Makefile, the views under build/views and the settings passed in
ECO_CACHE_SETTINGS. Where a saved result has the same key, it is copied
into place and the step is not run; otherwise the step runs and its
output is saved under the key. Dates play no part."""

import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES  = ("flow", "constraints", "Makefile", "build/views")
DATABASE = ("6_final.def", "6_final.v", "6_final.sdc")


def file_digest(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tree_files(root):
    root = Path(root)
    if root.is_file():
        return [root]
    return sorted(path for path in root.rglob("*") if path.is_file())


def step_key(step, inputs):
    database = [Path(inputs) / name for name in DATABASE]
    for path in database:
        if not path.is_file():
            raise SystemExit(f"eco_cache: {path} is missing")

    lines = [f"step {step}", f"settings {os.environ.get('ECO_CACHE_SETTINGS', '')}"]
    for path in database:
        lines.append(f"input {path.name} {file_digest(path)}")
    for source in SOURCES:
        if not Path(source).exists():
            raise SystemExit(f"eco_cache: {source} is missing")
        for path in tree_files(source):
            if "__pycache__" in path.parts:
                continue
            lines.append(f"source {path} {file_digest(path)}")
    text = "\n".join(lines) + "\n"
    return hashlib.sha1(text.encode()).hexdigest()[:16], text


def copy_tree(source, target):
    target = Path(target)
    if target.exists():
        shutil.rmtree(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copytree(source, target, symlinks=True)


def main():
    if len(sys.argv) < 6 or sys.argv[4] != "--":
        raise SystemExit("usage: eco_cache.py STEP INPUT_RESULTS OUTPUT_FOLDER -- COMMAND...")
    step, inputs, output = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    command = sys.argv[5:]
    cache = Path(os.environ.get("ECO_CACHE", "build/eco-cache"))

    key, text = step_key(step, inputs)
    entry = cache / f"{step}-{key}"

    # Saved result
    if (entry / "complete").is_file():
        copy_tree(entry / "output", output)
        print(f"eco_cache: {step} restored from {entry} into {output}, not run")
        return 0

    # Run and save
    status = subprocess.call(command)
    if status != 0:
        print(f"eco_cache: {step} failed with status {status}, nothing saved")
        return status
    if not output.is_dir():
        print(f"eco_cache: {step} wrote no folder {output}, nothing saved")
        return 1
    partial = cache / f"{step}-{key}.partial"
    if partial.exists():
        shutil.rmtree(partial)
    copy_tree(output, partial / "output")
    (partial / "key.txt").write_text(text)
    (partial / "complete").write_text(key + "\n")
    if entry.exists():
        shutil.rmtree(entry)
    partial.rename(entry)
    print(f"eco_cache: {step} run and saved as {entry}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
