#!/usr/bin/env python3
"""Marks the signals that an ECO patch declares as kept in the canonicalized RTLIL.

Synthesis then keeps each of them as a net, so that the ECO's edit can read
the new logic at the points the patch names instead of inside merged gates.
ABC would still map the logic behind a kept net together with the logic that
reads it, so every operator cell reads an internal kept net through a library
buffer, which ABC does not map across. The edit drops the buffers again when it
maps the copied gates as one block.
"""

import re
import sys

BUFFER = "sky130_fd_sc_hd__buf_1"
OUTPUTS = {"Y", "Q", "X", "CO", "RD_DATA"}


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


def buffered(name):
    return f"{name}$keep"


def main():
    rtlil, patches = sys.argv[1], sys.argv[2:]
    names = declared(patches)
    lines = open(rtlil).read().split("\n")

    # kept wires, and the internal ones of each module
    kept = 0
    widths = {}
    module = None
    result = []
    for line in lines:
        if line.startswith("module "):
            module = line.split()[1]
            widths[module] = {}
        match = re.match(r"(\s*)wire\b(.*)\\(\S+)$", line)
        if match and match.group(3) in names:
            result.append(f"{match.group(1)}attribute \\keep 1")
            kept += 1
            if not re.search(r"\b(input|output|inout|offset|upto)\b", match.group(2)):
                width = re.search(r"\bwidth (\d+)", match.group(2))
                widths[module][match.group(3)] = int(width.group(1)) if width else 1
                result.append(line)
                result.append(f"{match.group(1)}wire{match.group(2)}\\{buffered(match.group(3))}")
                continue
        result.append(line)

    # operator inputs read the buffered copies
    lines = result
    result = []
    module = None
    cell = None
    used = set()
    for line in lines:
        if line.startswith("module "):
            module = line.split()[1]
        cell_match = re.match(r"\s*cell (\S+) ", line)
        if cell_match:
            cell = cell_match.group(1)
        elif line == "end":
            for name in sorted(used):
                for bit in range(widths[module][name]):
                    result += [f"  cell \\{BUFFER} $eco_keep${name}${bit}",
                               f"    connect \\A \\{name} [{bit}]",
                               f"    connect \\X \\{buffered(name)} [{bit}]",
                               "  end"]
            used = set()
        elif line.strip() == "end":
            cell = None
        connect = re.match(r"(\s+connect \\(\w+) )(.*)$", line)
        if connect and cell and cell.startswith("$") and connect.group(2) not in OUTPUTS:
            signal = connect.group(3)
            for name in widths.get(module, {}):
                pattern = r"(?<![^\s{])\\" + re.escape(name) + r"(?=\s|$)"
                if re.search(pattern, signal):
                    signal = re.sub(pattern, lambda _: "\\" + buffered(name), signal)
                    used.add(name)
            line = connect.group(1) + signal
        result.append(line)
    open(rtlil, "w").write("\n".join(result))
    print(f"eco_keep: {kept} wires kept for {' '.join(sorted(names))}")


if __name__ == "__main__":
    main()
