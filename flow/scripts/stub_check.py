#!/usr/bin/env python3
# ------------------------------------------------------------------------
# stub_check.py
# The kept pin stub of the partition must equal the one just written
# ------------------------------------------------------------------------
"""The top is synthesized against the partition's pin stub kept in the
repository. Each abstract run writes the stub again from the partition's
views; a difference means that the top was synthesized against ports that
the partition no longer has, so the check fails and names the first
differing line. 'make stub-update' copies the new stub into place."""

import difflib
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: stub_check.py BUILT_STUB KEPT_STUB")
    built, kept = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (built, kept):
        if not path.is_file():
            print(f"stub_check: FAIL {path} is missing")
            return 1
    built_lines = built.read_text().splitlines()
    kept_lines = kept.read_text().splitlines()
    if built_lines == kept_lines:
        print(f"stub_check: PASS {kept} equals {built} ({len(kept_lines)} lines)")
        return 0
    diff = list(difflib.unified_diff(kept_lines, built_lines, str(kept), str(built),
                                     lineterm="", n=0))
    print(f"stub_check: FAIL {kept} differs from {built}; run 'make stub-update'")
    for line in diff[:12]:
        print(f"  {line}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
