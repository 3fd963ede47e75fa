#!/usr/bin/env python3
"""Bad cases of the power split and its idle check, on edited copies of a final database."""
import argparse
import json
import os
import re
import subprocess
import sys

RELEASE = "2.0.1"
# A release that the split never serves, so it has no DEF checksum
UNRECORDED = "1.0"
REGISTER = "u_conflict_table.write_line[5]"
GATE = "u_conflict_table.g_write_entry[5].u_line_gate.u_icg"
# The wrappers' own gates carry this name, which the layout flow takes as a macro gate
MISNAMED_GATE = "u_conflict_table.u_line_clock_gate.u_icg"
# Any ICG of the wrappers, whose figures the inserted gate borrows
MACRO_GATE = "u_io_header_0.u_read_clock_gate.u_icg"
SPARE_FLOP = "spare_00_SDFHx1_0"
SPARE_TIE = "spare_00_TIELOx1_0"


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().split("\n")
    return result.returncode, lines


def refused(name, command, expected):
    """The case passes when the command fails with a FAIL line that contains expected."""
    code, lines = run(command)
    reasons = [line for line in lines if line.startswith("FAIL")]
    if code == 0:
        print(f"{name}: NOT REFUSED, {lines[-1]}")
        return False
    if not reasons or expected not in reasons[0]:
        print(f"{name}: refused for another reason, {reasons[0] if reasons else lines[-1]}")
        return False
    print(f"{name}: {reasons[0]} (refused, as expected)")
    return True


def edit_netlist(source, target, gate=None, logic=False):
    """The final netlist with REGISTER's flops behind a register gate named gate, their names without
    the enable that synthesis writes for a hold multiplexer, or one flop clocked through an AND gate."""
    text = open(source).read()
    flop = re.compile(r"(\\" + re.escape(REGISTER) + r"\[\d+\])\$_DFFE_PP_(\s+\(.*?;)", re.S)
    found = flop.findall(text)
    if len(found) != 46:
        sys.exit(f"FAIL {source}: {len(found)} flops of {REGISTER}, 46 expected")
    clock = re.search(r"\.CLK\(([^)]+)\)", found[0][1]).group(1)
    enable = re.search(r"\.QN\(([^)]+)\)", found[0][1]).group(1)
    if logic:
        first = found[0][0] + "$_DFFE_PP_"
        text = text.replace(first + found[0][1], first + re.sub(r"\.CLK\([^)]+\)", ".CLK(case_clock)", found[0][1]))
        cell = (f" AND2x2_ASAP7_75t_R \\u_conflict_table.case_clock_and  (.A({clock}),\n    .B(scan_en),\n"
                "    .Y(case_clock));\n")
    else:
        text = flop.sub(lambda m: m.group(1) + "$_DFF_P_" + re.sub(r"\.CLK\([^)]+\)", ".CLK(case_clock)",
                                                                   m.group(2)), text)
        cell = (f" ICGx1_ASAP7_75t_R \\{gate}  (.CLK({clock}),\n    .ENA({enable}),\n    .SE(scan_en),\n"
                "    .GCLK(case_clock));\n")
    text = text.replace(" wire ", " wire case_clock;\n wire ", 1)
    head, tail = text.rsplit("endmodule", 1)
    with open(target, "w") as handle:
        handle.write(head + cell + "endmodule" + tail)


def add_spare(source, target):
    """The final netlist with one spare flop, tied low by its own tie cell."""
    text = open(source).read().replace(" wire ", " wire spare_00_low;\n wire ", 1)
    cells = (f" TIELOx1_ASAP7_75t_R {SPARE_TIE} (.L(spare_00_low));\n"
             f" SDFHx1_ASAP7_75t_R {SPARE_FLOP} (.CLK(spare_00_low),\n    .D(spare_00_low),\n"
             "    .SE(spare_00_low),\n    .SI(spare_00_low));\n")
    head, tail = text.rsplit("endmodule", 1)
    with open(target, "w") as handle:
        handle.write(head + cells + "endmodule" + tail)


def spare_table(path):
    """A spare table that lists the flop of add_spare and its tie cell."""
    pins = "CLK=spare_00_low D=spare_00_low SE=spare_00_low SI=spare_00_low"
    with open(path, "w") as handle:
        handle.write("name,group,cell,index,master,x_um,y_um,orient,status,pins\n"
                     f"{SPARE_FLOP},00,SDFHx1,0,SDFHx1_ASAP7_75t_R,0.000,0.000,R0,FIRM,{pins}\n"
                     f"{SPARE_TIE},00,TIELOx1,0,TIELOx1_ASAP7_75t_R,0.270,0.000,R0,FIRM,L=spare_00_low\n")
    return path


def edit_instances(source, target, gate):
    entries = json.load(open(source))
    borrowed = None
    for entry in entries:
        name = entry["name"].replace("\\", "")
        if name.startswith(REGISTER + "[") and name.endswith("$_DFFE_PP_"):
            entry["name"] = name.replace("$_DFFE_PP_", "$_DFF_P_")
        if name == MACRO_GATE:
            borrowed = dict(entry)
    borrowed["name"] = gate
    with open(target, "w") as handle:
        json.dump(entries + [borrowed], handle)


def folder(path):
    os.makedirs(path, exist_ok=True)
    return path


