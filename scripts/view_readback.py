#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "view_readback.tcl"
WRAPPER_MODULE = "view_readback"
KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay", "set_false_path",
        "set_case_analysis", "set_timing_derate", "set_load", "set_driving_cell", "set_max_transition",
        "set_max_capacitance", "set_max_fanout", "set_input_transition", "set_input_delay", "set_output_delay"}
INTERNAL = re.compile(r"\[(get_pins|get_cells|get_nets|get_lib_cells|all_registers)\b")
REFERENCED = re.compile(
    r"^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{([^}]+)\}\] -(min|max) -add_delay "
    r"-reference_pin \[get_pins \{([^}]+)\}\] (\[get_ports \{[^}]+\}\])$")
TABLE_ROW = {
    "die": re.compile(r"^die ([\d.]+) ([\d.]+)$"),
    "outline": re.compile(r"^outline ([\d.]+) ([\d.]+)$"),
    "terminals": re.compile(r"^terminals (\d+)$"),
    "reference": re.compile(r"^reference (\S+) ([-\d.]+) ([-\d.]+)$"),
    "port": re.compile(r"^port (\S+) (input|output|inout|power|ground) (untimed|[-\d.]+) (untimed|[-\d.]+)$"),
    "end": re.compile(r"^end$"),
}


class Failed(Exception):
    pass


def sdc_commands(path):
    commands = []
    current = ""
    for line in Path(path).read_text().splitlines():
        if not current and (not line.strip() or line.lstrip().startswith("#")):
            continue
        current += line.rstrip().rstrip("\\").strip() + " "
        if not line.rstrip().endswith("\\"):
            commands.append(current.strip())
            current = ""
    if current:
        raise Failed(f"{path}: the last command is not complete")
    return commands


def references(commands):
    pins = set()
    for command in commands:
        if command.split()[0] not in KEPT | {"current_design"}:
            raise Failed(f"unread constraint: {command[:120]}")
        match = REFERENCED.match(command)
        if match:
            pins.add(match.group(5))
        elif "-reference_pin" in command:
            raise Failed(f"unread port delay: {command}")
    return sorted(pins)


# port delays against the clock port: an input's arrival and an output's required time move by the
# reference register's clock arrival, late on the setup side and early on the hold side, as OpenSTA
# takes a reference pin's arrival in the path's own sense and gives it no reconvergence credit
def boundary_sdc(commands, arrivals):
    kept = []
    left_out = {}
    for command in commands:
        name = command.split()[0]
        if name == "current_design":
            kept.append(f"current_design {WRAPPER_MODULE}")
            continue
        match = REFERENCED.match(command)
        if match:
            kind, delay, clock, side, pin, ports = match.groups()
            if pin not in arrivals:
                raise Failed(f"no clock arrival for reference pin {pin}")
            early, late = arrivals[pin]
            arrival = late if side == "max" else early
            delay = float(delay) + arrival if kind == "input" else float(delay) - arrival
            kept.append(f"set_{kind}_delay {delay:.4f} -clock [get_clocks {{{clock}}}] -{side} -add_delay {ports}")
            continue
        if INTERNAL.search(command):
            left_out[name] = left_out.get(name, 0) + 1
            continue
        kept.append(command)
    if not any(command.startswith("create_clock") for command in kept):
        raise Failed("no clock left in the boundary constraints")
    return "\n".join(kept) + "\n", left_out


def liberty_ports(path, cell):
    text = Path(path).read_text()
    if not re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text):
        raise Failed(f"{path}: no cell {cell}")
    ports = re.findall(r'\bpin\s*\(\s*"([^"]+)"\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text)
    if not ports:
        raise Failed(f"{path}: no pins")
    return dict(ports)


def lef_pins(path, macro):
    text = Path(path).read_text()
    body = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not body:
        raise Failed(f"{path}: no macro {macro}")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        use = re.search(r"\bUSE (\w+)", pin_body)
        pins[name] = use.group(1) if use else "SIGNAL"
    return pins


def wrapper(cell, ports):
    buses = {}
    for name, direction in ports.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "indices": []})
        if entry["direction"] != direction:
            raise Failed(f"bus {base} mixes directions")
        if index is not None:
            entry["indices"].append(index)
    declarations = []
    for base, entry in sorted(buses.items()):
        indices = entry["indices"]
        if indices and sorted(indices) != list(range(min(indices), max(indices) + 1)):
            raise Failed(f"bus {base} has gaps")
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        declarations.append(f"  {entry['direction']} {width}{base}")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    return (f"module {WRAPPER_MODULE} (\n" + ",\n".join(declarations) + "\n);\n"
            f"  {cell} u_{cell} (\n{connections}\n  );\nendmodule\n")


