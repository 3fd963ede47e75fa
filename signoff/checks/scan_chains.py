#!/usr/bin/env python3
"""Scan chains of a stitched netlist, checked against the stitching stage's list."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_table import SCAN_FLOP, exempt, plain, read_spares, some, summary, used  # noqa: E402

CHAINS = 20
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
# Inverters and buffers by the kit's cell names; the clock inverters
# (CKINVDC) are inverters too, and repair puts them on data nets as well.
INVERTERS = ("INV", "CKINVDC", "SDFH")
BUFFERS = ("BUF", "HB")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    alias = {}
    driver = {}
    cells = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        assign = re.match(r"assign (\S+(?: \[\d+\])?) = (\S+)$", statement)
        if assign:
            alias[assign.group(1).replace(" ", "")] = assign.group(2)
            continue
        instance = re.match(r"(\w+) (\\\S+|\w+) \((.*)\)$", statement)
        if not instance:
            continue
        cell, name, body = instance.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)
    return alias, driver, cells


def escaped(name, cells):
    return name if name in cells else "\\" + name


def read_chain_list(path):
    listed = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"scan chain (\d+): (\w+), (\d+) flops", line)
            if found:
                listed[int(found.group(1))] = (found.group(2), int(found.group(3)))
    return listed


def walk(chain, alias, driver, cells):
    """Cells from scan_out[chain] back to scan_in[chain], each as (name, cell,
    inverts), and what stopped the walk short, if anything."""
    net = alias.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    path = []
    seen = set()
    while True:
        net = alias.get(net, net)
        if net == f"scan_in[{chain}]":
            return path, None
        if net not in driver:
            return path, f"net {net} has no driver"
        name, _ = driver[net]
        if name in seen:
            return path, f"loop at {name}"
        seen.add(name)
        cell, pins = cells[name]
        if cell.startswith("SDFH"):
            path.append((name, cell, True))
            net = pins.get("SI", "")
        elif cell.startswith(INVERTERS):
            path.append((name, cell, True))
            net = pins.get("A", "")
        elif cell.startswith(BUFFERS):
            path.append((name, cell, False))
            net = pins.get("A", "")
        else:
            return path, f"{name} ({cell}) is in the path"


def clock_root(name, alias, driver, cells):
    """Net at the root of a flop's clock: through buffers, inverters and
    clock gates to a net that nothing in the netlist drives."""
    net = cells[name][1].get("CLK", "")
    for _ in range(100):
        net = alias.get(net, net)
        if net not in driver:
            return net
        instance, pin = driver[net]
        cell, pins = cells[instance]
        if cell.startswith("ICG") and pin == "GCLK":
            net = pins.get("CLK", "")
        elif cell.startswith(("BUF", "HB", "CKBUF", "INV", "CKINV")):
            net = pins.get("A", "")
        else:
            return f"{instance} {pin}"
    return f"a loop at {net}"


def counts(path):
    """Flops and inversions of a walked path."""
    return (sum(1 for _, cell, _ in path if cell.startswith("SDFH")),
            sum(1 for _, _, inverts in path if inverts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list", help="log of the stitching stage")
    parser.add_argument("header", help="chain table for the testbench")
    parser.add_argument("--spares", help="spare table of the spare stage, whose scan flops are in no chain "
                                         "but for those that an ECO used")
    arguments = parser.parse_args()

    listed = read_chain_list(arguments.chain_list)
    if sorted(listed) != list(range(CHAINS)):
        fail(f"chain list names chains {sorted(listed)}, planned 0 to {CHAINS - 1}")
    table, faults = read_spares(arguments.spares)
    for fault in faults:
        fail(fault)
    alias, driver, cells = read_netlist(arguments.netlist)
    stitched = {name for name, row in used(table).items() if row["master"].startswith(SCAN_FLOP)}

    # A chain that cannot be walked still goes to the testbench with its
    # listed length, so that the simulation shows the fault as well. The
    # stitching log predates an ECO, so a chain may hold the table's used
    # spare flops beyond its listed length, each on the chain's own clock.
    lengths = []
    inverts = []
    chain_of = {}
    total = 0
    for chain in range(CHAINS):
        clock, length = listed.get(chain, ("none", 0))
        path, problem = walk(chain, alias, driver, cells)
        flops, inversions = counts(path)
        total += flops
        chain_of.update((plain(name), chain) for name, cell, _ in path if cell.startswith("SDFH"))
        added = sorted(plain(name) for name, _, _ in path if plain(name) in stitched)
        for name in added:
            root = clock_root(escaped(name, cells), alias, driver, cells)
            if root != clock:
                fail(f"chain {chain}: the used spare {name} is clocked from {root}, the chain by {clock}")
        if problem:
            fail(f"chain {chain}: {problem} after {flops} flops from scan_out")
            inversions = length
        elif flops != length + len(added):
            fail(f"chain {chain}: {flops} flops in the netlist, {length} listed"
                 + (f" and {len(added)} used spares ({', '.join(added)})" if added else ""))
        else:
            print(f"chain {chain}: {clock}, {flops} flops, {'inverting' if inversions % 2 else 'same polarity'}"
                  + (f", {length} listed and the used spare{'s' * (len(added) > 1)} {', '.join(added)}" if added else ""))
            length = flops
        lengths.append(length)
        inverts.append(inversions % 2)

    # Every scan flop is chained but the spares of the table
    exempted, faults = exempt(table, {plain(name): cell for name, (cell, _) in cells.items()}, chain_of)
    for fault in faults:
        fail(fault)
    scan_flops = [plain(name) for name, (cell, _) in cells.items() if cell.startswith("SDFH")]
    design_flops = [name for name in scan_flops if name not in exempted]
    unchained = [name for name in design_flops if name not in chain_of]
    if total != len(design_flops) or unchained:
        fail(f"chains hold {total} of the {len(design_flops)} scan flops"
             + (", " + some(unchained, "in no chain", "in no chain") if unchained else ""))
    if arguments.spares is not None:
        print(summary(table, exempted))

    with open(arguments.header, "w") as file:
        file.write(f"// Generated by signoff/checks/scan_chains.py from {arguments.netlist}\n")
        file.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        file.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inverts))}}};\n")
    print("SCAN CHAINS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