def link(source, target):
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(source), target)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--final", required=True, help="release 2.0.1's final database folder")
parser.add_argument("--power", required=True, help="its power split folder, with both runs' reports")
parser.add_argument("--tables", required=True, help="its power tables")
parser.add_argument("--idle-limit", required=True, help="mW, which release 2.0.1's idle power is above")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
for run_name in ("workload", "idle"):
    if not os.path.isfile(os.path.join(arguments.power, run_name, "instances.json")):
        sys.exit(f"FAIL {arguments.power}: no {run_name} report, run make power first")


def split(case, release=RELEASE):
    return ["python3", "runs/power_split.py", "--final", os.path.join(case, "final"), "--power",
            os.path.join(case, "power"), "--run", "case", "--source", "case", "--bench", "case",
            "--out", os.path.join(case, "tables.rst"), "--release", release]


def database(case, netlist=None, definition=None, spare=False):
    final = folder(os.path.join(case, "final"))
    power = folder(os.path.join(case, "power"))
    if definition:
        with open(definition[0], "rb") as handle:
            text = handle.read()
        with open(os.path.join(final, "lahr_orb.def"), "wb") as handle:
            handle.write(definition[1](text))
    else:
        link(os.path.join(arguments.final, "lahr_orb.def"), os.path.join(final, "lahr_orb.def"))
    if netlist:
        edit_netlist(os.path.join(arguments.final, "lahr_orb.v"), os.path.join(final, "lahr_orb.v"), **netlist)
    elif spare:
        add_spare(os.path.join(arguments.final, "lahr_orb.v"), os.path.join(final, "lahr_orb.v"))
    else:
        link(os.path.join(arguments.final, "lahr_orb.v"), os.path.join(final, "lahr_orb.v"))
    link(os.path.join(arguments.power, "liberty_energy.json"), os.path.join(power, "liberty_energy.json"))
    for run_name in ("workload", "idle"):
        folder(os.path.join(power, run_name))
        for name in ("groups.txt", "instances.json", "pins.tsv", "duty.json"):
            link(os.path.join(arguments.power, run_name, name), os.path.join(power, run_name, name))
    return case


def moved(text):
    """One cell of the DEF placed a site further right."""
    match = re.search(rb"\+ PLACED \( (\d+) (\d+) \)", text)
    x = int(match.group(1)) + 54
    return text[:match.start(1)] + str(x).encode() + text[match.end(1):]


passed = []
root = folder(arguments.out)

# Final DEF checksum
case = database(os.path.join(root, "moved_cell"), definition=(os.path.join(arguments.final, "lahr_orb.def"), moved))
passed.append(refused("DEF with one cell moved", split(case), f"not release {RELEASE}'s recorded"))
case = database(os.path.join(root, "unrecorded_release"))
passed.append(refused("release without a recorded DEF", split(case, UNRECORDED), "no final DEF checksum recorded"))

# Register gate outside the wrappers, its flops named without the enable
case = database(os.path.join(root, "register_gate"), netlist={"gate": GATE})
for run_name in ("workload", "idle"):
    target = os.path.join(case, "power", run_name, "instances.json")
    os.remove(target)
    edit_instances(os.path.join(arguments.power, run_name, "instances.json"), target, GATE)
code, lines = run(split(case))
notes = json.load(open(os.path.join(case, "power", "notes.json"))) if code == 0 else {}
expected = {"macro_gates": 40, "register_gates": 1, "gated_flops": 46, "flops_with_hold_multiplexer": 7611,
            "flops_with_enable": 7657, "register_gate_units": {"conflict table": 1}}
wrong = {key: notes.get(key) for key, value in expected.items() if notes.get(key) != value}
tables = open(os.path.join(case, "tables.rst")).read() if code == 0 else ""
if code != 0 or wrong or "   * - u_conflict_table.write_line[*]\n     - conflict table\n     - 46\n     - 1\n" not in tables:
    print(f"register gate: NOT FOUND, {wrong or lines[-1]}")
    passed.append(False)
else:
    print(f"register gate: {GATE} classed as a register gate of the conflict table, the 46 flops of "
          f"{REGISTER} behind it found from their clock pins although their names lost the enable "
          f"({notes['flops_with_hold_multiplexer']:,} hold multiplexers + {notes['gated_flops']} gated = "
          f"{notes['flops_with_enable']:,} flops with an RTL enable), as expected")
    passed.append(True)

case = database(os.path.join(root, "misnamed_gate"), netlist={"gate": MISNAMED_GATE})
passed.append(refused("register gate named as a macro gate", split(case), "carries a macro gate's name"))
case = database(os.path.join(root, "clock_through_logic"), netlist={"logic": True})
passed.append(refused("flop clocked through logic", split(case), "neither a buffer, an inverter nor a clock gate"))

# Spare cells: a table whose spares the netlist lacks, and a spare flop that
# no table lists, whose tied clock the trace would refuse as well
case = database(os.path.join(root, "spare_not_built"))
table_option = ["--spares", spare_table(os.path.join(case, "spares.csv"))]
passed.append(refused("spare table of another netlist", split(case) + table_option, "have no instance in the netlist"))
case = database(os.path.join(root, "spare_not_listed"), spare=True)
passed.append(refused("spare flop without a table", split(case), "not in the spare table"))

# Idle power above the limit
passed.append(refused("idle above the limit", ["python3", "runs/idle_power.py", "--tables", arguments.tables,
                                               "--release", RELEASE, "--limit", arguments.idle_limit],
                      "above the limit"))

print(f"power split cases: {sum(passed)} of {len(passed)} as expected")
sys.exit(0 if all(passed) else 1)
