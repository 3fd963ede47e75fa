#!/usr/bin/env python3
"""Bad cases of the scan and spare checks, as edited copies of a netlist, a placed DEF or the spare table."""
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "signoff", "checks"))
from floorplan_scan import OUTPUT_PINS, PASS_THROUGH, Def  # noqa: E402
from scan_chains import CHAINS, read_netlist, walk  # noqa: E402
from spare_table import USE  # noqa: E402

# The flop cut out is this one from scan_out, so that flops stay on both sides
CUT_POSITION = 3


def fail(message):
    sys.exit(f"FAIL {message}")


def statement(text, name):
    """Span of an instance statement of a netlist, by the instance's name as the netlist writes it."""
    found = re.search(r"(?m)^\s*\w+\s+" + re.escape(name) + r"\s+\(.*?\);", text, re.S)
    if not found:
        fail(f"no instance {name} in the netlist")
    return found.span()


def reconnect(text, name, pin, net, new):
    start, end = statement(text, name)
    body, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(net) + r"\s*\)", f".{pin}({new})", text[start:end])
    if count != 1:
        fail(f"{name} has no pin {pin} on {net}")
    return text[:start] + body + text[end:]


def cut_netlist(arguments):
    """The flop CUT_POSITION from scan_out of a chain, or the flop named, taken out: the cell after it
    takes its SI net, and its own SI is tied low."""
    alias, driver, cells = read_netlist(arguments.source)
    chains = range(CHAINS) if arguments.flop else [arguments.chain]
    for chain in chains:
        path, problem = walk(chain, alias, driver, cells)
        if problem:
            fail(f"chain {chain} of {arguments.source} cannot be walked: {problem}")
        flops = [index for index, (_, cell, _) in enumerate(path) if cell.startswith("SDFH")]
        if arguments.flop:
            flops = [index for index in flops if path[index][0].lstrip(chr(92)) == arguments.flop]
            if flops and flops[0] > 0:
                index = flops[0]
                break
        elif len(flops) > CUT_POSITION:
            index = flops[CUT_POSITION - 1]
            break
    else:
        fail(f"no flop {arguments.flop} with a cell after it in the chains" if arguments.flop
             else f"chain {arguments.chain} has {len(flops)} flops")
    arguments.chain = chain
    flop, after = path[index][0], path[index - 1]
    after_pin = "SI" if after[1].startswith("SDFH") else "A"
    output = cells[flop][1]["QN"]
    scan_in = cells[flop][1]["SI"]
    text = open(arguments.source).read()
    text = reconnect(text, after[0], after_pin, output, scan_in)
    text = reconnect(text, flop, "SI", scan_in, "1'b0")
    open(arguments.target, "w").write(text)
    print(f"{flop.lstrip(chr(92))} cut out of chain {arguments.chain}, {after[0].lstrip(chr(92))} {after_pin} "
          f"moved from {output} to {scan_in}")


def def_nets(text):
    """Span of the NETS section of a DEF and its entries, each with its name as the DEF writes it."""
    section = re.search(r"(?ms)^NETS \d+ ;\n(.*?)^END NETS", text)
    if not section:
        fail("no NETS section")
    entries = [entry for entry in section.group(1).split(";") if entry.strip()]
    return section.span(1), entries


