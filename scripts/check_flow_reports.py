#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

ITEMS = ("unconstrained", "unmatched", "macros", "supply", "unrouted", "drc", "setup", "hold")
LEGAL_ORIENTATIONS = {"N", "S", "FN", "FS"}


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"{path} missing")
    return path.read_text(errors="replace")


def read_messages(path):
    """{kind: [regex]} from lines 'KIND REGEX'."""
    patterns = {}
    for line in read(path).splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            kind, pattern = line.split(None, 1)
            patterns.setdefault(kind, []).append(re.compile(pattern.strip()))
    return patterns


def read_pending(path):
    keys = []
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.append(words[0])
    return keys


def statements(text, section):
    found = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    return [part.strip() for part in found[1].split(";") if part.strip().startswith("-")] if found else []


# CHECKS
# Each returns a list of findings; an empty list passes.

def mode_sections(text):
    """{mode: text} from sections that open with a line 'mode NAME'; a report without them is one
    section under the name ''."""
    parts = re.split(r"^mode\s+(\S+)\s*$", text, flags=re.M)
    if len(parts) == 1:
        return {"": text}
    return dict(zip(parts[1::2], parts[2::2]))


def timing(report_dir, stage, kind, modes):
    text = read(report_dir / f"{stage}.timing.rpt")
    sections = mode_sections(text)
    missing = [mode for mode in modes if mode not in sections]
    if missing:
        raise Missing(f"{stage}.timing.rpt has no section for mode {', '.join(missing)}")
    findings, figures = [], []
    for mode, body in sections.items():
        found = re.search(rf"^worst slack {'max' if kind == 'setup' else 'min'}\s+(\S+)", body, re.M)
        label = f"mode {mode}: " if mode else ""
        try:
            slack = float(found[1]) if found else None
        except ValueError:
            slack = None
        if slack is None:
            raise Missing(f"{stage}.timing.rpt has no worst {kind} slack{' in mode ' + mode if mode else ''}")
        if slack < 0:
            findings.append(f"{label}worst {kind} slack {slack:g} ps")
        figures.append(f"{mode + ' ' if mode else ''}{slack:g} ps")
    return findings, f"worst {kind} slack {', '.join(figures)}"


def unconstrained(report_dir, stage):
    text = read(report_dir / f"{stage}.check_setup.rpt")
    warnings = [line.removeprefix("Warning: ").strip() for line in text.splitlines() if line.startswith("Warning:")]
    names = [line.strip() for line in text.splitlines() if line.startswith(" ") and line.strip()]
    return warnings + names, "check_setup finds nothing" if not warnings else " ".join(warnings)


def unmatched(log_dir, stages, patterns):
    findings = []
    for stage in stages:
        for line in read(log_dir / f"{stage}.log").splitlines():
            if any(pattern.search(line) for pattern in patterns):
                findings.append(f"{stage}: {line.strip()}")
    unique = list(dict.fromkeys(findings))
    return unique, f"{len(unique)} constraint warnings in {len(stages)} stage logs"


def supply(log_dir, stage, connected, opened):
    text = read(log_dir / f"{stage}.log")
    nets = {match[1] for pattern in connected for match in pattern.finditer(text)}
    findings = [f"no grid check of {net} in {stage}.log" for net in ("VDD", "VSS") if net not in nets]
    findings += [line.strip() for line in text.splitlines() if any(pattern.search(line) for pattern in opened)]
    return findings, f"grid checked on {', '.join(sorted(nets)) or 'no net'}"


def read_macro_sizes(paths):
    sizes, grid = {}, None
    for path in paths:
        current = None
        for line in read(Path(path)).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "MACRO":
                current = words[1]
            elif current and words[0] == "SIZE":
                sizes[current] = (float(words[1]), float(words[3]))
            elif current and words[0] == "END" and words[1:] == [current]:
                current = None
    return sizes, grid


