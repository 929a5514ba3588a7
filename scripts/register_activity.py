#!/usr/bin/env python3
# ============================================================================
# register_activity.py : register and port toggle rates from an RTL trace
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("--netlist", required=True)
parser.add_argument("--scope", default="mcf_tb.dut")
parser.add_argument("--clock", default="clk")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Trace header
# ----------------------------------------------------------------------------

variables = {}
widths = {}
scope = []
with open(arguments.vcd) as trace:
    for line in trace:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            path = ".".join(scope)
            variables[(path, name)] = code
            widths[code] = width
        elif words[0] == "$enddefinitions":
            break

    # ------------------------------------------------------------------------
    # Value changes, counted per bit
    # ------------------------------------------------------------------------

    clock_code = variables.get((arguments.scope, arguments.clock))
    if clock_code is None:
        sys.exit(f"register_activity: no {arguments.clock} in {arguments.scope}")
    toggles = {code: [0] * width for code, width in widths.items()}
    values = {}
    cycles = 0
    for line in trace:
        if not line or line[0] in "#$\n":
            continue
        if line[0] in "bB":
            text, code = line[1:].split()
            value = int(text.replace("x", "0").replace("z", "0"), 2)
        elif line[0] in "01xz":
            code = line[1:].strip()
            value = 1 if line[0] == "1" else 0
        else:
            sys.exit(f"register_activity: trace line not parsed: {line.strip()}")
        if code not in toggles:
            sys.exit(f"register_activity: trace names an undeclared signal {code}")
        if code == clock_code and value == 1 and values.get(code, 0) == 0:
            cycles += 1
        changed = values.get(code, 0) ^ value
        values[code] = value
        counts = toggles[code]
        while changed:
            low = changed & -changed
            counts[low.bit_length() - 1] += 1
            changed ^= low

if cycles == 0:
    sys.exit("register_activity: the clock never rises")

# ----------------------------------------------------------------------------
# Netlist registers, macro outputs and input ports
# ----------------------------------------------------------------------------

# A name such as u_sched.g_entry[0].entry_q[60] is the scopes u_sched and
# g_entry[0], the variable entry_q and its bit 60.
def toggle_rate(name, bit=None):
    if bit is None:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        if found:
            name, bit = found.group(1), int(found.group(2))
        else:
            bit = 0
    parts = re.findall(r"[^.\[]+(?:\[\d+\])*", name)
    path = ".".join([arguments.scope] + parts[:-1])
    code = variables.get((path, parts[-1]))
    if code is None or bit >= widths[code]:
        return None
    return toggles[code][bit] / cycles

lines = []
missed = []
instance = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s+\(", re.M)
with open(arguments.netlist) as netlist:
    text = netlist.read()
for master, name in instance.findall(text):
    if re.match(r"^(SDF|DFF|ASYNC_DFF)", master):
        register = name.split("$")[0]
        rate = toggle_rate(register)
        if rate is None:
            missed.append(name)
        else:
            lines.append(f"register {name} {rate:.6f}")

for name, pins in re.findall(r"^\s*fake\S+\s+\\?(\S+)\s+\((.*?)\);", text, re.M | re.S):
    for pin, nets in re.findall(r"\.(\w+_out)\(\{?([^)]*?)\}?\)", pins, re.S):
        width = len(nets.split(","))
        for bit in range(width):
            rate = toggle_rate(f"{name}.{pin}", bit)
            if rate is None:
                missed.append(f"{name}/{pin}[{bit}]")
            else:
                lines.append(f"macro {name} {pin}[{bit}] {rate:.6f}")

inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M))
for (path, name), code in variables.items():
    if path != arguments.scope or name == arguments.clock or name not in inputs:
        continue
    for bit in range(widths[code]):
        port = f"{name}[{bit}]" if widths[code] > 1 else name
        lines.append(f"port {port} {toggles[code][bit] / cycles:.6f}")

with open(arguments.output, "w") as output:
    output.write(f"# cycles {cycles}\n")
    output.write("\n".join(lines) + "\n")

print(f"register_activity: {cycles} cycles, {len(lines)} pins, {len(missed)} not in the trace")
if missed:
    print("register_activity: FAIL not in the trace: " + " ".join(missed[:10]))
    sys.exit(1)
