#!/usr/bin/env python3
# ============================================================================
# port_timing.py : cycle figures at the ports from a port trace
# ============================================================================

import argparse
import collections
import sys

SIGNALS = ("clk", "rst_n", "hint_beat", "hint_user", "hint_last", "request_valid", "request_ready",
           "request_candidate", "patch_beat", "patch_last", "result_beat", "result_last", "search_start")
WIDTHS = {"request_candidate": 3}
BLOCK_BEATS = 64
REQUESTS = 5
PATCH_BEATS = 9

# Blocks whose requests wait at the port leave two idle edges between their
# bursts, so a first request offered within three edges of the previous
# block's last one was queued behind it.
QUEUE_GAP = 3

parser = argparse.ArgumentParser()
parser.add_argument("trace", help="VCD of one testbench run")
parser.add_argument("--scope", default="mcf_tb.dut.u_port_trace", help="dotted scope of the port signals")
parser.add_argument("--lanes", type=int, default=4, choices=(2, 3, 4), help="pixel lanes of the run")
arguments = parser.parse_args()
block_period = 256 // arguments.lanes


def fail(message):
    print("port_timing: FAIL %s: %s" % (arguments.trace, message))
    sys.exit(1)


def histogram(values, limit=12):
    counts = collections.Counter(values)
    shown = ", ".join("%d x %d" % (value, counts[value]) for value in sorted(counts)[:limit])
    if len(counts) > limit:
        shown += ", %d more values" % (len(counts) - limit)
    return shown


def figure(label, low, high, detail):
    print(("  %-40s min %5d  max %5d  %s" % (label, low, high, detail)).rstrip())


def span(values, name):
    if not values:
        fail("no %s in the trace" % name)
    return min(values), max(values)


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

try:
    trace = open(arguments.trace)
except OSError as error:
    fail("cannot read (%s)" % error)


def tokens_of(lines):
    for line in lines:
        yield from line.split()


try:
    tokens = tokens_of(trace)
    scopes = []
    codes = {}
    ended = False
    for word in tokens:
        if word == "$enddefinitions":
            ended = True
            break
        if word == "$scope":
            next(tokens)
            scopes.append(next(tokens))
        elif word == "$upscope":
            scopes.pop()
        elif word == "$var":
            fields = []
            for field in tokens:
                if field == "$end":
                    break
                fields.append(field)
            width, code, name = fields[1:4]
            if ".".join(scopes) == arguments.scope and name in SIGNALS:
                if int(width) != WIDTHS.get(name, 1):
                    fail("%s is %s bits wide" % (name, width))
                codes[code] = name
except (ValueError, IndexError, StopIteration, UnicodeDecodeError):
    fail("unreadable header")

if not ended:
    fail("no end of definitions")
missing = [name for name in SIGNALS if name not in codes.values()]
if missing:
    fail("no %s in scope %s" % (", ".join(missing), arguments.scope))

# ----------------------------------------------------------------------------
# Values at each rising clock edge
# ----------------------------------------------------------------------------

# A value that changes in the time step of an edge is the one after that
# edge, so each edge samples the values held before its time step.


def edges():
    values = dict.fromkeys(SIGNALS, "x")
    step = {}
    time = 0
    for word in tokens:
        if word[0] == "#":
            if values["clk"] == "0" and step.get("clk") == "1":
                yield time, values
            values.update(step)
            step.clear()
            try:
                time = int(word[1:])
            except ValueError:
                fail("unreadable time %s" % word)
        elif word[0] in "01xXzZ":
            if word[1:] in codes:
                step[codes[word[1:]]] = word[0].lower()
        elif word[0] in "bB":
            code = next(tokens, None)
            if code is None:
                fail("value %s without its signal" % word)
            if code in codes:
                step[codes[code]] = word[1:].lower()
        elif word[0] in "rR":
            next(tokens, None)
        elif word == "$comment":
            for field in tokens:
                if field == "$end":
                    break
        elif word[0] != "$":
            fail("unreadable token %s at time %d" % (word, time))
    if values["clk"] == "0" and step.get("clk") == "1":
        yield time, values


# ----------------------------------------------------------------------------
# Transfers, edge by edge
# ----------------------------------------------------------------------------

class Block:
    def __init__(self, last_beat):
        self.last_beat = last_beat
        self.requests = []
        self.ready_gap = False
        self.stall_gap = False
        self.patches_done = None


edge = -1
resets = 0
blocks = 0
requests_total = 0

