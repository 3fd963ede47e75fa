#!/usr/bin/env python3
"""Register clock gates of the RTL, checked against the synthesized netlist and written as a table."""

import argparse
import json
import re
import sys
from collections import defaultdict

MACRO_GATE = re.compile(r"^.+\.u_\w+_clock_gate\.u_icg$")
LEAST_FLOPS = 4
MACRO_GATES = 40
UNITS = {
    "u_conflict_table": "conflict table",
    "u_io_ingress": "io ingress",
    "u_cache_ingress": "cache ingress",
    "u_arbiter": "credits and arbiter",
    "u_apb_regs": "APB registers",
    "u_mbist": "memory test",
    "u_tdr": "register segment",
    "u_core_reset": "reset synchronizers",
    "u_apb_reset": "reset synchronizers",
    "u_tdr_reset": "reset synchronizers",
}


def balanced(text, start):
    """Text inside the parenthesis that opens at start, and the index after it."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise ValueError("unbalanced parentheses")


def connections(body):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        value, _ = balanced(body, match.end() - 1)
        pins[match.group(1)] = " ".join(value.split())
    return pins


def block_after(lines, first):
    """Lines of the begin-end block that opens on lines[first], by indentation."""
    indent = len(lines[first]) - len(lines[first].lstrip())
    for last in range(first + 1, len(lines)):
        line = lines[last]
        if line.strip() == "end" and len(line) - len(line.lstrip()) == indent:
            return lines[first:last + 1]
    raise ValueError(f"no end for: {lines[first].strip()}")


def rtl_gates(path):
    """Module name and its register gates: instance, loop, clock, enable, registers."""
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    lines = text.split("\n")
    offsets = [0]
    for line in lines:
        offsets.append(offsets[-1] + len(line) + 1)
    gates = []
    for match in re.finditer(r"^([ \t]*)orb_clock_gate\s+(\w+)\s*\(", text, re.M):
        name = match.group(2)
        if name.endswith("_clock_gate"):
            continue
        body, _ = balanced(text, match.end() - 1)
        pins = connections(body)
        line_number = next(n for n in range(len(lines)) if offsets[n + 1] > match.start())
        indent = len(match.group(1))
        loop = None
        for previous in range(line_number - 1, -1, -1):
            found = re.match(r"^(\s*)for \(genvar (\w+) = 0; \2 < (\w+); \2\+\+\) begin : (\w+)", lines[previous])
            if found and len(found.group(1)) < indent:
                loop = found.group(4)
                break
        registers = []
        for number, line in enumerate(lines):
            if re.match(rf"^\s*always_ff @\(posedge {re.escape(pins['gated_clk'])}\) begin", line):
                if loop and number < line_number:
                    continue
                for statement in block_after(lines, number):
                    target = re.match(r"^\s*(\w+)(\[[^\]]*\])?\s*<=", statement)
                    if target and target.group(1) + (target.group(2) or "") not in registers:
                        registers.append(target.group(1) + (target.group(2) or ""))
                break
        if not registers:
            raise ValueError(f"{module}.{name}: no always_ff on {pins['gated_clk']}")
        gates.append({"name": name, "loop": loop, "clock": pins["clk"], "enable": pins["enable"],
                      "test_enable": pins["test_enable"], "registers": registers})
    return module, gates


def top_instances(path, modules):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", text, re.M):
        if match.group(1) in modules:
            found.setdefault(match.group(1), []).append(match.group(2))
    return found


def netlist_cells(path):
    """Instance name, cell and pin nets of every cell of a flat netlist."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name] = (master, {pin: net.strip() for pin, net in pins.items()})
    return cells


def source_of(flop, unit):
    """Register bit of a flop instance, inside its unit: the name without the cell suffix."""
    return flop.split("$")[0][len(unit) + 1:]


