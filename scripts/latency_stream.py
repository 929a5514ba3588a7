#!/usr/bin/env python3
# ============================================================================
# latency_stream.py : block interval against the cache latency, long streams
# ============================================================================
#
# Reads the logs of tests/stream/latency_stream_tb.sv, one a latency, and
# writes one row a latency: the mean interval between blocks over whole
# periods of the steady state, the rule of the integration notes, section 6
# (the block period and one cycle a block for every 16 cycles beyond the
# largest full-rate latency), the cycles above the rule in each 16 blocks,
# the most intervals with a wait in any 16 consecutive ones, and whether the
# wait falls in one interval after every 16th block.
#
# It then checks the notes' statement, given on the command line: the mean
# equals the rule outside the band, exceeds it by at most the stated cycles
# in each 16 blocks inside it, a wait is split over at most the stated
# intervals, and it falls in one interval from the stated excess on.

import argparse
import glob
import os
import re
import sys
from fractions import Fraction

parser = argparse.ArgumentParser()
parser.add_argument("logs", help="folder of run_N.log files")
parser.add_argument("--lanes", type=int, required=True, choices=(2, 4))
parser.add_argument("--full-rate", type=int, required=True, help="largest full-rate latency, cycles")
parser.add_argument("--first", type=int, required=True, help="least latency the sweep must hold")
parser.add_argument("--last", type=int, required=True, help="largest latency the sweep must hold")
parser.add_argument("--settle", type=int, default=100, help="blocks left out at the start")
parser.add_argument("--band", default="", help="LOW:HIGH latencies whose mean may exceed the rule")
parser.add_argument("--band-excess", type=int, default=0, help="most cycles above the rule in 16 blocks")
parser.add_argument("--split", type=int, required=True, help="most intervals with a wait in 16")
parser.add_argument("--single-from", type=int, required=True,
                    help="excess from which each wait falls in one interval")
parser.add_argument("--table", required=True, help="CSV written")
arguments = parser.parse_args()

PERIOD = 256 // arguments.lanes
GROUP = 16

errors = []


def fail(message):
    print("latency_stream: FAIL %s" % message)
    sys.exit(1)


def read_run(path, latency):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("%s: cannot read (%s)" % (path, error))
    header = None
    patch = None
    blocks = []
    verdict = None
    for line in lines:
        if line.startswith("- ") or line == "":
            continue
        match = re.fullmatch(r"STREAM lanes (\d+) latency (\d+) blocks (\d+)", line)
        if match:
            header = tuple(int(value) for value in match.groups())
            continue
        match = re.fullmatch(r"PATCH latency least (\d+) most (\d+) exact (\d+) of (\d+), "
                             r"outstanding most (\d+), waits (\d+)", line)
        if match:
            patch = tuple(int(value) for value in match.groups())
            continue
        match = re.fullmatch(r"BLOCK (\d+) first_beat (\d+) beat_63 (\d+) first_request (\d+) "
                             r"result_last (\d+)", line)
        if match:
            values = tuple(int(value) for value in match.groups())
            if values[0] != len(blocks):
                fail("%s: block %d out of order" % (path, values[0]))
            blocks.append(values[1:])
            continue
        if line in ("STREAM PASS",) or line.startswith("STREAM FAIL"):
            verdict = line
            continue
        if line.startswith("ERROR") or re.fullmatch(r"EVENT \d+ \w+", line):
            continue
        fail("%s: line not understood: %s" % (path, line))
    if verdict != "STREAM PASS":
        fail("%s: no STREAM PASS (%s)" % (path, verdict))
    if header is None or patch is None:
        fail("%s: no STREAM or PATCH line" % path)
    if header[0] != arguments.lanes or header[1] != latency:
        fail("%s: run of lanes %d latency %d" % (path, header[0], header[1]))
    if len(blocks) != header[2]:
        fail("%s: %d blocks of %d" % (path, len(blocks), header[2]))
    if patch[0] != latency:
        fail("%s: least request-to-last-beat latency %d, not %d" % (path, patch[0], latency))
    if patch[5] != 0:
        fail("%s: patch_tready low in %d cycles" % (path, patch[5]))
    return blocks, patch


