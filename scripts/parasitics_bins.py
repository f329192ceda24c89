"""Mean wire capacitance by net span: placement and global-route estimates
against the extracted SPEF's net totals."""

import re
import sys

BINS = [(0, 5), (5, 10), (10, 20), (20, 40), (40, 80), (80, None)]


def spef_totals(path):
    text = open(path).read()
    names = {}
    for line in text.split("*NAME_MAP", 1)[1].split("*D_NET", 1)[0].splitlines():
        match = re.match(r"^(\*\d+)\s+(\S+)", line)
        if match:
            names[match.group(1)] = match.group(2).replace("\\", "")
    totals = {}
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)", text, re.M):
        totals[names.get(match.group(1), match.group(1))] = float(match.group(2))
    return totals


def main(caps_path, spef_path):
    totals = spef_totals(spef_path)
    rows = []
    for line in open(caps_path).read().splitlines()[1:]:
        name, span, pins, placement, global_route = line.split()
        if name not in totals:
            sys.exit(f"net {name} is not in {spef_path}")
        rows.append((float(span), float(placement) * 1e3, float(global_route) * 1e3, totals[name] * 1e3))
    print("span (um)     nets  placement  global route  extracted  (mean wire capacitance, fF)")
    for low, high in BINS + [(0, None)]:
        chosen = [row for row in rows if row[0] >= low and (high is None or row[0] < high)]
        if not chosen:
            continue
        label = "all" if (low, high) == (0, None) else f"{low} to {high}" if high else f"{low} and more"
        count = len(chosen)
        means = [sum(row[index] for row in chosen) / count for index in (1, 2, 3)]
        print(f"{label:<12} {count:6d} {means[0]:10.2f} {means[1]:13.2f} {means[2]:10.2f}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
