#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

# the specification's limit: 3% of 0.7 V per rail, slice and top together, at 1.25 times peak power
SUPPLY_V = 0.7
SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
ITEM = re.compile(r"^([\d.eE+-]+) % \(at most ([\d.eE+-]+)\), ([\d.eE+-]+) mV at (\S+) \(([\d.eE+-]+), ([\d.eE+-]+)\)$")
TOTAL = re.compile(r"^([\d.eE+-]+) mW on the run (.+), mode (\S+), corner (\S+)$")
WINDOW = re.compile(r"^activity is counted from ([\d.eE+-]+) to ([\d.eE+-]+) ns of the run's ([\d.eE+-]+)$")


class Failed(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def results(report_path, report, name):
    check = report.get("checks", {}).get(name)
    if check is None:
        raise Failed(f"{report_path} has no {name} check (not run: {', '.join(report.get('not_run', [])) or 'none listed'})")
    errors = [f"{item['name']}: {item.get('text')}" for item in check.get("items", []) if item["status"] == "error"]
    if errors or not check.get("items"):
        raise Failed(f"{report_path}: the {name} check has no result ({'; '.join(errors) or 'no items'})")
    return check


# the power that a level's drop was computed at, and the workload window it was averaged over
def level_power(report_path, report):
    check = results(report_path, report, "power")
    failed = [f"{item['name']}: {item.get('text')}" for item in check["items"] if item["status"] != "pass"]
    if failed:
        raise Failed(f"{report_path}: the power check did not pass ({'; '.join(failed)})")
    totals = [item for item in check["items"] if item["name"] == "total"]
    match = TOTAL.match(totals[0].get("text", "")) if totals else None
    if not match:
        raise Failed(f"{report_path}: power total unread: {totals[0].get('text') if totals else 'no total item'}")
    windows = [WINDOW.match(note) for note in check.get("notes", []) if note.startswith("activity is counted")]
    if len(windows) != 1 or not windows[0]:
        raise Failed(f"{report_path}: no workload window among the power notes")
    milliwatts, run, mode, corner = match.groups()
    start, end, length = windows[0].groups()
    estimates = [note for note in check.get("notes", []) if "estimate" in note]
    return {"mw": float(milliwatts), "run": run, "mode": mode, "corner": corner,
            "from": float(start), "to": float(end), "length": float(length), "estimates": estimates}


# one level's drops at peak power, as sign-off measured them on the database it names
def level_drops(folder, root):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Failed(f"no sign-off report {report_path}")
    report = json.loads(report_path.read_text())
    if report.get("early"):
        raise Failed(f"{report_path} is an early run, which measures no drop")
    check = results(report_path, report, "ir")

    databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    if not databases:
        raise Failed(f"{report_path} names no database among its inputs")
    for name in databases:
        path = root / name
        if not path.is_file():
            raise Failed(f"{name}, which {report_path} was made from, is missing")
        if sha256(path) != report["inputs"][name]:
            raise Failed(f"{name} has changed since {report_path} was made")

    drops = {}
    for item in check["items"]:
        rail = item["name"].removeprefix("drop/")
        if rail not in RAILS:
            raise Failed(f"{report_path}: unexpected ir item {item['name']}")
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise Failed(f"{report_path}: ir item {item['name']} unread: {item.get('text')}")
        pct, limit, millivolts, instance, x, y = match.groups()
        volts = float(millivolts) / float(pct) / 10
        if abs(volts - SUPPLY_V) > 0.01 * SUPPLY_V:
            raise Failed(f"{report_path}: {item['name']} is a share of {volts:.3f} V, not of {SUPPLY_V} V")
        drops[rail] = {"pct": float(pct), "limit": float(limit), "at": f"{instance} ({x}, {y})", "status": item["status"]}
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Failed(f"{report_path}: no drop for {', '.join(missing)}")
    return drops, level_power(report_path, report)


# the top's worst drop at each slice instance, from its rows in sign-off's voltage file
def instance_drops(folder, rail, names):
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Failed(f"no voltage file {path}")
    found = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            if name in names:
                voltage = float(row["Voltage"])
                drop = SUPPLY_V - voltage if rail == "VDD" else voltage
                pct = 100 * drop / SUPPLY_V
                if name not in found or pct > found[name]["pct"]:
                    found[name] = {"pct": pct, "at": f"({float(row['X location']):g}, {float(row['Y location']):g})"}
    missing = [name for name in names if name not in found]
    if missing:
        raise Failed(f"{path} has no voltage for {', '.join(missing)}")
    return found


def power_line(level, power):
    return (f"{level:<10} {power['mw']:.2f} mW on {power['run']}, mode {power['mode']}, corner {power['corner']}, "
            f"from {power['from']:g} to {power['to']:g} ns of the run's {power['length']:g} ns")


def main():
    parser = argparse.ArgumentParser(description="static IR drop at 1.25 times peak power, from the sign-off runs of both levels")
    parser.add_argument("--slice", default="build/signoff/vpu_slice", type=Path, help="the slice's sign-off folder")
    parser.add_argument("--top", default="build/signoff/vpu", type=Path, help="the top's sign-off folder")
    parser.add_argument("--slice-root", default=".", type=Path, help="the checkout the slice's report was made in")
    parser.add_argument("--top-root", default=".", type=Path, help="the checkout the top's report was made in")
    parser.add_argument("--slices", default="u_slice0 u_slice1 u_slice2 u_slice3", help="the slice instances")
    parser.add_argument("--out", default="build/ir_report.txt", type=Path)
    args = parser.parse_args()
    args.out.parent.mkdir(parents=True, exist_ok=True)

    try:
        slice_drops, slice_power = level_drops(args.slice, args.slice_root)
        top_drops, top_power = level_drops(args.top, args.top_root)
        names = args.slices.split()
        at_slices = {rail: instance_drops(args.top, rail, names) for rail in RAILS}
    except (Failed, OSError, ValueError, KeyError, TypeError, AttributeError, ArithmeticError) as error:
        line = f"IR FAIL {error}"
        args.out.write_text(line + "\n")
        print(line)
        return 1

    # a static drop is linear in the load currents, so every drop at 1.25 times peak is 1.25 times its figure at peak
    lines = [
        f"Static IR drop at {SCALE} times peak power, per rail, as a share of {SUPPLY_V} V, against {LIMIT_PCT}%",
        "",
        "Peak power and workload window of each level's sign-off run",
        power_line("vpu_slice", slice_power),
        power_line("vpu", top_power),
    ]
    lines += [f"note: {note}" for note in dict.fromkeys(slice_power["estimates"] + top_power["estimates"])]
    lines += [
        "",
        f"{'rail':<5} {'level':<10} {'at peak %':>10} {'share %':>8}  worst place",
    ]
    for rail in RAILS:
        for level, drops in (("vpu_slice", slice_drops), ("vpu", top_drops)):
            drop = drops[rail]
            lines.append(f"{rail:<5} {level:<10} {drop['pct']:>10.3f} {drop['limit']:>8.2f}  {drop['at']}, {drop['status']}")
    lines += [
        "",
        "Each slice instance sees the top's worst drop at the instance plus the slice's own worst drop.",
        "",
        f"{'rail':<5} {'instance':<10} {'at peak %':>10} {'x1.25 %':>8} {'limit %':>8}  {'verdict':<7}  worst place",
    ]
    failures = 0
    for rail in RAILS:
        slice_worst = slice_drops[rail]
        rows = [("vpu", top_drops[rail]["pct"], f"{top_drops[rail]['at']} in the top")]
        for name in names:
            at_instance = at_slices[rail][name]
            rows.append((name, at_instance["pct"] + slice_worst["pct"],
                         f"top {at_instance['pct']:.3f}% at {at_instance['at']}, "
                         f"slice {slice_worst['pct']:.3f}% at {slice_worst['at']} in the slice"))
        for name, pct, place in rows:
            verdict = "PASS" if SCALE * pct <= LIMIT_PCT else "FAIL"
            failures += verdict == "FAIL"
            lines.append(f"{rail:<5} {name:<10} {pct:>10.3f} {SCALE * pct:>8.3f} {LIMIT_PCT:>8.2f}  {verdict:<7}  {place}")
    lines.append("")
    lines.append(f"IR {'FAIL' if failures else 'PASS'}")

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
