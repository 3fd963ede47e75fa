#!/usr/bin/env python3
"""Scan chain file of the final netlist for the tester's pattern tools."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "signoff", "checks"))
from abstract_ports import read_ports  # noqa: E402
from scan_chains import CHAINS, read_chain_list, read_netlist, walk  # noqa: E402
from spare_table import SCAN_FLOP, exempt, read_spares, summary, used  # noqa: E402

CHAIN_LIMIT = 600
GENERATOR = "views/write_chains.py"
CLOCK_BUFFERS = ("BUF", "HB", "CKBUF")
CLOCK_INVERTERS = ("INV", "CKINV")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def clock_of(name, alias, driver, cells, ports):
    """Port and inversions that reach a flop's clock pin, through the tree's
    buffers, inverters and clock gates."""
    net = cells[name][1].get("CLK", "")
    inversions = 0
    for _ in range(100):
        net = alias.get(net, net)
        if ports.get(net) == "INPUT":
            return net, inversions
        if net not in driver:
            return None, inversions
        instance, pin = driver[net]
        cell, pins = cells[instance]
        if cell.startswith(CLOCK_BUFFERS):
            net = pins.get("A", "")
        elif cell.startswith(CLOCK_INVERTERS):
            inversions += 1
            net = pins.get("A", "")
        elif cell.startswith("ICG") and pin == "GCLK":
            net = pins.get("CLK", "")
        else:
            return None, inversions
    return None, inversions


def plain(name):
    return name[1:] if name.startswith("\\") else name


def sdc_values(path):
    """Case values of ports and plain 'set' values of a mode's SDC file."""
    text = open(path).read()
    cases = {port: int(value) for value, port in
             re.findall(r"^set_case_analysis ([01]) \[get_ports (\w+)\]", text, re.M)}
    values = dict(re.findall(r"^set (\w+) (\S+)$", text, re.M))
    return cases, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", help="log of the stitching stage, to cross-check the chains against")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros-idle", action="store_true",
                        help="the netlist holds every macro idle while test_mode is 1, as the scan check has shown")
    parser.add_argument("--spares", help="spare table of the spare stage, whose scan flops are in no chain "
                                         "but for those that an ECO used")
    arguments = parser.parse_args()

    shift_sdc = os.path.join(ROOT, "sdc", "lahr_orb_shift.sdc")
    func_sdc = os.path.join(ROOT, "sdc", "lahr_orb_func.sdc")
    clocks_sdc = os.path.join(ROOT, "sdc", "lahr_orb_clocks.sdc")
    for path in (arguments.netlist, shift_sdc, func_sdc, clocks_sdc):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if arguments.stitch_log is not None and not os.path.isfile(arguments.stitch_log):
        fail(f"missing stitching log {arguments.stitch_log}")
    table, faults = read_spares(arguments.spares)
    for fault in faults:
        fail(fault)
    if failures:
        return 1

    # Test controls by mode, and the shift clocks
    shift_cases, shift_values = sdc_values(shift_sdc)
    func_cases, _ = sdc_values(func_sdc)
    controls = sorted(shift_cases)
    if sorted(func_cases) != controls or not {"scan_en", "test_mode"} <= set(controls):
        fail(f"test controls: {controls} in shift, {sorted(func_cases)} in func")
    period_of = {}
    for variable, port in re.findall(r"^create_clock -name \w+ -period \$(\w+) \[get_ports (\w+)\]",
                                     open(clocks_sdc).read(), re.M):
        if variable not in shift_values:
            fail(f"shift mode sets no {variable}")
        else:
            period_of[port] = int(shift_values[variable])
    if not period_of or "scan_budget" not in shift_values:
        fail("shift mode: no clocks or no scan budget")
    if failures:
        return 1

    alias, driver, cells = read_netlist(arguments.netlist)
    ports = read_ports(arguments.netlist)
    if not ports:
        fail(f"no top module ports in {arguments.netlist}")
        return 1
    flops_in_netlist = sorted(name for name, (cell, _) in cells.items() if cell.startswith("SDFH"))
    listed = read_chain_list(arguments.stitch_log) if arguments.stitch_log else None
    stitched = sorted(name for name, row in used(table).items() if row["master"].startswith(SCAN_FLOP))
    if listed is not None and sorted(listed) != list(range(CHAINS)):
        fail(f"stitching log lists chains {sorted(listed)}")

    # Each chain from scan_in to scan_out. A flop holds the value at its SI pin
    # and shows its complement at QN, so the load polarity of a flop counts the
    # inversions before its SI pin.
    chains = []
    placed = {}
    for chain in range(CHAINS):
        path, problem = walk(chain, alias, driver, cells)
        if problem:
            fail(f"chain {chain}: {problem}, {len(path)} cells from scan_out[{chain}]")
            continue
        polarity = 0
        members = []
        inverters = []
        for name, cell, inverts in reversed(path):
            if cell.startswith("SDFH"):
                members.append([name, cell, polarity])
                placed.setdefault(name, []).append(chain)
            elif inverts:
                inverters.append(name)
            polarity ^= int(inverts)
        for member in members:
            member.append(member[2] ^ polarity)

        clocks = set()
        for name, *_ in members:
            port, inversions = clock_of(name, alias, driver, cells, ports)
            clocks.add((port, "falling" if inversions % 2 else "rising"))
        if len(clocks) != 1 or None in {port for port, _ in clocks}:
            fail(f"chain {chain}: clocks {sorted(clocks, key=str)}")
            continue
        clock, edge = clocks.pop()
        if len(members) > CHAIN_LIMIT:
            fail(f"chain {chain}: {len(members)} flops, over {CHAIN_LIMIT}")
        # The stitching log predates an ECO, whose used spare flops the chain
        # holds beyond it
        added = [name for name, *_ in members if plain(name) in stitched]
        if listed is not None and listed.get(chain) != (clock, len(members) - len(added)):
            fail(f"chain {chain}: {clock} with {len(members)} flops"
                 + (f" ({len(added)} of them used spares)" if added else "")
                 + f", the stitching log has {listed.get(chain)}")
        chains.append((chain, clock, edge, polarity, members, inverters))
        print(f"chain {chain}: {clock} {edge}, {len(members)} flops, "
              f"{'inverting' if polarity else 'same polarity'}, {len(path) - len(members)} buffers and inverters")

    exempted, faults = exempt(table, {plain(name): cell for name, (cell, _) in cells.items()},
                              {plain(name): found[0] for name, found in placed.items()})
    for fault in faults:
        fail(fault)
    flops_in_netlist = [name for name in flops_in_netlist if plain(name) not in exempted]
    twice = [name for name, found in placed.items() if len(found) > 1]
    left_out = [name for name in flops_in_netlist if name not in placed]
    if twice:
        fail(f"{len(twice)} flops in two chains, such as {twice[0]}")
    if left_out:
        fail(f"{len(left_out)} of the {len(flops_in_netlist)} scan flops in no chain, such as {left_out[0]}")
    print(f"chains: {len(chains)} walked, {len(placed)} of {len(flops_in_netlist)} scan flops placed; "
          + ("stitching log compared" if listed is not None else "no stitching log given, not compared"))
    if arguments.spares is not None:
        print(summary(table, exempted))
    if failures:
        print("CHAIN FILE NOT WRITTEN")
        return 1

    lines = [
        f"# Lahr-ORB scan chains. Generated by {GENERATOR} from {os.path.basename(arguments.netlist)};",
        "# do not edit.",
        "#",
        "# One statement a line, words separated by blanks, '#' to the end of a line",
        "# is a comment. Instance names are those of the netlist without the Verilog",
        "# escape. A flop holds the value at its SI pin (D in capture) at the rising",
        "# edge of CLK and drives only its complement, at QN. Each chain lists its",
        "# flops from scan_in to scan_out as",
        "#   flop POSITION INSTANCE CELL LOAD UNLOAD",
        "# where position 1 is next to scan_in, LOAD is 1 when the flop holds the",
        "# complement of the bit applied at scan_in, and UNLOAD is 1 when scan_out",
        "# shows the complement of the value the flop holds. The inverters of a chain",
        "# are the inverting cells between its flops beside the flops' own QN.",
    ]
    if exempted:
        lines.append(f"# The netlist's {len(exempted)} spare flops, named spare_*, are in no chain.")
    if stitched:
        lines += [f"# The spare flops that the ECO used, {', '.join(stitched)}, are chained",
                  "# like the design's flops."]
    lines += [
        "",
        "design lahr_orb",
        f"chains {len(chains)}",
        f"scan_flops {len(placed)}",
        "",
        "# Test controls by mode. The capture values are those of shift with scan_en",
        "# at 0. With test_mode at 1 each reset port acts on its domain directly,",
        "# bypassing its synchronizer.",
    ]
    if arguments.macros_idle:
        lines += [
            "# The register files are idle in shift and capture. With test_mode at 1",
            "# every macro write and read enable is held low and no macro clock gate",
            "# opens, so the arrays keep their contents and take no part in a pattern.",
        ]
    lines += [
        "modes shift capture function",
    ]
    for port in controls:
        capture = 0 if port == "scan_en" else shift_cases[port]
        lines.append(f"control {port} {shift_cases[port]} {capture} {func_cases[port]}")
    lines += [
        "",
        "# Shift clocks, period in ps. Capture pulses one clock per pattern, since",
        "# the three domains are timed as asynchronous. scan_in may change up to",
        "# scan_budget ps after a rising edge of the shift clock and is taken at the",
        "# next one, and scan_out is valid the period less scan_budget after the edge.",
    ]
    lines += [f"shift_clock {port} {period} rising" for port, period in sorted(period_of.items())]
    lines.append(f"scan_budget {shift_values['scan_budget']}")
    for chain, clock, edge, polarity, members, inverters in chains:
        lines += ["", f"chain {chain}", f"scan_in scan_in[{chain}]", f"scan_out scan_out[{chain}]",
                  f"clock {clock} {edge}", f"length {len(members)}", f"inverting {polarity}"]
        lines.append(f"inverters {len(inverters)}")
        lines += [f"flop {position} {plain(name)} {cell} {load} {unload}"
                  for position, (name, cell, load, unload) in enumerate(members, 1)]
        lines.append(f"end chain {chain}")

    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"chain file: {arguments.out}, {len(chains)} chains, lengths "
          + " ".join(str(len(members)) for *_, members, _ in chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