def macros(def_text, sizes, grid):
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text)[1])
    die = [float(value) / scale for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text).groups()]
    placed, findings = [], []
    for part in statements(def_text, "COMPONENTS"):
        words = part.split()
        if words[2] not in sizes:
            continue
        where = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", part)
        if not where:
            findings.append(f"{words[1]} is not placed")
            continue
        x, y, orient = int(where[2]), int(where[3]), where[4]
        width, height = sizes[words[2]]
        if orient not in LEGAL_ORIENTATIONS:
            findings.append(f"{words[1]} stands {orient}")
            width, height = height, width
        box = (x / scale, y / scale, x / scale + width, y / scale + height)
        if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            findings.append(f"{words[1]} leaves the die at ({box[0]:.3f}, {box[1]:.3f})")
        step = round(grid * scale) if grid else 1
        if x % step or y % step:
            findings.append(f"{words[1]} is off the manufacturing grid at ({box[0]:.4f}, {box[1]:.4f})")
        placed.append((words[1], box))
    placed.sort(key=lambda entry: entry[1][0])
    for index, (name, box) in enumerate(placed):
        for other, other_box in placed[index + 1:]:
            if other_box[0] >= box[2] - 1e-6:
                break
            if other_box[1] < box[3] - 1e-6 and box[1] < other_box[3] - 1e-6:
                findings.append(f"{name} overlaps {other}")
    if not placed:
        findings.append("no macro found in the DEF")
    return findings, f"{len(placed)} macros placed"


def unrouted(def_text):
    findings, count = [], 0
    for part in statements(def_text, "NETS"):
        head = re.split(r"\s\+\s", part, maxsplit=1)
        if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head[0])) < 2:
            continue
        count += 1
        if len(head) < 2 or not re.search(r"\b(ROUTED|FIXED|COVER)\b", head[1]):
            findings.append(part.split()[1])
    return findings, f"{count} nets with two or more pins, {len(findings)} without wires"


def drc(report_dir, stage):
    text = read(report_dir / f"{stage}.drc.rpt")
    kinds = re.findall(r"^\s*violation type:\s*(.*)$", text, re.M)
    return [f"{kinds.count(kind)} x {kind}" for kind in sorted(set(kinds))], f"{len(kinds)} router violations"


def main():
    parser = argparse.ArgumentParser(description="a level's flow reports against unconstrained ends, unmatched "
                                                 "constraints, macros, supplies, routing and slack")
    parser.add_argument("level", help="match_partition or match_engine")
    parser.add_argument("--stages", nargs="+", required=True, help="the level's layout stages in flow order; the last is judged")
    parser.add_argument("--dir", help="the level's build folder (default build/LEVEL)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and the LEFs of the macros at this level")
    parser.add_argument("--messages", required=True, help="log patterns: lines 'KIND REGEX'")
    parser.add_argument("--modes", nargs="+", default=[], help="modes whose sections the timing report must hold")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    folder = Path(args.dir or f"build/{args.level}")
    report_dir, log_dir, stage = folder / "reports", folder / "logs", args.stages[-1]
    pending = read_pending(Path(args.pending))
    print(f"{args.level}: reports of {stage} in {folder}")

    try:
        patterns = read_messages(Path(args.messages))
        def_text = read(folder / f"{stage}.def")
        sizes, grid = read_macro_sizes(args.lef)
    except Missing as problem:
        print(f"FAIL {problem}")
        return 1

    checks = {
        "unconstrained": lambda: unconstrained(report_dir, stage),
        "unmatched": lambda: unmatched(log_dir, args.stages, patterns.get("unmatched", [])),
        "macros": lambda: macros(def_text, sizes, grid),
        "supply": lambda: supply(log_dir, stage, patterns.get("supply_connected", []), patterns.get("supply_open", [])),
        "unrouted": lambda: unrouted(def_text),
        "drc": lambda: drc(report_dir, stage),
        "setup": lambda: timing(report_dir, stage, "setup", args.modes),
        "hold": lambda: timing(report_dir, stage, "hold", args.modes),
    }
    failed, used = 0, set()
    for item in ITEMS:
        key = f"flow_reports_{args.level}_{item}"
        try:
            findings, summary = checks[item]()
        except Missing as problem:
            findings, summary = [str(problem)], "cannot be checked"
        covering = [row for row in pending if fnmatch.fnmatchcase(key, row)]
        if not findings:
            verdict = "ok  "
        elif covering:
            verdict = "open"
            used.update(covering)
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict} {item:14} {summary}")
        for finding in findings[:8]:
            print(f"       {finding}")
        if len(findings) > 8:
            print(f"       and {len(findings) - 8} more")
    keys = [f"flow_reports_{args.level}_{item}" for item in ITEMS]
    for row in pending:
        if row not in used and any(fnmatch.fnmatchcase(key, row) for key in keys):
            print(f"note the pending row {row} covers nothing that fails here")
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