def writes(source, target, loop_index):
    """Whether a register bit belongs to an always_ff target such as write_line[i] or posted_tail."""
    wanted = target.replace("[i]", f"[{loop_index}]") if loop_index is not None else target
    return wanted in (source, re.sub(r"\[\d+\]$", "", source))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", help="the generated page; none writes nothing")
    parser.add_argument("--commit", default="unknown")
    args = parser.parse_args()

    files = json.load(open(args.design))["files"]
    top_file = [path for path in files if path.endswith("lahr_orb.sv")][0]
    gates_of = {}
    for path in files:
        module, gates = rtl_gates(path)
        if gates:
            gates_of[module] = gates
    instances = top_instances(top_file, set(gates_of))

    cells = netlist_cells(args.netlist)
    flops_on = defaultdict(list)
    flops_in_unit = defaultdict(int)
    for name, (master, pins) in cells.items():
        if master.startswith(("DFF", "SDF")):
            flops_on[pins.get("CLK")].append(name)
            flops_in_unit[name.split(".")[0]] += 1
    icgs = {name: pins for name, (master, pins) in cells.items() if master.startswith("ICG")}

    faults = []
    macro_gates = sorted(name for name in icgs if MACRO_GATE.match(name))
    if len(macro_gates) != MACRO_GATES:
        faults.append(f"{len(macro_gates)} gates match the macro gate pattern, {MACRO_GATES} expected")

    rows = []
    seen = set(macro_gates)
    for module, gates in gates_of.items():
        if len(instances.get(module, [])) != 1:
            faults.append(f"{module}: instantiated {len(instances.get(module, []))} times in the top")
            continue
        unit = instances[module][0]
        for gate in gates:
            if gate["test_enable"] != "scan_en":
                faults.append(f"{unit}.{gate['name']}: test enable {gate['test_enable']}, not scan_en")
            if gate["loop"]:
                pattern = re.compile(rf"^{unit}\.{gate['loop']}\[(\d+)\]\.{gate['name']}\.u_icg$")
            else:
                pattern = re.compile(rf"^{unit}\.{gate['name']}\.u_icg()$")
            copies = sorted((name for name in icgs if pattern.match(name)),
                            key=lambda name: int(pattern.match(name).group(1) or 0))
            if not copies:
                faults.append(f"{unit}.{gate['name']}: not in the netlist")
                continue
            counts = []
            for name in copies:
                seen.add(name)
                index = pattern.match(name).group(1)
                if MACRO_GATE.match(name):
                    faults.append(f"{name}: a register gate named like a macro gate")
                if icgs[name].get("CLK") != gate["clock"]:
                    faults.append(f"{name}: clock {icgs[name].get('CLK')}, {gate['clock']} expected")
                flops = flops_on.get(icgs[name].get("GCLK"), [])
                if len(flops) < LEAST_FLOPS:
                    faults.append(f"{name}: {len(flops)} flops, at least {LEAST_FLOPS} expected")
                for flop in flops:
                    source = source_of(flop, unit)
                    if not any(writes(source, target, index or None) for target in gate["registers"]):
                        faults.append(f"{name}: drives {flop}, which its always_ff does not write")
                counts.append(len(flops))
            if gate["loop"]:
                indexes = [int(pattern.match(name).group(1)) for name in copies]
                missing = sorted(set(range(indexes[-1] + 1)) - set(indexes))
                if missing:
                    faults.append(f"{unit}.{gate['loop']}[*].{gate['name']}: copies {missing} missing")
            rows.append({"unit": unit, "gate": gate, "copies": len(copies), "counts": counts})

    for name in sorted(set(icgs) - seen):
        faults.append(f"{name}: a clock gate that is neither a macro gate nor one of the RTL's register gates")

    for fault in faults:
        print(f"FAIL {fault}")
    gated = sum(sum(row["counts"]) for row in rows)
    print(f"{sum(row['copies'] for row in rows)} register gates, {gated} flops behind them, "
          f"{len(macro_gates)} macro gates")
    if faults:
        sys.exit(1)
    if args.table:
        write_table(args, rows, flops_in_unit)


def flops_text(counts):
    low, high = min(counts), max(counts)
    return str(low) if low == high else f"{low} to {high}"


def write_table(args, rows, flops_in_unit):
    out = [
        f".. Generated by signoff/checks/register_gates.py in make register-gates, from the RTL and the",
        f"   synthesized netlist of commit {args.commit}; do not edit.",
        "",
        "Register clock gates",
        "====================",
        "",
        "Every register clock gate of the RTL, with the flops that it drives in the",
        "synthesized netlist. A gate in a generate loop stands once for each copy",
        "(``[i]`` is the copy's index), and every gate takes ``scan_en`` as its test",
        "enable. The Lahr-ORB specification, Register clock gates, explains the",
        "enables.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 12 26 7 9 22 24",
        "",
        "   * - unit",
        "     - gate",
        "     - gates",
        "     - flops a gate",
        "     - registers",
        "     - enable",
    ]
    for row in rows:
        gate = row["gate"]
        name = f"{row['unit']}.{gate['loop']}[i].{gate['name']}" if gate["loop"] else f"{row['unit']}.{gate['name']}"
        clock = "" if gate["clock"] == "clk" else f" (on ``{gate['clock']}``)"
        out += [
            f"   * - {UNITS.get(row['unit'], row['unit'])}",
            f"     - ``{name}``{clock}",
            f"     - {row['copies']}",
            f"     - {flops_text(row['counts'])}",
            "     - " + ", ".join(f"``{register}``" for register in gate["registers"]),
            f"     - ``{gate['enable']}``",
        ]
    out += [
        "",
        ".. list-table:: Flops behind the register gates, by unit",
        "   :header-rows: 1",
        "",
        "   * - unit",
        "     - gates",
        "     - flops behind them",
        "     - flops of the unit",
        "     - share",
    ]
    for title in dict.fromkeys(UNITS.values()):
        prefixes = [unit for unit, name in UNITS.items() if name == title]
        unit_rows = [row for row in rows if row["unit"] in prefixes]
        gates = sum(row["copies"] for row in unit_rows)
        gated = sum(sum(row["counts"]) for row in unit_rows)
        flops = sum(flops_in_unit.get(unit, 0) for unit in prefixes)
        share = f"{100 * gated / flops:.1f}%" if flops else "-"
        out += [f"   * - {title}", f"     - {gates}", f"     - {gated:,}", f"     - {flops:,}", f"     - {share}"]
    gates = sum(row["copies"] for row in rows)
    gated = sum(sum(row["counts"]) for row in rows)
    flops = sum(flops_in_unit.values())
    out += [
        "   * - whole block",
        f"     - {gates}",
        f"     - {gated:,}",
        f"     - {flops:,}",
        f"     - {100 * gated / flops:.1f}%",
        "",
    ]
    with open(args.table, "w") as file:
        file.write("\n".join(out))


if __name__ == "__main__":
    main()
