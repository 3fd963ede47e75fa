#!/usr/bin/env python3
"""Macro, clock gate and register duty of one simulation of the final netlist, from its VCD dump."""
import argparse
import json
import re
import sys
from collections import defaultdict

LANES = [("u_io_header_", "lane_header"), ("u_io_payload_", "lane_payload"), ("u_cache_data_", "lane_data"),
         ("u_cache_req_store", "lane_request"), ("u_cache_rsp_store", "lane_response")]
MACRO_PINS = ["rclk", "wclk", "ren_in", "wen_in", "raddr_in", "waddr_in", "wdata_in", "wmask_in"]
# Bus pins that need to move only for an access: the write data and address at
# a write, the read address at a read
HELD = {"wdata_in": "wen_in", "waddr_in": "wen_in", "raddr_in": "ren_in"}
REGISTERS = ["u_arbiter.lane_header", "u_arbiter.lane_payload", "u_arbiter.lane_data", "u_arbiter.lane_request",
             "u_arbiter.lane_response", "u_core_reset/reset_delay", "u_mbist.mem_test_select"]


def fail(message):
    sys.exit(f"FAIL {message}")


def read_header(handle, scope):
    """Variables under the scope, keyed by (scope below it, name), and the line after the header."""
    stack, variables = [], {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            if not stack:
                fail("VCD: $upscope without a scope")
            stack.pop()
        elif words[0] == "$var":
            if words[-1] != "$end" or len(words) < 6:
                fail(f"VCD: unparsed variable line {line.strip()}")
            path = ".".join(stack)
            if path == scope or path.startswith(scope + "."):
                below = path[len(scope) + 1:]
                variables.setdefault((below, words[4]), (words[3], int(words[2])))
        elif words[0] == "$enddefinitions":
            return variables
    fail("VCD: no $enddefinitions, the file is cut short")


def changes(handle):
    """(time, id, value) of every change after the header."""
    time = None
    for line in handle:
        first = line[:1]
        if first == "#":
            time = int(line[1:])
        elif first in "01xzXZ":
            yield time, line[1:].strip(), first
        elif first in "bB":
            value, ident = line[1:].split()
            yield time, ident, value
        elif first == "$" or first == "\n":
            continue
        else:
            fail(f"VCD: unparsed change line {line.strip()[:60]}")


def register_pins(path):
    """Output pin and polarity of each kept register, from synthesis's register list."""
    pins = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{path}: unparsed line {line.strip()[:60]}")
        # The layout's netlist joins the levels of a flattened module with a dot
        pins[fields[0]] = (fields[2].replace("/", "."), fields[3], fields[4])
    return pins


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--vcd", required=True)
parser.add_argument("--scope", required=True, help="the block's instance in the dump, as tb.dut")
parser.add_argument("--count-cycles", action="store_true", help="only print the core clock's rising edges")
parser.add_argument("--registers", help="synthesis's register list (registers.txt)")
parser.add_argument("--out")
arguments = parser.parse_args()

try:
    handle = open(arguments.vcd)
except OSError as error:
    fail(f"{arguments.vcd}: {error}")
variables = read_header(handle, arguments.scope)
if ("", "clk") not in variables:
    fail(f"VCD: no clk under {arguments.scope}")
clock_id = variables[("", "clk")][0]

if arguments.count_cycles:
    rises, value = 0, "x"
    for _, ident, new in changes(handle):
        if ident == clock_id:
            if value == "0" and new == "1":
                rises += 1
            value = new
    if rises == 0:
        fail("VCD: the core clock never rises")
    print(rises)
    sys.exit(0)

if not arguments.registers or not arguments.out:
    fail("--registers and --out are needed for the duty figures")

# Signals of interest
macros = sorted({below.rsplit(".g_macro.u_macro", 1)[0] for below, _ in variables
                 if below.endswith(".g_macro.u_macro")})
if len(macros) != 20:
    fail(f"VCD: {len(macros)} macros under {arguments.scope}, 20 planned")
watch = {}
for macro in macros:
    for pin in MACRO_PINS:
        key = (f"{macro}.g_macro.u_macro", pin)
        if key not in variables:
            fail(f"VCD: {macro} has no pin {pin}")
        watch[(macro, pin)] = variables[key]
    for side in ("read", "write"):
        for pin in ("ENA", "GCLK"):
            key = (f"{macro}.u_{side}_clock_gate.u_icg", pin)
            if key not in variables:
                fail(f"VCD: {macro}'s {side} clock gate has no pin {pin}")
            watch[(f"{macro}.{side}_gate", pin)] = variables[key]
pins = register_pins(arguments.registers)
inverted = {}
for register in REGISTERS:
    if register not in pins:
        fail(f"{arguments.registers}: no register {register}")
    instance, pin, polarity = pins[register]
    if (instance, pin) not in variables:
        fail(f"VCD: no pin {pin} of {instance}")
    watch[(register, "value")] = variables[(instance, pin)]
    inverted[register] = polarity == "inverted"
watch[("clk", "value")] = (clock_id, 1)

buses = [key for key in watch if key[1] in HELD]
# Every flop's output, grouped by the register it implements: a bank is the
# register's name without its last bit index and the synthesis suffix. A
# spare flop that an ECO connected keeps its spare name, its own bank.
bank_of_id = {}
for (below, name), (ident, width) in variables.items():
    if name == "QN" and "$_" in below and "." not in below.split("$_")[1]:
        register = below.split("$_")[0]
        bank_of_id[ident] = re.sub(r"\[\d+\]$", "", register)
    elif name == "QN" and re.fullmatch(r"spare_\d+_SDF\w+_\d+", below):
        bank_of_id[ident] = below
bank_bits = defaultdict(int)
for bank in bank_of_id.values():
    bank_bits[bank] += 1
bank_cycles = defaultdict(set)
bank_toggles = defaultdict(int)

by_id = defaultdict(list)
for key, (ident, width) in watch.items():
    by_id[ident].append(key)
value = {key: "x" * width for key, (ident, width) in watch.items()}


def level(key):
    bit = value[key]
    if key[1] == "value" and inverted.get(key[0]):
        return {"0": 1, "1": 0}.get(bit)
    return {"0": 0, "1": 1}.get(bit)


# Walk the changes. At a rising edge of clk the enables and registers are
# sampled as they stood before the edge, since the dump has no cell delays and
# the flops change at the edge's own time.
samples = []
rises = defaultdict(list)
toggles = defaultdict(int)
unknown = defaultdict(int)
edges = defaultdict(int)
block, block_time, end = [], None, 0


def flush():
    clock_rose = any(key == ("clk", "value") and value[key] == "0" and new == "1" for key, new in block)
    if clock_rose:
        sample = {key: level(key) for key in watch if len(value[key]) == 1 and key[1] != "GCLK"}
        sample.update({key: value[key] for key in buses})
        samples.append(sample)
    for key, new in block:
        old = value[key]
        width = len(old)
        if len(new) < width:
            new = new.rjust(width, "0" if new[0] in "01" else new[0])
        if key[1] in ("rclk", "wclk", "GCLK") and old in "01" and new in "01" and old != new:
            edges[key] += 1
            if new == "1":
                rises[key].append(len(samples) - 1)
        elif key[1] in MACRO_PINS:
            for before, after in zip(old, new):
                if before != after:
                    if before in "01" and after in "01":
                        toggles[key] += 1
                    else:
                        unknown[key] += 1
        value[key] = new


for time, ident, new in changes(handle):
    if time != block_time:
        flush()
        block, block_time = [], time
    end = time
    for key in by_id.get(ident, ()):
        block.append((key, new))
    bank = bank_of_id.get(ident)
    if bank is not None and new in "01" and len(samples) > 0:
        bank_cycles[bank].add(len(samples))
        bank_toggles[bank] += 1
flush()
cycles = len(samples)
if cycles < 100:
    fail(f"VCD: only {cycles} core clock edges")

# Per macro
lane_of = {}
for macro in macros:
    for prefix, lane in LANES:
        if macro.startswith(prefix):
            lane_of[macro] = f"u_arbiter.{lane}"
    if macro not in lane_of:
        fail(f"no slot lane known for {macro}")

result = {"vcd": arguments.vcd, "scope": arguments.scope, "cycles": cycles, "end_ps": end, "macros": {}}
for macro in macros:
    figures = {}
    for side, clock, enable in (("read", "rclk", "ren_in"), ("write", "wclk", "wen_in")):
        edge_cycles = set(rises[(macro, clock)])
        enabled = {k for k, sample in enumerate(samples) if sample[(macro, enable)] == 1}
        figures[f"{side}s"] = len(edge_cycles & enabled)
        figures[f"{clock}_without_access"] = len(edge_cycles - enabled)
        figures[f"{enable}_without_edge"] = len(enabled - edge_cycles)
        figures[f"{clock}_edges"] = edges[(macro, clock)]
        gate = f"{macro}.{side}_gate"
        figures[f"{side}_gate_enable_cycles"] = sum(1 for sample in samples if sample[(gate, "ENA")] == 1)
        figures[f"{side}_gate_clock_rises"] = len(rises[(gate, "GCLK")])
    used = unused = test = 0
    for k in sorted(set(rises[(macro, "rclk")])):
        if samples[k][(macro, "ren_in")] != 1:
            continue
        if samples[k][("u_mbist.mem_test_select", "value")] == 1:
            test += 1
            continue
        following = samples[k + 1] if k + 1 < cycles else None
        if following and following[(lane_of[macro], "value")] == 1 \
                and following[("u_core_reset/reset_delay", "value")] == 0:
            used += 1
        else:
            unused += 1
    figures["reads_used"] = used
    figures["reads_unused"] = unused
    figures["reads_in_memory_test"] = test
    any_clock = set(rises[(macro, "rclk")]) | set(rises[(macro, "wclk")])
    accessed = {k for k in any_clock if samples[k][(macro, "ren_in")] == 1 or samples[k][(macro, "wen_in")] == 1}
    figures["cycles_clock_without_access"] = len(any_clock - accessed)
    figures["toggles"] = {pin: toggles[(macro, pin)] for pin in MACRO_PINS if pin not in ("rclk", "wclk")}
    held = {}
    for pin, enable in HELD.items():
        words = [samples[k][(macro, pin)] for k in range(cycles) if samples[k][(macro, enable)] == 1]
        held[pin] = sum(sum(1 for a, b in zip(first, second) if a != b and a in "01" and b in "01")
                        for first, second in zip(words, words[1:]))
    figures["toggles_if_held"] = held
    figures["unknown_changes"] = {pin: unknown[(macro, pin)] for pin in MACRO_PINS if unknown[(macro, pin)]}
    result["macros"][macro] = figures

if len(bank_bits) < 100:
    fail(f"VCD: only {len(bank_bits)} registers found under {arguments.scope}")
result["banks"] = {bank: {"bits": bank_bits[bank], "change_cycles": len(bank_cycles[bank]),
                          "toggles": bank_toggles[bank]} for bank in sorted(bank_bits)}
with open(arguments.out, "w") as output:
    json.dump(result, output, indent=1)
reads = sum(f["reads"] for f in result["macros"].values())
writes = sum(f["writes"] for f in result["macros"].values())
print(f"{arguments.vcd}: {cycles} core cycles to {end} ps, 20 macros, {reads} reads, {writes} writes")