first_request = []
first_offer = []
unqueued_offer = []
consecutive = 0
stalled_by_ready = 0
gaps_with_ready = []
request_latency = []
block_latency = []
outstanding_peak = (0, 0)
tlast_mismatch = 0
start_intervals = []
start_waits = []
patch_intervals = []
result_packets = 0
result_cut_before = 0
result_cut_at_edge = 0
result_closed_at_reset = 0
result_odd = 0
blocks_lost = 0

in_reset = True

for time, sample in edges():
    edge += 1
    unknown = [name for name in SIGNALS if not set(sample[name]) <= {"0", "1"}]
    if unknown and sample["rst_n"] == "1" and edge > 0:
        fail("unknown %s at edge %d (%d ps)" % (", ".join(unknown), edge, time))
    high = {name: sample[name] == "1" for name in SIGNALS if name != "request_candidate"}

    # A transfer at the first edge of a reset is discarded with the rest
    if not high["rst_n"]:
        if not in_reset:
            resets += 1
            if result_open is not None:
                if high["result_beat"] and high["result_last"] and result_beats == 1:
                    result_packets += 1
                    result_closed_at_reset += 1
                else:
                    result_cut_before += 1
            elif high["result_beat"] and not high["result_last"]:
                result_cut_at_edge += 1
            blocks_lost += len(waiting_search)
        in_reset = True
        continue

    if in_reset:
        in_reset = False
        hint_count = 0
        waiting_requests = collections.deque()
        requesting = None
        offer_edge = None
        ready_idle = 0
        last_request = None
        patches = collections.deque()
        patch_count = 0
        waiting_search = collections.deque()
        last_start = None
        last_first_patch = None
        result_open = None
        result_beats = 0

    # Hint beats, framed by count as the block frames them
    if high["hint_beat"] and not high["hint_user"]:
        hint_count += 1
        if hint_count == BLOCK_BEATS:
            if not high["hint_last"]:
                tlast_mismatch += 1
            block = Block(edge)
            waiting_requests.append(block)
            waiting_search.append(block)
            blocks += 1
            hint_count = 0

    # Requests
    if high["request_valid"] and offer_edge is None:
        offer_edge = edge
    if high["request_valid"] and high["request_ready"]:
        candidate = int(sample["request_candidate"], 2)
        if candidate == 0:
            if requesting is not None:
                fail("request 0 at edge %d before request 4 of the previous block" % edge)
            if not waiting_requests:
                fail("request at edge %d with no block waiting" % edge)
            requesting = waiting_requests.popleft()
            first_request.append(edge - requesting.last_beat)
            first_offer.append(offer_edge - requesting.last_beat)
            if last_request is None or offer_edge > last_request + QUEUE_GAP:
                unqueued_offer.append(offer_edge - requesting.last_beat)
        else:
            if requesting is None or len(requesting.requests) != candidate:
                fail("request %d out of order at edge %d" % (candidate, edge))
            if edge != last_request + 1:
                if ready_idle:
                    requesting.ready_gap = True
                else:
                    requesting.stall_gap = True
        requesting.requests.append(edge)
        patches.append((edge, requesting, candidate))
        requests_total += 1
        if candidate == REQUESTS - 1:
            if requesting.ready_gap:
                gaps_with_ready.append(requesting.requests[0])
            elif requesting.stall_gap:
                stalled_by_ready += 1
            else:
                consecutive += 1
            requesting = None
        last_request = edge
        offer_edge = None
        ready_idle = 0
    elif high["request_ready"] and last_request is not None:
        ready_idle += 1

    # Patches, each complete with its ninth beat
    if high["patch_beat"]:
        if not patches:
            fail("patch beat at edge %d with no request outstanding" % edge)
        request_edge, block, candidate = patches[0]
        patch_count += 1
        if patch_count == 1 and candidate == 0:
            if last_first_patch is not None:
                patch_intervals.append(edge - last_first_patch)
            last_first_patch = edge
        if patch_count == PATCH_BEATS:
            if not high["patch_last"]:
                tlast_mismatch += 1
            request_latency.append(edge - request_edge)
            if candidate == REQUESTS - 1:
                block.patches_done = edge
                block_latency.append(edge - block.requests[-1])
            patches.popleft()
            patch_count = 0
    if len(patches) > outstanding_peak[0]:
        outstanding_peak = (len(patches), edge)

    # Search starts, in block order
    if high["search_start"]:
        if not waiting_search:
            fail("search start at edge %d with no block" % edge)
        block = waiting_search.popleft()
        if block.patches_done is None:
            fail("search start at edge %d before the last patch beat of its block" % edge)
        start_waits.append(edge - block.patches_done)
        if last_start is not None:
            start_intervals.append((edge - last_start, edge - block.patches_done, edge))
        last_start = edge

    # Result packets
    if high["result_beat"]:
        if result_open is None:
            result_open = edge
            result_beats = 1
        else:
            result_beats += 1
        if high["result_last"]:
            if result_beats == 2:
                result_packets += 1
            else:
                result_odd += 1
            result_open = None
            result_beats = 0

