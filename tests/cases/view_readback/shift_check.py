#!/usr/bin/env python3
import re
import sys

# a copy of a Liberty view with one pin's check of one type moved by a number of ps:
# shift_check.py VIEW PIN TIMING_TYPE SHIFT COPY
source, pin, kind, shift, target = sys.argv[1:]
text = open(source).read()
start = re.search(r'\bpin\s*\(\s*"%s"\s*\)\s*\{' % re.escape(pin), text)
if not start:
    sys.exit(f"{source}: no pin {pin}")
group = re.compile(r"timing\s*\(\s*\)\s*\{[^{}]*?timing_type\s*:\s*%s\s*;(?:[^{}]*\{[^{}]*\})*[^{}]*\}" % kind)
found = group.search(text, start.end())
following = re.search(r'\bpin\s*\(', text[start.end():])
if not found or (following and found.start() > start.end() + following.start()):
    sys.exit(f"{source}: no {kind} group on pin {pin}")


def moved(values):
    rows = re.findall(r'"([^"]*)"', values.group(1))
    shifted = ['"' + ", ".join(f"{float(value) + float(shift):.5f}" for value in row.split(",")) + '"' for row in rows]
    return "values(" + ", ".join(shifted) + ");"


body = re.sub(r"values\((.*?)\);", moved, found.group(0), flags=re.S)
if body == found.group(0):
    sys.exit(f"{source}: the {kind} group of {pin} has no values")
open(target, "w").write(text[:found.start()] + body + text[found.end():])
