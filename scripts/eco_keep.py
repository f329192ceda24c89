#!/usr/bin/env python3
"""Marks the signals that an ECO patch declares as kept in the canonicalized RTLIL.

Synthesis then keeps each of them as a net, so that the ECO's edit can read
the new logic at the points the patch names instead of inside merged gates.
"""

import re
import sys


def declared(patches):
    names = set()
    for path in patches:
        in_rtl = False
        for line in open(path):
            if line.startswith("+++ "):
                in_rtl = line.rstrip().endswith(".sv")
                continue
            if not in_rtl or not line.startswith("+"):
                continue
            match = re.match(r"\+\s*logic\b[^;]*?(\w+)\s*;", line)
            if match and not re.search(r"\b(input|output)\b", line):
                names.add(match.group(1))
    return names


def main():
    rtlil, patches = sys.argv[1], sys.argv[2:]
    names = declared(patches)
    lines = open(rtlil).read().split("\n")
    kept = 0
    result = []
    for line in lines:
        match = re.match(r"(\s*)wire\b.*\\(\S+)$", line)
        if match and match.group(2) in names:
            result.append(f"{match.group(1)}attribute \\keep 1")
            kept += 1
        result.append(line)
    open(rtlil, "w").write("\n".join(result))
    print(f"eco_keep: {kept} wires kept for {' '.join(sorted(names))}")


if __name__ == "__main__":
    main()
