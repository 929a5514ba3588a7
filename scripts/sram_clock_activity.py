#!/usr/bin/env python3
# ============================================================================
# sram_clock_activity.py : SRAM clock pulses against their enables
# ============================================================================

import argparse
import re
import sys

# Clock pin and the enable pin that its gate follows, by macro kind
PAIRS = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"sram_clock_activity: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--macros", type=int, default=18)
    parser.add_argument("--tolerance", type=float, default=0.005)
    args = parser.parse_args()

    # Toggle rate and high share of every pin. The table ends where the code
    # that applies it begins, so a file without that code was cut short.
    pins = {}
    complete = False
    try:
        with open(args.activity) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if not line:
                    continue
                if line.startswith("foreach "):
                    complete = True
                    break
                match = LINE.match(line)
                if not match:
                    fail(f"{args.activity}:{number}: unreadable line")
                try:
                    pins[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{args.activity}:{number}: not a number")
    except OSError as error:
        fail(f"missing activity ({error.strerror})")

    if not complete:
        fail(f"truncated activity {args.activity}")
    if args.clock not in pins or pins[args.clock][0] <= 0:
        fail(f"no activity on the clock port {args.clock}")
    clock_rate = pins[args.clock][0]

    # A gated clock pin pulses in the cycles that its enable is high, so its
    # share of the clock's edges equals the enable's high share.
    rows = []
    faults = []
    for name in sorted(pins):
        macro, _, pin = name.rpartition(".")
        if not macro.endswith("u_ram") or pin not in PAIRS:
            continue
        enable = f"{macro}.{PAIRS[pin]}"
        if enable not in pins:
            faults.append(f"{name} without {PAIRS[pin]}")
            continue
        pulses = pins[name][0] / clock_rate
        enabled = pins[enable][1]
        rows.append((name, pulses, enabled))
        if abs(pulses - enabled) > args.tolerance:
            faults.append(f"{name} pulses in {100 * pulses:.1f}% of cycles, enabled in {100 * enabled:.1f}%")

    macros = {row[0].rpartition(".")[0] for row in rows}
    if len(macros) != args.macros:
        faults.append(f"{len(macros)} macros found, {args.macros} expected")

    print(f"{'pin':<56} {'pulses %':>9} {'enabled %':>10}")
    for name, pulses, enabled in rows:
        print(f"{name:<56} {100 * pulses:9.2f} {100 * enabled:10.2f}")
    if faults:
        fail(f"{len(faults)} ({'; '.join(faults[:3])})")
    print(f"sram_clock_activity: PASS {len(rows)} clock pins of {len(macros)} macros pulse only in their enabled cycles")


if __name__ == "__main__":
    main()
