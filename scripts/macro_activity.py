#!/usr/bin/env python3
"""Share of cycles in which each kind of memory is clocked, and its enables are high, from a power run's activity file."""
import argparse
import collections
import re
import sys

ENTRY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
PIN = re.compile(r'\.u_macro\.(rclk|wclk|clk|ren_in|wen_in|ce_in)$')


def kind(name):
    if "u_list." in name:
        return "list"
    if "u_slice" in name:
        return "register file"
    if "u_buffer." in name:
        return "instruction buffer"
    if "u_table." in name:
        return "warp table"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="activity/activity.tcl of a power run")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    rates = collections.defaultdict(list)
    clock_rate = None
    with open(args.activity) as handle:
        for line in handle:
            match = ENTRY.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name == args.clock:
                clock_rate = float(match.group(2))
            pin = PIN.search(name)
            if pin:
                rates[(kind(name), pin.group(1))].append((float(match.group(2)), float(match.group(3))))
    if not clock_rate:
        sys.exit(f"macro_activity: no activity for the clock {args.clock} in {args.activity}")
    if not rates:
        sys.exit(f"macro_activity: no memory pins in {args.activity}")

    # A clock pin has two edges in each cycle in which it is clocked. An enable counts by its time high.
    print(f"{'memory':20} {'pin':7} {'count':>5} {'cycles':>8}")
    for (memory, pin), values in sorted(rates.items()):
        if pin.endswith("clk"):
            share = sum(rate for rate, _ in values) / len(values) / clock_rate
        else:
            share = sum(high for _, high in values) / len(values)
        print(f"{memory:20} {pin:7} {len(values):5d} {100 * share:7.1f}%")


if __name__ == "__main__":
    main()
