#!/usr/bin/env python3
# Timing view comparison

import argparse
import re
import sys


def find_block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def clock_to_output(path, pattern):
    text = open(path).read()
    delays = {}
    for match in re.finditer(r'pin\("(%s)"\)\s*\{' % pattern, text):
        pin = find_block(text, match.start())
        values = []
        for arc in re.finditer(r'timing\(\)\s*\{', pin):
            body = find_block(pin, arc.start())
            if 'related_pin : "clk"' not in body or "rising_edge" not in body:
                continue
            for table in re.finditer(r'cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\("([-0-9.eE+]+)', body):
                values.append(float(table.group(1)))
        if values:
            delays[match.group(1)] = min(values)
    return delays


def minimum_period(path, clock):
    text = open(path).read()
    match = re.search(r'pin\("%s"\)\s*\{' % clock, text)
    if not match:
        return None
    period = re.search(r'minimum_period;.*?values\("([-0-9.eE+]+)', find_block(text, match.start()), re.S)
    return float(period.group(1)) if period else None


parser = argparse.ArgumentParser()
parser.add_argument("--slow", required=True)
parser.add_argument("--fast", required=True)
parser.add_argument("--pins", default=r"result_data\[\d+\]")
parser.add_argument("--clock", default="clk")
args = parser.parse_args()

# Read the clock-to-output delays at the least slew and load
slow = clock_to_output(args.slow, args.pins)
fast = clock_to_output(args.fast, args.pins)
print("compare_views: %d pins in %s, %d in %s" % (len(slow), args.slow, len(fast), args.fast))
if not slow or set(slow) != set(fast):
    print("compare_views: FAIL, the views do not have the same clocked outputs")
    sys.exit(1)

# Check that every pin is slower at the slow corner
faults = [pin for pin in sorted(slow) if slow[pin] <= fast[pin]]
for pin in faults[:5]:
    print("compare_views: FAIL %s clock-to-output %.1f ps slow, %.1f ps fast" % (pin, slow[pin], fast[pin]))
print("compare_views: clock-to-output %.1f to %.1f ps slow, %.1f to %.1f ps fast" %
      (min(slow.values()), max(slow.values()), min(fast.values()), max(fast.values())))

# Check that the clock's minimum period is longer at the slow corner
slow_period = minimum_period(args.slow, args.clock)
fast_period = minimum_period(args.fast, args.clock)
if slow_period is None or fast_period is None:
    print("compare_views: FAIL, %s has no minimum period in both views" % args.clock)
    sys.exit(1)
print("compare_views: %s minimum period %.1f ps slow, %.1f ps fast" % (args.clock, slow_period, fast_period))
if slow_period <= fast_period:
    faults.append(args.clock)
    print("compare_views: FAIL %s minimum period not longer at the slow corner" % args.clock)
if faults:
    print("compare_views: FAIL, %d figures not larger at the slow corner" % len(faults))
    sys.exit(1)
print("compare_views: PASS")