# a warning while a view is read means a view that the tools take only in part
def run_tool(command, environment, log, timeout, warnings_fail=False):
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failed(f"{command[0]} stopped after {timeout} s, see {log}")
    text = Path(log).read_text()
    pattern = r"^\s*(\[ERROR|Error|\[WARNING|Warning)" if warnings_fail else r"^\s*(\[ERROR|Error)"
    errors = [line for line in text.splitlines() if re.match(pattern, line)]
    if status != 0 or errors:
        detail = errors[0] if errors else text.strip().splitlines()[-1] if text.strip() else "no output"
        raise Failed(f"{command[0]} exited with {status}, see {log}: {detail}")


def read_table(path, required):
    if not Path(path).is_file():
        raise Failed(f"{path} was not written")
    table = {"ports": {}, "references": {}}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failed(f"{path} does not end")
    for line in lines[:-1]:
        kind = line.split(" ", 1)[0]
        match = TABLE_ROW.get(kind, re.compile("$^")).match(line)
        if not match:
            raise Failed(f"{path}: unread line: {line}")
        values = match.groups()
        if kind == "port":
            name, direction, setup, hold = values
            table["ports"][name] = (direction, None if setup == "untimed" else float(setup),
                                    None if hold == "untimed" else float(hold))
        elif kind == "reference":
            table["references"][values[0]] = (float(values[1]), float(values[2]))
        elif kind in ("die", "outline"):
            table[kind] = (float(values[0]), float(values[1]))
        else:
            table[kind] = int(values[0])
    missing = [kind for kind in required if kind not in table]
    if missing or not table["ports"]:
        raise Failed(f"{path} has no {', '.join(missing) or 'ports'}")
    return table


