#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist and check their lengths, balance and ends."""

import argparse
import pathlib
import re
import sys

CHAIN_COUNT = 6
BALANCE_PERCENT = 2.0
SYNC_FIRST_STAGE = re.compile(r"(^|/)(sync|reset)_stage1\b")
CELL = re.compile(r"^sky130_fd_sc_hd__(\w+?)_(\d+)$")
FLOP = re.compile(r"^s(e)?df\w+$")
LATCH = re.compile(r"^dl(x|r)\w+$")
BUFFER = re.compile(r"^(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)$")
INVERTER = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$")
CONSTANT = re.compile(r"^\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+$")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def output_pins(paths):
    outputs = {}
    module = None
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
            if found and module:
                outputs[module].add(found.group(1))
    return outputs


def read_netlist(path, outputs):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    cells = {}
    pins = {}
    drivers = {}
    aliases = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout", "wire", "endmodule", "supply0", "supply1"):
            continue
        if word == "module":
            modules += 1
            continue
        if word == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            aliases[net_name(left)] = net_name(right)
            continue
        found = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise NetlistError(f"unparsed statement: {statement[:120]}")
        cell, name, body = found.group(1), net_name(found.group(2)), found.group(3)
        if cell not in outputs:
            raise NetlistError(f"{name}: no model of {cell}")
        connections = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells[name] = cell
        pins[name] = connections
        for pin, net in connections.items():
            if pin in outputs[cell] and net and not net.startswith("{"):
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    if modules != 1:
        raise NetlistError(f"expected one flat module, found {modules}")
    return cells, pins, drivers, aliases


def kind_of(cell):
    found = CELL.match(cell)
    if not found:
        return "other"
    base = found.group(1)
    for kind, pattern in (("flop", FLOP), ("latch", LATCH), ("buffer", BUFFER), ("inverter", INVERTER)):
        if pattern.match(base):
            return kind
    return "other"


def trace_chain(chain, cells, pins, drivers, aliases):
    """Walk back from scan_out[chain] to a scan input; the flops come tail first."""
    flops, latches, errors = [], [], []
    inverted = False
    visited = set()
    net = f"scan_out[{chain}]"
    while True:
        if net in aliases:
            net = aliases[net]
            continue
        if net == f"scan_in[{chain}]":
            break
        if re.fullmatch(r"scan_in\[\d+\]", net):
            errors.append(f"chain {chain} starts at {net}")
            break
        if CONSTANT.match(net) or not net:
            errors.append(f"chain {chain} is tied to '{net}' at {flops[-1] if flops else 'its output'}")
            break
        if net not in drivers:
            errors.append(f"chain {chain} reaches undriven net {net}")
            break
        name, pin = drivers[net]
        if name in visited:
            errors.append(f"chain {chain} loops at {name}")
            break
        visited.add(name)
        kind = kind_of(cells[name])
        if kind == "flop" and pin in ("Q", "Q_N"):
            flops.append(name)
            inverted ^= pin == "Q_N"
            net = pins[name].get("SCD", "")
        elif kind == "latch" and pin in ("Q", "Q_N"):
            latches.append(name)
            inverted ^= pin == "Q_N"
            net = pins[name].get("D", "")
        elif kind == "buffer":
            net = pins[name].get("A", "")
        elif kind == "inverter":
            inverted = not inverted
            net = pins[name].get("A", "")
        else:
            errors.append(f"chain {chain} passes through {name} ({cells[name]}, pin {pin})")
            break
    if inverted:
        errors.append(f"chain {chain} inverts its data")
    return flops, latches, errors


def trace_all(netlist, models):
    cells, pins, drivers, aliases = read_netlist(netlist, output_pins(models))
    chains = [trace_chain(chain, cells, pins, drivers, aliases) for chain in range(CHAIN_COUNT)]
    return cells, pins, chains