trace.close()

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

if edge < 0:
    fail("no rising edge of clk")
if blocks == 0:
    fail("no pixel block with its 64th hint beat")
if requests_total == 0:
    fail("no patch request")
if result_packets + result_odd + result_cut_before + result_cut_at_edge == 0:
    fail("no result beat")
if not start_intervals:
    fail("fewer than two search starts between resets")
if not patch_intervals:
    fail("fewer than two blocks with patches between resets")

first_low, first_high = span(first_request, "block with a first request")
offer_low, offer_high = span(first_offer, "block with a first request")
unqueued_low, unqueued_high = span(unqueued_offer, "block whose first request was not queued")
latency_low, latency_high = span(request_latency, "complete patch")
block_low, block_high = span(block_latency, "block with all 45 patch beats")
interval_low, interval_high = span([interval for interval, _, _ in start_intervals], "start interval")
wait_low, _ = span(start_waits, "search start")
patch_low, patch_high = span(patch_intervals, "first patch interval")

print("port_timing: %s" % arguments.trace)
print("  %d edges, %d resets, %d blocks, %d requests, %d pixel lanes (block period %d)"
      % (edge + 1, resets, blocks, requests_total, arguments.lanes, block_period))

print("a) request timing")
figure("first request after hint beat 63", first_low, first_high, "(%s)" % histogram(first_request))
figure("first request offered after beat 63", offer_low, offer_high, "(%s)" % histogram(first_offer))
figure("offered, not queued behind a request", unqueued_low, unqueued_high,
       "over %d blocks (%s)" % (len(unqueued_offer), histogram(unqueued_offer)))
print("  requests 1 to 4 on the next four edges: %d blocks, later only where preq_ready was low: %d, "
      "later with preq_ready high: %d" % (consecutive, stalled_by_ready, len(gaps_with_ready)))
if gaps_with_ready:
    print("    blocks with a gap while preq_ready was high, first requests at edges %s"
          % ", ".join(str(value) for value in gaps_with_ready[:8]))

print("b) cache latency")
figure("request to its patch's last beat", latency_low, latency_high, "(%s)" % histogram(request_latency))
figure("last request to the block's last beat", block_low, block_high, "(%s)" % histogram(block_latency))

print("c) search starts")
small = [interval for interval, _, _ in start_intervals if interval < block_period]
figure("interval between starts", interval_low, interval_high, "over %d intervals" % len(start_intervals))
print("  below %d: %d (%s), at %d: %d, above: %d"
      % (block_period, len(small), histogram(small) if small else "none", block_period,
         sum(1 for interval, _, _ in start_intervals if interval == block_period),
         sum(1 for interval, _, _ in start_intervals if interval > block_period)))

# A job that starts later after its last patch beat than the shortest such
# delay of the run waited for the search or for result space.
queued = [interval for interval, wait, _ in start_intervals if wait > wait_low]
figure("last patch beat to search start", wait_low, max(start_waits), "")
if queued:
    figure("interval where the job waited", min(queued), max(queued),
           "over %d intervals (%s)" % (len(queued), histogram(queued)))
    where = [edge_at for interval, wait, edge_at in start_intervals if wait > wait_low and interval == min(queued)]
    print("    shortest at edges %s" % ", ".join(str(value) for value in where[:8]))
else:
    print("  %-40s none, every job started %d edges after its last patch beat"
          % ("interval where the job waited", wait_low))
figure("interval between first patch beats", patch_low, patch_high, "(%s)" % histogram(patch_intervals))

print("d) outstanding requests")
print("  most requests without a complete patch: %d (%.1f blocks) at edge %d"
      % (outstanding_peak[0], outstanding_peak[0] / REQUESTS, outstanding_peak[1]))

print("e) result packets")
print("  packets of two beats: %d (%d of them ending at the first edge of a reset)"
      % (result_packets, result_closed_at_reset))
print("  first beat followed by a reset before tlast: %d (first beat before the reset: %d, "
      "at its first edge: %d)" % (result_cut_before + result_cut_at_edge, result_cut_before, result_cut_at_edge))
print("  packets of another length: %d" % result_odd)
if tlast_mismatch:
    print("  note: %d hint or patch frames whose tlast disagrees with the count" % tlast_mismatch)
if blocks_lost:
    print("  note: %d blocks cut by a reset before their requests or search" % blocks_lost)
