#!/usr/bin/env python3
import re
import sys

# a copy of a Liberty view without one timing group of one pin: drop_arc.py VIEW PIN TIMING_TYPE COPY
source, pin, kind, target = sys.argv[1:]
text = open(source).read()
start = re.search(r'\bpin\s*\(\s*"%s"\s*\)\s*\{' % re.escape(pin), text)
if not start:
    sys.exit(f"{source}: no pin {pin}")

# the pin's own timing groups, by brace depth
groups = []
depth = 1
for brace in re.finditer(r"[{}]", text[start.end():]):
    at = start.end() + brace.start()
    if brace.group() == "{":
        if depth == 1 and re.search(r"\btiming\s*\(\s*\)\s*$", text[:at]):
            groups.append([text.rfind("\n", 0, at) + 1, None])
        depth += 1
    else:
        depth -= 1
        if depth == 1 and groups and groups[-1][1] is None:
            groups[-1][1] = text.find("\n", at) + 1
        if depth == 0:
            break

dropped = [(first, last) for first, last in groups if re.search(r"timing_type\s*:\s*%s\s*;" % kind, text[first:last])]
if len(dropped) != 1:
    sys.exit(f"{source}: {len(dropped)} {kind} groups on pin {pin}, expected one")
first, last = dropped[0]
open(target, "w").write(text[:first] + text[last:])