def entry_name(entry):
    return re.match(r"\s*- (\S+)", entry).group(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_text(instance, pin):
    return f"( {escaped(instance)} {pin} )"


def cut_def(arguments):
    """The same cut in a placed DEF, walked from the scan_out port."""
    design = Def(arguments.source)
    driver, net_of = {}, {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if (instance == "PIN" and design.directions.get(pin) == "INPUT") or pin in OUTPUT_PINS:
                driver[net] = (instance, pin)
    at = driver.get(net_of.get(("PIN", f"scan_out[{arguments.chain}]")))
    path = []
    while at and at[0] != "PIN":
        master = design.components[at[0]][0]
        pin = "A" if PASS_THROUGH.match(master) else "SI"
        path.append((at[0], pin))
        if pin == "SI" and sum(1 for _, kind in path if kind == "SI") == CUT_POSITION:
            break
        at = driver.get(net_of.get((at[0], pin)))
    if len(path) < 2 or path[-1][1] != "SI" or sum(1 for _, kind in path if kind == "SI") != CUT_POSITION:
        fail(f"chain {arguments.chain} of {arguments.source} has no flop {CUT_POSITION} from scan_out")
    flop, after = path[-1][0], path[-2]
    output, scan_in = net_of[(flop, "QN")], net_of[(flop, "SI")]

    text = open(arguments.source).read()
    span, entries = def_nets(text)
    moved = 0
    for number, entry in enumerate(entries):
        name = entry_name(entry).replace("\\", "")
        if name == output:
            entries[number] = entry.replace(" " + pin_text(*after), "", 1)
            moved += entries[number] != entry
        elif name == scan_in:
            edited = entry.replace(" " + pin_text(flop, "SI"), "", 1)
            entries[number] = re.sub(r"(\s*- \S+)", lambda head: head.group(1) + " " + pin_text(*after), edited, 1)
            moved += edited != entry
    if moved != 2:
        fail(f"the DEF nets of {flop} were not found")
    open(arguments.target, "w").write(text[:span[0]] + ";".join(entries) + ";\n" + text[span[1]:])
    print(f"{flop} cut out of chain {arguments.chain} in the DEF, {after[0]} {after[1]} moved from {output} "
          f"to {scan_in}")


def drop_row(arguments):
    lines = open(arguments.source).read().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith(arguments.name + ",")]
    if len(kept) != len(lines) - 1:
        fail(f"{arguments.source} has no row {arguments.name}")
    open(arguments.target, "w").write("".join(kept))
    print(f"{arguments.name} left out of the spare table")


def mark_unused(arguments):
    """The named row of an ECO's spare table with its use cleared, as if the ECO had left it a spare."""
    lines = open(arguments.source).read().splitlines(keepends=True)
    header = next((line.rstrip("\n").split(",") for line in lines if line.startswith("name,")), [])
    if not header or header[-1] != USE:
        fail(f"{arguments.source} has no column {USE}")
    rows = [number for number, line in enumerate(lines) if line.startswith(arguments.name + ",")]
    fields = lines[rows[0]].rstrip("\n").split(",") if len(rows) == 1 else []
    if len(fields) != len(header) or not fields[-1]:
        fail(f"{arguments.source} has no used row {arguments.name}")
    lines[rows[0]] = ",".join(fields[:-1]) + ",\n"
    open(arguments.target, "w").write("".join(lines))
    print(f"{arguments.name} marked unused in the spare table, was {fields[-1]}")


def rail_ties(arguments):
    """One group's spare inputs on the rails in place of its tie nets, and one spare of another
    group of another master."""
    text = open(arguments.source).read()
    span, entries = def_nets(text)
    rails = {}
    for number, entry in enumerate(entries):
        found = re.fullmatch(rf"spare_{arguments.group}_(low|high)", entry_name(entry))
        if not found:
            continue
        tie = "L" if found.group(1) == "low" else "H"
        pins = [pin for pin in re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]) if not pin.endswith(f" {tie} )")]
        rails["VSS" if tie == "L" else "VDD"] = pins
        for pin in pins:
            entry = entry.replace(" " + pin, "", 1)
        entries[number] = entry
    if sorted(rails) != ["VDD", "VSS"] or not all(rails.values()):
        fail(f"no tie nets of group {arguments.group}")
    text = text[:span[0]] + ";".join(entries) + ";\n" + text[span[1]:]
    for rail, pins in rails.items():
        text, count = re.subn(rf"(?m)^(\s*- {rail} \( PIN {rail} \) \( \* {rail} \))",
                              lambda head: head.group(1) + " " + " ".join(pins), text)
        if count != 1:
            fail(f"no special net {rail}")
    name, master = arguments.master.split("=")
    text, count = re.subn(rf"(?m)^(\s*- {re.escape(name)} )\S+", lambda head: head.group(1) + master, text)
    if count != 1:
        fail(f"no component {name}")
    open(arguments.target, "w").write(text)
    print(f"group {arguments.group}: {len(rails['VSS'])} inputs on VSS and {len(rails['VDD'])} on VDD; "
          f"{name} made {master}")


def remove_groups(arguments):
    groups = arguments.groups.split(",")
    pattern = re.compile(r"spare_(%s)_" % "|".join(map(re.escape, groups)))
    text = open(arguments.source).read()
    components = re.search(r"(?ms)^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text)
    kept = [line for line in components.group(2).splitlines(keepends=True)
            if not pattern.match(line.strip()[2:] if line.strip().startswith("- ") else "")]
    removed = len(components.group(2).splitlines()) - len(kept)
    if removed != 16 * len(groups):
        fail(f"{removed} spare cells of groups {arguments.groups} found, {16 * len(groups)} expected")
    count = int(components.group(1)) - removed
    text = text[:components.start()] + f"COMPONENTS {count} ;\n" + "".join(kept) + text[components.end(2):]
    span, entries = def_nets(text)
    kept = [entry for entry in entries if not pattern.match(entry_name(entry))]
    text = text[:span[0]] + ";".join(kept) + ";\n" + text[span[1]:]
    text = re.sub(r"(?m)^NETS \d+ ;", f"NETS {len(kept)} ;", text, 1)
    open(arguments.target, "w").write(text)
    print(f"groups {arguments.groups} removed, {removed} cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kinds = parser.add_subparsers(dest="kind", required=True)
    for kind, action in (("cut-netlist", cut_netlist), ("cut-def", cut_def), ("drop-row", drop_row),
                         ("mark-unused", mark_unused), ("rail-ties", rail_ties), ("remove-groups", remove_groups)):
        case = kinds.add_parser(kind)
        case.set_defaults(action=action)
        case.add_argument("source")
        case.add_argument("target")
        if kind.startswith("cut"):
            case.add_argument("--chain", type=int, default=5)
            if kind == "cut-netlist":
                case.add_argument("--flop", help="the flop to cut out, in whichever chain holds it")
        elif kind in ("drop-row", "mark-unused"):
            case.add_argument("--name", required=True)
        elif kind == "rail-ties":
            case.add_argument("--group", required=True)
            case.add_argument("--master", required=True, help="NAME=MASTER of a spare of another group")
        else:
            case.add_argument("--groups", required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.source):
        fail(f"missing input {arguments.source}")
    arguments.action(arguments)


if __name__ == "__main__":
    main()