def command_trace(arguments):
    cells, _, chains = trace_all(arguments.netlist, arguments.models)
    errors = []
    lengths = []

    print(f"netlist {arguments.netlist}: {len(cells)} cells")
    print(f"{'chain':>5}  {'flops':>6}  {'latches':>7}  head -> tail")
    owner = {}
    for chain, (flops, latches, chain_errors) in enumerate(chains):
        errors += chain_errors
        lengths.append(len(flops))
        head = flops[-1] if flops else "-"
        tail = flops[0] if flops else "-"
        print(f"{chain:>5}  {len(flops):>6}  {len(latches):>7}  {head} -> {tail}")
        for latch in latches:
            print(f"{'':>23}lockup latch {latch}")
        for name in flops:
            if name in owner:
                errors.append(f"{name} is in chains {owner[name]} and {chain}")
            owner[name] = chain
        if not flops:
            errors.append(f"chain {chain} holds no flop")
        elif SYNC_FIRST_STAGE.search(tail):
            errors.append(f"chain {chain} ends on the synchronizer first stage {tail}")

    # full scan
    scan_flops = {name for name, cell in cells.items() if kind_of(cell) == "flop"}
    plain_flops = [name for name, cell in cells.items()
                   if re.match(r"^sky130_fd_sc_hd__(df|edf)", cell)]
    outside = sorted(scan_flops - set(owner))
    print(f"scan flops {len(scan_flops)}, in chains {len(owner)}, outside {len(outside)}, "
          f"without scan {len(plain_flops)}")
    if outside:
        errors.append(f"{len(outside)} scan flops outside every chain, for example {outside[:3]}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, for example {plain_flops[:3]}")

    # balance
    # the spread in percent of the shortest chain, the stricter reading of
    # the limit, as in the ECO stitch and scripts/check_floorplan.tcl
    longest, shortest = max(lengths), min(lengths)
    spread = 100.0 * (longest - shortest) / shortest if shortest else 100.0
    print(f"chain lengths {shortest} to {longest}, spread {spread:.2f}% (limit {BALANCE_PERCENT}%)")
    if spread > BALANCE_PERCENT:
        errors.append(f"chains differ by {spread:.2f}%, more than {BALANCE_PERCENT}%")

    # synchronizer first stages are recognised by name, so some must exist
    first_stages = [name for name in scan_flops if SYNC_FIRST_STAGE.search(name)]
    print(f"synchronizer first stages {len(first_stages)}")
    if not first_stages:
        errors.append("no synchronizer first stage found by name, so chain ends were not checked")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as handle:
        for chain, (flops, latches, _) in enumerate(chains):
            for position, name in enumerate(reversed(flops)):
                handle.write(f"{chain} {position} {name}\n")
    (out / "lengths.args").write_text(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)) + "\n")

    for error in errors:
        print(f"CHAIN ERROR {error}")
    print("CHAINS FAIL" if errors else "CHAINS PASS")
    return 1 if errors else 0


def command_break(arguments):
    _, pins, chains = trace_all(arguments.netlist, arguments.models)
    flops = chains[arguments.chain][0]
    if chains[arguments.chain][2] or len(flops) < 3:
        raise NetlistError(f"chain {arguments.chain} is not intact in {arguments.netlist}")
    index = len(flops) // 2
    victim = flops[index]

    # tie the victim's scan input in a copy of the text
    text = pathlib.Path(arguments.netlist).read_text()
    name = re.escape("\\" + victim + " ") if not re.fullmatch(r"[\w$]+", victim) else re.escape(victim) + r"\b"
    header = re.search(r"\s" + name + r"\s*\(", text)
    if not header:
        raise NetlistError(f"{victim} not found in the text")
    end = text.index(";", header.end())
    body = text[header.end():end]
    tied, count = re.subn(r"\.SCD\(\s*[^()]*?\s*\)", ".SCD(1'b0)", body)
    if count != 1:
        raise NetlistError(f"{victim} has {count} SCD connections")
    pathlib.Path(arguments.out).write_text(text[:header.end()] + tied + text[end:])
    print(f"chain {arguments.chain}: SCD of {victim} (flop {len(flops) - index} of {len(flops)} "
          f"from scan_in, was {pins[victim]['SCD']}) tied to 0 in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="check the chains and write their lengths")
    trace.add_argument("netlist")
    trace.add_argument("--models", nargs="+", required=True, help="Verilog files that give the cells' pin directions")
    trace.add_argument("--out", required=True, help="folder for chains.txt and lengths.args")
    trace.set_defaults(run=command_trace)
    broken = commands.add_parser("break", help="write a copy with one chain's scan input tied in its middle")
    broken.add_argument("netlist")
    broken.add_argument("--models", nargs="+", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--out", required=True)
    broken.set_defaults(run=command_break)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (NetlistError, OSError) as error:
        print(f"CHAIN ERROR {error}")
        print("CHAINS FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
