"""Compare the wire lengths of two layouts (scripts/wire_lengths.tcl output).

Prints how many nets of both layouts changed length, and every net whose
length changed by more than MIN_UM and by more than MIN_SHARE of its length
in the first layout, largest change first. A report: it judges nothing and
exits 0 unless an input is missing, empty or has a line that it cannot read.
"""
import sys

MIN_UM = 50.0
MIN_SHARE = 0.2


def read(path):
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected name, length and pins: {line!r}")
            lengths[fields[0]] = (float(fields[1]), int(fields[2]))
    if not lengths:
        sys.exit(f"{path}: no nets")
    return lengths


def main(before_path, after_path):
    before = read(before_path)
    after = read(after_path)
    common = sorted(set(before) & set(after))
    changed = [(name, before[name][0], after[name][0], before[name][1], after[name][1]) for name in common
               if abs(after[name][0] - before[name][0]) > 0.0005]
    large = [item for item in changed
             if abs(item[2] - item[1]) > MIN_UM and abs(item[2] - item[1]) > MIN_SHARE * item[1]]
    print(f"nets in both layouts: {len(common)}; only in the first: {len(set(before) - set(after))}; "
          f"only in the second: {len(set(after) - set(before))}")
    same_pins = [item for item in changed if item[3] == item[4]]
    print(f"nets whose length changed: {len(changed)} "
          f"({sum(1 for item in changed if item[2] < item[1])} shorter, {sum(1 for item in changed if item[2] > item[1])} longer), "
          f"{len(same_pins)} of them with the same pin count")
    print(f"changed by more than {MIN_UM:.0f} um and {MIN_SHARE:.0%}: {len(large)}")
    print(f"  {'net':64s} {'first':>10s}    {'second':>10s}     pins")
    for name, old, new, old_pins, new_pins in sorted(large, key=lambda item: -abs(item[2] - item[1])):
        pins = f"{old_pins}" if old_pins == new_pins else f"{old_pins} -> {new_pins}"
        print(f"  {name:64s} {old:10.1f} -> {new:10.1f} um  {pins}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: wire_changes.py BEFORE.tsv AFTER.tsv")
    main(sys.argv[1], sys.argv[2])