def check_corner(args, corner, report):
    lower = corner.lower()
    top = Path(args.level_dir)
    out = Path(args.out) / lower
    out.mkdir(parents=True, exist_ok=True)
    view_lib = Path(args.view_lib.get(corner, top / f"{args.cell}_{lower}.lib"))
    view_lef = Path(args.view_lef or top / f"{args.cell}.lef")
    needed = [top / "final.odb", top / "final.spef", top / "final.sdc", view_lib, view_lef]
    if args.slice_dir:
        needed.append(Path(args.slice_dir) / f"vpu_slice_{lower}.lib")
    for path in needed:
        if not path.is_file():
            raise Failed(f"{path} is missing")
    threads = {"NUM_THREADS": str(args.threads)}

    commands = sdc_commands(top / "final.sdc")
    pins = references(commands)
    (out / "references.txt").write_text("\n".join(pins) + "\n")
    netlist_table = out / "netlist.txt"
    run_tool([args.openroad, "-exit", "-no_init", str(SCRIPT)],
             {**threads, "ROLE": "netlist", "CORNER": corner, "TABLE": str(netlist_table),
              "DB": str(top / "final.odb"), "SPEF": str(top / "final.spef"), "SDC": str(top / "final.sdc"),
              "SLICE_DIR": args.slice_dir or "", "REFERENCES": str(out / "references.txt")},
             out / "netlist.log", args.timeout)
    netlist = read_table(netlist_table, ("die", "terminals"))
    missing = [pin for pin in pins if pin not in netlist["references"]]
    if missing:
        raise Failed(f"no clock arrival for {missing[0]}")

    sdc, left_out = boundary_sdc(commands, netlist["references"])
    (out / "boundary.sdc").write_text(sdc)
    ports = liberty_ports(view_lib, args.cell)
    (out / "wrapper.v").write_text(wrapper(args.cell, ports))
    lef = lef_pins(view_lef, args.cell)

    view_environment = {**threads, "ROLE": "view", "CORNER": corner, "VIEW_LIB": str(view_lib),
                        "VIEW_LEF": str(view_lef), "WRAPPER": str(out / "wrapper.v"),
                        "WRAPPER_MODULE": WRAPPER_MODULE, "BLOCK": args.cell,
                        "BOUNDARY_SDC": str(out / "boundary.sdc")}
    run_tool([args.sta, "-no_init", "-exit", str(SCRIPT)], {**view_environment, "TABLE": str(out / "sta.txt")},
             out / "sta.log", args.timeout, warnings_fail=True)
    run_tool([args.openroad, "-exit", "-no_init", str(SCRIPT)],
             {**view_environment, "TABLE": str(out / "openroad.txt")}, out / "openroad.log", args.timeout,
             warnings_fail=True)
    views = {"sta": read_table(out / "sta.txt", ()), "openroad": read_table(out / "openroad.txt", ("outline", "terminals"))}

    failures = []
    say = report.append
    say(f"corner {corner}")
    say(f"  view {view_lib}")
    for pin in pins:
        early, late = netlist["references"][pin]
        say(f"  reference {pin}: clock arrival {early:.1f} ps early, {late:.1f} ps late")
    say("  boundary constraints: " + ", ".join(f"{count} {name}" for name, count in sorted(left_out.items()))
        + " left out, as they name the block's own pins or cells")

    # outline and pins of the LEF against the database
    layout = views["openroad"]
    die = netlist["die"]
    say(f"  outline: LEF {layout['outline'][0]:.3f} x {layout['outline'][1]:.3f} um, "
        f"database {die[0]:.3f} x {die[1]:.3f} um")
    if any(abs(a - b) > 0.001 for a, b in zip(layout["outline"], die)):
        failures.append("the LEF outline differs from the die")
    say(f"  pins: LEF {layout['terminals']}, database {netlist['terminals']}, Liberty {len(ports)}")
    if not layout["terminals"] == netlist["terminals"] == len(ports) == len(lef):
        failures.append("pin counts differ")
    if set(lef) != set(ports) or set(ports) != set(netlist["ports"]):
        names = sorted(set(lef) ^ set(ports) | set(ports) ^ set(netlist["ports"]))
        failures.append(f"pin names differ between LEF, Liberty and database: {names[:5]}")

    # clock sources and ports held by case analysis have no port paths of their own, and supplies none at all
    skipped = {name for name, use in lef.items() if use in ("POWER", "GROUND")}
    for command in commands:
        if command.startswith(("create_clock", "set_case_analysis")):
            skipped.update(re.findall(r"\[get_ports \{([^}]+)\}\]", command))
    say(f"  not compared: {', '.join(sorted(skipped))} (clock sources, constants and supplies)")

    slack_failures = []
    rows = ["tool port direction side netlist_ps view_ps difference_ps status"]
    classes = {}
    for tool, view in views.items():
        worst = {(side, sign): (0.0, "none") for side in ("setup", "hold") for sign in (1, -1)}
        timed = 0
        counts = {"optimistic": 0, "pessimistic": 0, "one side": 0}
        for name in sorted(netlist["ports"]):
            if name in skipped:
                continue
            direction, *full = netlist["ports"][name]
            if name not in view["ports"]:
                failures.append(f"{tool}: port {name} is missing from the wrapper")
                continue
            _, *readback = view["ports"][name]
            port_timed = False
            for side, netlist_slack, view_slack in zip(("setup", "hold"), full, readback):
                if netlist_slack is None or view_slack is None:
                    where = "the netlist" if view_slack is None else "the view"
                    if netlist_slack is not None or view_slack is not None:
                        failures.append(f"{tool}: {name} {side} is timed in {where} only")
                        counts["one side"] += 1
                    else:
                        failures.append(f"{tool}: {name} {side} is timed in neither")
                    shown = ["untimed" if slack is None else f"{slack:.1f}" for slack in (netlist_slack, view_slack)]
                    rows.append(f"{tool} {name} {direction} {side} {shown[0]} {shown[1]} - FAIL")
                    continue
                port_timed = True
                difference = view_slack - netlist_slack
                status = "pass"
                if difference > args.tolerance:
                    status = "optimistic"
                elif difference < -args.tolerance:
                    status = "pessimistic"
                if tool == "sta":
                    extremes = classes.setdefault((re.sub(r"\[\d+\]$", "", name), direction, side), {})
                    for sign, pick in ((1, max), (-1, min)):
                        if sign * difference > 0 and (sign not in extremes or pick(difference, extremes[sign][0]) == difference):
                            extremes[sign] = (difference, name)
                if status != "pass":
                    counts[status] += 1
                    slack_failures.append(f"{tool}: {name} {side} slack {view_slack:.1f} ps from the view, "
                                          f"{netlist_slack:.1f} ps from the netlist ({status})")
                rows.append(f"{tool} {name} {direction} {side} {netlist_slack:.1f} {view_slack:.1f} "
                            f"{difference:+.1f} {status}")
                sign = 1 if difference >= 0 else -1
                if abs(difference) > abs(worst[side, sign][0]):
                    worst[side, sign] = (difference, name)
            timed += port_timed
        say(f"  {tool}: {timed} ports timed of {len(set(netlist['ports']) - skipped)}; "
            + "; ".join(f"{side} differences {worst[side, 1][0]:+.1f} ps ({worst[side, 1][1]}) and "
                        f"{worst[side, -1][0]:+.1f} ps ({worst[side, -1][1]})" for side in ("setup", "hold"))
            + "; over the bound: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    (out / "ports.txt").write_text("\n".join(rows) + "\n")

    # the worst of each port class, a bus or a single port, for the record
    for (base, direction, side), extremes in sorted(classes.items()):
        shown = [f"{extremes[sign][0]:+.1f} ps ({extremes[sign][1]})" if sign in extremes else "none"
                 for sign in (-1, 1)]
        say(f"  class {base} {direction} {side}: most pessimistic {shown[0]}, most optimistic {shown[1]}")

    # the two readers see the same view, so they must agree
    for name, (_, *sta_slacks) in views["sta"]["ports"].items():
        _, *openroad_slacks = views["openroad"]["ports"].get(name, (None, None, None))
        if name not in skipped and sta_slacks != openroad_slacks:
            failures.append(f"{name}: sta {sta_slacks}, openroad {openroad_slacks}")
    failures += slack_failures
    for failure in failures[:args.listed]:
        say(f"  FAIL {failure}")
    if len(failures) > args.listed:
        say(f"  ... {len(failures) - args.listed} more in {out / 'ports.txt'}")
    say(f"VIEW_READBACK {'FAIL' if failures else 'PASS'} {corner}: {len(failures)} failures; a port's slack "
        f"from the view may differ from the netlist's by {args.tolerance:g} ps either way")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level-dir", required=True, help="the level's build folder, with its final database and views")
    parser.add_argument("--slice-dir", help="the hardened blocks' views, for a level that holds them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="vpu")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--view-lib", action="append", default=[], metavar="CORNER=FILE",
                        help="a view to read in place of the level's own at that corner")
    parser.add_argument("--view-lef")
    parser.add_argument("--tolerance", type=float, default=10.0)
    parser.add_argument("--listed", type=int, default=20)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    views = {}
    for item in args.view_lib:
        corner, _, path = item.partition("=")
        if not path:
            print("VIEW_READBACK FAIL: --view-lib takes CORNER=FILE")
            return 1
        views[corner.upper()] = path
    args.view_lib = views
    Path(args.out).mkdir(parents=True, exist_ok=True)
    report = []
    passed = True
    for corner in args.corners:
        corner = corner.upper()
        first = len(report)
        try:
            passed &= check_corner(args, corner, report)
        except (Failed, OSError, KeyError, ValueError) as error:
            report.append(f"VIEW_READBACK FAIL {corner}: {error}")
            passed = False
        print("\n".join(report[first:]), flush=True)
    (Path(args.out) / "report.txt").write_text("\n".join(report) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
