#!/usr/bin/env python3
# ============================================================================
# turn_around.py : longest refine turn-around in a search trace
# ============================================================================

import argparse
import sys

SIGNALS = ("clk", "reset", "candidates_in", "refine_in")

parser = argparse.ArgumentParser()
parser.add_argument("trace", help="VCD of the workload run")
parser.add_argument("--scope", required=True, help="dotted scope that holds the search signals")
parser.add_argument("--limit", type=int, required=True, help="cycles")
arguments = parser.parse_args()


def fail(message):
    print("turn_around: FAIL %s" % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

try:
    with open(arguments.trace) as trace:
        tokens = trace.read().split()
except (OSError, UnicodeDecodeError) as error:
    fail("cannot read %s (%s)" % (arguments.trace, error))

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
            if ".".join(scopes) == arguments.scope and name in SIGNALS:
                if width != "1":
                    fail("%s is %s bits wide" % (name, width))
                codes[code] = name
            position = end + 1
        else:
            position += 1
except (ValueError, IndexError):
    fail("unreadable header in %s" % arguments.trace)

if position == len(tokens):
    fail("no end of definitions in %s" % arguments.trace)
missing = sorted(set(SIGNALS) - set(codes.values()))
if missing:
    fail("no %s in scope %s" % (", ".join(missing), arguments.scope))

# ----------------------------------------------------------------------------
# Values at each rising clock edge
# ----------------------------------------------------------------------------

# A value that changes in the time step of an edge is the one after that
# edge, so each edge samples the values held before its time step.
values = dict.fromkeys(SIGNALS, "x")
samples = []
times = []
step = {}
time = 0


def close_step():
    if values["clk"] == "0" and step.get("clk") == "1":
        samples.append(dict(values))
        times.append(time)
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
        if word[1:] in codes:
            step[codes[word[1:]]] = word[0].lower()
    elif word[0] in "bBrR":
        if position == len(tokens):
            fail("value %s without its signal" % word)
        if tokens[position] in codes:
            fail("vector value %s on %s" % (word, codes[tokens[position]]))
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
# Turn-around windows
# ----------------------------------------------------------------------------

# A reset inside a window ends the loop, so that window is left out, as the
# RTL's assertion leaves it out.
lengths = []
unanswered = []
unknown = []
reset_windows = 0
start = None

for edge, sample in enumerate(samples):
    if sample["reset"] != "0":
        if start is not None:
            reset_windows += 1
            start = None
        continue
    if not {sample["candidates_in"], sample["refine_in"]} <= {"0", "1"}:
        unknown.append(edge)
        continue
    if sample["refine_in"] == "1" and start is not None:
        lengths.append((edge - start, start))
        start = None
    if sample["candidates_in"] == "1":
        if start is not None:
            unanswered.append(start)
        start = edge

if start is not None:
    unanswered.append(start)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if lengths:
    longest, longest_start = max(lengths, key=lambda window: (window[0], -window[1]))
    histogram = {}
    for length, _ in lengths:
        histogram[length] = histogram.get(length, 0) + 1
    spread = ", ".join("%d x %d" % (count, length) for length, count in sorted(histogram.items()))
    print("turn_around: %d windows over %d edges (%s cycles), %d left out at a reset"
          % (len(lengths), len(samples), spread, reset_windows))

problems = []
if not lengths:
    problems.append("no turn-around window in %s" % arguments.trace)
elif longest > arguments.limit:
    problems.append("longest %d cycles from edge %d (%d ps) over %d searches (limit %d)"
                    % (longest, longest_start, times[longest_start], len(lengths), arguments.limit))
if unanswered:
    problems.append("%d of %d searches with no refine row group, first from edge %d"
                    % (len(unanswered), len(lengths) + len(unanswered), unanswered[0]))
if unknown:
    problems.append("%d edges with unknown candidates_in or refine_in, first %d" % (len(unknown), unknown[0]))

if problems:
    fail("; ".join(problems))
print("turn_around: PASS longest %d cycles over %d searches (limit %d)" % (longest, len(lengths), arguments.limit))