def steady_period(intervals):
    """Shortest period of the interval sequence, or None"""
    for period in range(1, len(intervals) // 3):
        if all(intervals[k] == intervals[k + period] for k in range(len(intervals) - period)):
            return period
    return None


def mean_of(edges, period):
    start = arguments.settle
    whole = (len(edges) - 1 - start) // period * period
    return Fraction(edges[start + whole] - edges[start], whole)


rows = []
paths = glob.glob(os.path.join(arguments.logs, "run_*.log"))
latencies = sorted(int(re.search(r"run_(\d+)\.log$", path).group(1)) for path in paths)
wanted = list(range(arguments.first, arguments.last + 1))
missing = sorted(set(wanted) - set(latencies))
if missing:
    fail("no run for %d latencies, first %d" % (len(missing), missing[0]))

band = None
if arguments.band:
    low, high = (int(value) for value in arguments.band.split(":"))
    band = (low, high)

for latency in wanted:
    blocks, patch = read_run(os.path.join(arguments.logs, "run_%d.log" % latency), latency)
    if len(blocks) < arguments.settle + 4 * GROUP:
        fail("run_%d: %d blocks, too few after %d settling" % (latency, len(blocks), arguments.settle))
    first = [block[0] for block in blocks]
    last = [block[3] for block in blocks]
    steady = [first[k + 1] - first[k] for k in range(arguments.settle, len(first) - 1)]
    period = steady_period(steady)
    if period is None:
        fail("run_%d: the block intervals repeat with no period within the run" % latency)
    mean = mean_of(first, period)
    result_mean = mean_of(last, period)
    if result_mean != mean:
        errors.append("latency %d: result interval %s against hint interval %s"
                      % (latency, float(result_mean), float(mean)))
    excess = max(0, latency - arguments.full_rate)
    rule = PERIOD + Fraction(excess, GROUP)
    above = (mean - rule) * GROUP
    waits = [k for k, value in enumerate(steady) if value != PERIOD]
    split = max(sum(1 for value in steady[k:k + GROUP] if value != PERIOD)
                for k in range(len(steady) - GROUP + 1))
    single = (excess > 0 and all(steady[k] == PERIOD + excess for k in waits)
              and all(waits[j + 1] - waits[j] == GROUP for j in range(len(waits) - 1)))
    to_request = sorted(set(block[2] - block[1] for block in blocks[arguments.settle:]))
    rows.append((latency, mean, rule, above, split, single, period, to_request, patch[4]))

    # The notes' statement
    in_band = band is not None and band[0] <= latency <= band[1]
    if in_band:
        if above < 0 or above > arguments.band_excess:
            errors.append("latency %d: %s cycles above the rule in 16 blocks, band allows 0 to %d"
                          % (latency, float(above), arguments.band_excess))
    elif above != 0:
        errors.append("latency %d: mean %s against the rule %s" % (latency, float(mean), float(rule)))
    if excess > 0 and split > arguments.split:
        errors.append("latency %d: a wait over %d intervals in 16, at most %d stated"
                      % (latency, split, arguments.split))
    if excess >= arguments.single_from and not single:
        errors.append("latency %d: the wait is not one interval after every 16th block" % latency)

with open(arguments.table, "w") as table:
    table.write("# latency_stream.py from the long stream runs in %s, lanes %d\n"
                % (arguments.logs, arguments.lanes))
    table.write("latency,mean_interval,rule,cycles_above_rule_in_16,most_waits_in_16,"
                "one_wait_every_16th,period_blocks,beat63_to_first_request,most_outstanding\n")
    for latency, mean, rule, above, split, single, period, to_request, outstanding in rows:
        table.write("%d,%.6f,%.6f,%.4f,%d,%s,%d,%s,%d\n"
                    % (latency, float(mean), float(rule), float(above), split,
                       "yes" if single else "no", period, " ".join(str(v) for v in to_request),
                       outstanding))

above = [row for row in rows if row[3] != 0]
print("latency_stream: lanes %d, %d latencies from %d to %d, table %s"
      % (arguments.lanes, len(rows), arguments.first, arguments.last, arguments.table))
if above:
    print("  mean above the rule at %d latencies, %d to %d, most %s cycles in 16 blocks"
          % (len(above), above[0][0], above[-1][0], float(max(row[3] for row in above))))
else:
    print("  mean equal to the rule at every latency")
split_rows = [row for row in rows if row[0] > arguments.full_rate and not row[5]]
if split_rows:
    print("  wait split or reshaped at %d latencies, %d to %d, up to %d intervals in 16"
          % (len(split_rows), split_rows[0][0], split_rows[-1][0], max(row[4] for row in split_rows)))
print("  most requests outstanding %d; beat 63 to first request: %s edges"
      % (max(row[8] for row in rows), " ".join(sorted({str(v) for row in rows for v in row[7]}, key=int))))
for message in errors[:20]:
    print("latency_stream: FAIL %s" % message)
if errors:
    print("latency_stream: FAIL %d departures from the stated rule" % len(errors))
    sys.exit(1)
print("latency_stream: PASS")
