#!/usr/bin/env python3
# ============================================================================
# sram_duty.py : SRAM enable duty in the workload trace
# ============================================================================

import argparse
import csv
import sys

TOP = "mcf_tb.dut"
FRAMING = ("clk", "rst_n", "hint_tvalid", "hint_tready", "hint_tlast",
           "result_tvalid", "result_tready", "result_tlast")
ENABLES = ("chip_enable", "write", "read")
SRAM_COUNT = 18

parser = argparse.ArgumentParser()
parser.add_argument("trace", help="VCD of the workload run with the SRAM trace scopes")
parser.add_argument("--blocks", type=int, required=True, help="blocks in the run, each with one result")
parser.add_argument("--block-cycles", type=int, required=True, help="cycles per block at full rate")
parser.add_argument("--csv", help="table written here too")
arguments = parser.parse_args()


def fail(message):
    print("sram_duty: FAIL %s" % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

try:
    with open(arguments.trace) as trace:
        text = trace.read()
except (OSError, UnicodeDecodeError) as error:
    fail("cannot read %s (%s)" % (arguments.trace, error))
if not text.endswith("\n"):
    fail("truncated trace %s: it ends inside a line" % arguments.trace)
tokens = text.split()

# One code can stand for several signals that the simulator found equal.
scopes = []
codes = {}
position = 0
try:
    while position < len(tokens) and tokens[position] != "$enddefinitions":
        word = tokens[position]
        if word == "$scope":
            scopes.append(tokens[position + 2])
            position += 3
        elif word == "$upscope":
            scopes.pop()
            position += 1
        elif word == "$var":
            end = tokens.index("$end", position)
            width, code, name = tokens[position + 2:position + 5]
            scope = ".".join(scopes)
            if scope == TOP + ".u_sram_trace" and name in FRAMING:
                key = name
            elif scope.endswith(".u_sram_trace") and name in ENABLES:
                key = (scope[len(TOP) + 1:-len(".u_sram_trace")], name)
            else:
                key = None
            if key is not None:
                if width != "1":
                    fail("%s is %s bits wide" % (name, width))
                codes.setdefault(code, []).append(key)
            position = end + 1
        else:
            position += 1
except (ValueError, IndexError):
    fail("unreadable header in %s" % arguments.trace)

if position == len(tokens):
    fail("no end of definitions in %s" % arguments.trace)

signals = [key for keys in codes.values() for key in keys]
missing = sorted(set(FRAMING) - set(signals))
if missing:
    fail("no %s in scope %s.u_sram_trace" % (", ".join(missing), TOP))
srams = sorted({key[0] for key in signals if isinstance(key, tuple)})
if len(srams) != SRAM_COUNT:
    fail("%d SRAMs in the trace, %d expected" % (len(srams), SRAM_COUNT))
for sram in srams:
    for name in ENABLES:
        if (sram, name) not in signals:
            fail("no %s for %s" % (name, sram))

# ----------------------------------------------------------------------------
# Values at each rising clock edge
# ----------------------------------------------------------------------------

# A value that changes in the time step of an edge is the one after that
# edge, so each edge samples the values held before its time step.
values = dict.fromkeys(signals, "x")
step = {}
samples = []
time = 0


def close_step():
    if values["clk"] == "0" and step.get("clk") == "1":
        samples.append(dict(values))
    values.update(step)
    step.clear()


position += 1
while position < len(tokens):
    word = tokens[position]
    position += 1
    if word[0] == "#":
        close_step()
        try:
            time = int(word[1:])
        except ValueError:
            fail("unreadable time %s" % word)
    elif word[0] in "01xXzZ":
        for key in codes.get(word[1:], ()):
            step[key] = word[0].lower()
    elif word[0] in "bBrR":
        if position == len(tokens):
            fail("value %s without its signal" % word)
        if tokens[position] in codes:
            fail("vector value %s on a one-bit signal" % word)
        position += 1
    elif word == "$comment":
        while position < len(tokens) and tokens[position] != "$end":
            position += 1
    elif word[0] != "$":
        fail("unreadable token %s at time %d" % (word, time))
close_step()

if not samples:
    fail("no rising edge of clk in %s" % arguments.trace)

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Cycles are clock edges, counted from the first edge of the trace.
result_beats = [cycle for cycle, sample in enumerate(samples)
                if sample["result_tvalid"] == "1" and sample["result_tready"] == "1"]
block_ends = [cycle for cycle, sample in enumerate(samples)
              if sample["hint_tvalid"] == "1" and sample["hint_tready"] == "1" and sample["hint_tlast"] == "1"]
results = [cycle for cycle in result_beats if samples[cycle]["result_tlast"] == "1"]
if len(results) != arguments.blocks:
    fail("%d results in the trace, %d expected" % (len(results), arguments.blocks))
if not block_ends:
    fail("no hint block in the trace")

# The steady state starts at the first result beat, when every unit holds a
# block, and ends at the last hint beat, after which the front end drains.
# It is cut to whole block intervals, so that every phase of the block
# schedule counts once.
first_result = result_beats[0]
last_block = block_ends[-1]
intervals = (last_block - first_result) // arguments.block_cycles
if intervals < 1:
    fail("no whole block interval between the first result (cycle %d) and the last hint block (cycle %d)"
         % (first_result, last_block))
windows = [("run", 0, len(samples)),
           ("steady", first_result, first_result + intervals * arguments.block_cycles)]

# ----------------------------------------------------------------------------
# Duty of each enable
# ----------------------------------------------------------------------------

unknown = [(sram, name) for sram in srams for name in ENABLES
           for cycle in range(windows[1][1], windows[0][2])
           if samples[cycle][(sram, name)] not in "01"][:1]
if unknown:
    fail("%s of %s unknown after the first result" % (unknown[0][1], unknown[0][0]))


def kind(sram):
    return "luma" if sram.startswith("u_luma_queue") else \
           "hint" if sram.startswith("u_cluster") else "patch"


rows = []
for sram in srams:
    row = {"sram": sram, "kind": kind(sram)}
    for window, start, end in windows:
        for name in ENABLES:
            high = sum(1 for cycle in range(start, end) if samples[cycle][(sram, name)] == "1")
            row["%s_%s" % (window, name)] = 100.0 * high / (end - start)
    rows.append(row)

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

print("sram_duty: %s, %d cycles, %d hint blocks, %d result beats"
      % (arguments.trace, len(samples), len(block_ends), len(result_beats)))
print("sram_duty: steady state cycles %d to %d (%d blocks of %d cycles), first result %d, last hint block %d"
      % (windows[1][1], windows[1][2], intervals, arguments.block_cycles, first_result, last_block))
print()
print("%-40s %-6s %21s   %21s" % ("", "", "whole run (%)", "steady state (%)"))
print("%-40s %-6s %6s %6s %6s   %6s %6s %6s" % ("SRAM", "kind", "enable", "write", "read",
                                               "enable", "write", "read"))
for row in rows:
    print("%-40s %-6s %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f" % (
        row["sram"], row["kind"],
        row["run_chip_enable"], row["run_write"], row["run_read"],
        row["steady_chip_enable"], row["steady_write"], row["steady_read"]))

print()
for group in ("hint", "luma", "patch"):
    members = [row for row in rows if row["kind"] == group]
    mean = {key: sum(row[key] for row in members) / len(members) for key in members[0] if key[:3] in ("run", "ste")}
    print("%-40s %-6s %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f" % (
        "mean of %d" % len(members), group,
        mean["run_chip_enable"], mean["run_write"], mean["run_read"],
        mean["steady_chip_enable"], mean["steady_write"], mean["steady_read"]))

if arguments.csv:
    try:
        with open(arguments.csv, "w", newline="") as output:
            writer = csv.DictWriter(output, fieldnames=list(rows[0]))
            writer.writeheader()
            for row in rows:
                writer.writerow({key: ("%.2f" % value if isinstance(value, float) else value)
                                 for key, value in row.items()})
    except OSError as error:
        fail("cannot write %s (%s)" % (arguments.csv, error))
    print("sram_duty: table in %s" % arguments.csv)
