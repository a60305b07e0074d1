#!/usr/bin/env python3
import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = {"func": "final.sdc", "shift": "final_shift.sdc"}

# the fakeram views are typical only and the SRAMs' power is the specification's per-access
# figure, so every number that passes through them is an estimate
SRAM_TIMING = "estimate: timing through the SRAMs from their typical-only fakeram views, the same at every corner"
SRAM_POWER = "estimate: SRAM power from the specification's per-access figures, on the SRAMs' abstract models"
SRAM_LAYOUT = "SRAMs are empty cells that stand for their LEF abstracts"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# level, view, condition, file, estimate, note
def handoff_files(level, folder):
    rows = [
        (level, "gds", "", folder / "final.gds", False, SRAM_LAYOUT),
        (level, "lef", "", folder / f"{level}.lef", False, ""),
    ]
    for corner in CORNERS:
        rows.append((level, "liberty", corner.upper(), folder / f"{level}_{corner}.lib", True, SRAM_TIMING))
    rows.append((level, "netlist", "", folder / "final.v", False, ""))
    # the kit has one set of extraction rules, so one file serves every corner
    rows.append((level, "spef", "SS TT FF", folder / "final.spef", False, ""))
    for mode, name in MODES.items():
        rows.append((level, "sdc", mode, folder / name, False, ""))
    return rows


def git(*args):
    result = subprocess.run(["git", "--no-optional-locks", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--slice-dir", type=Path, default=Path("build/vpu_slice"))
    parser.add_argument("--top-dir", type=Path, default=Path("build/vpu"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # a failed run leaves no manifest from an earlier one
    args.out.unlink(missing_ok=True)

    rows = handoff_files("vpu_slice", args.slice_dir) + handoff_files("vpu", args.top_dir)
    rows.append(("vpu", "bump_map", "", args.top_dir / "vpu_bump_map.csv", False, ""))
    rows.append(("vpu", "ir_report", "1.25 x peak", args.top_dir / "ir_report.txt", True, SRAM_POWER))

    missing = [str(row[3]) for row in rows if not row[3].is_file() or row[3].stat().st_size == 0]
    if missing:
        print(f"manifest: {len(missing)} of {len(rows)} hand-off files missing or empty:", file=sys.stderr)
        for path in missing:
            print(f"  {path}", file=sys.stderr)
        sys.exit(1)

    # the IR report's verdict goes beside it, since the hand-off goes on from a level that is not signed off
    ir_report = rows[-1][3]
    lines = ir_report.read_text().strip().splitlines()
    verdict = lines[-1].split()[:2] if lines else []
    if verdict not in (["IR", "PASS"], ["IR", "FAIL"]):
        sys.exit(f"manifest: {ir_report} ends with no IR PASS or IR FAIL line")
    rows[-1] = rows[-1][:5] + (f"{' '.join(verdict)}; {rows[-1][5]}",)

    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=normal")
    tree = "clean" if not changes else f"modified ({len(changes.splitlines())} paths)"

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as stream:
        stream.write(f"# run {args.run}\n")
        stream.write(f"# commit {commit}\n")
        stream.write(f"# tree {tree}\n")
        writer = csv.writer(stream)
        writer.writerow(["level", "view", "condition", "path", "bytes", "sha256", "estimate", "note"])
        for level, view, condition, path, estimate, note in rows:
            writer.writerow([level, view, condition, path, path.stat().st_size, sha256(path),
                             "yes" if estimate else "no", note])

    estimates = sum(1 for row in rows if row[4])
    print(f"{args.out}: {len(rows)} files, {estimates} estimates, run {args.run}, commit {commit[:12]}, tree {tree}")


if __name__ == "__main__":
    main()
