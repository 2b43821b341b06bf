#!/usr/bin/env python3
# Slack and clock figures of both levels by mode and corner, from the sign-off runs and our own sessions

import hashlib
import json
import sys
from pathlib import Path

summary_file, signoff_folder, figures_folder = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
levels, modes, corners = sys.argv[4].split(), sys.argv[5].split(), sys.argv[6].split()
problems = []


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# sign-off runs
runs = {}
for level in levels:
    report = signoff_folder / level / "report.json"
    if not report.is_file():
        problems.append(f"{level}: no sign-off run in {report.parent}")
        continue
    run = json.loads(report.read_text())
    runs[level] = run
    left_out = sorted({"slack", "clocks"} & set(run.get("not_run", [])))
    if left_out or not {"slack", "clocks"} <= set(run.get("checks", {})):
        problems.append(f"{level}: the sign-off run in {report.parent} has no {' or '.join(left_out or ['slack', 'clocks'])} check")
    for name, digest in run.get("inputs", {}).items():
        path = Path(name)
        if not path.is_file():
            problems.append(f"{level}: {name}, an input of the sign-off run, is missing")
        elif sha256(path) != digest:
            problems.append(f"{level}: {name} has changed since the sign-off run")

# our sessions, one file a level, mode and corner
slack = {}
clocks = {}
for level in levels:
    for mode in modes:
        for corner in corners:
            key = (level, mode, corner)
            table = figures_folder / level / f"{mode}_{corner}.tsv"
            if not table.is_file():
                problems.append(f"{level} {mode} {corner}: no timing report ({table})")
                continue
            for line in table.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] == "slack" and len(fields) == 10 and tuple(fields[1:4]) == key:
                    slack[key] = fields[4:]
                elif fields[0] == "clock" and len(fields) == 14 and tuple(fields[1:4]) == key:
                    clocks.setdefault(key, []).append(fields[4:])
                else:
                    problems.append(f"{table}: unread line '{line}'")
            if key not in slack:
                problems.append(f"{level} {mode} {corner}: no slack line in {table}")
            if key not in clocks:
                problems.append(f"{level} {mode} {corner}: no clock line in {table}")


def signoff_ps(level, name):
    figures = runs.get(level, {}).get("figures", {})
    if name not in figures:
        problems.append(f"{level}: no figure {name} in the sign-off run")
        return None
    return 1000.0 * figures[name]


def shown(value):
    return "-" if value is None else f"{value:.1f}"


lines = ["Timing of both levels by mode and corner, in ps", ""]
lines.append("Worst slack, total negative slack and violating endpoints. The sign-off")
lines.append("columns are the sign-off run's own worst slack.")
lines.append("")
header = f"{'level':<11}{'mode':<9}{'corner':<7}{'setup':>9}{'sign-off':>10}{'tns':>9}{'viol':>6}" \
         f"{'hold':>9}{'sign-off':>10}{'tns':>9}{'viol':>6}"
lines += [header, "-" * len(header)]
differ = []
for level in levels:
    for mode in modes:
        for corner in corners:
            key = (level, mode, corner)
            setup_signoff = signoff_ps(level, f"setup_slack_{mode}_{corner}_ns")
            hold_signoff = signoff_ps(level, f"hold_slack_{mode}_{corner}_ns")
            if key not in slack:
                continue
            setup, setup_tns, setup_violating, hold, hold_tns, hold_violating = slack[key]
            lines.append(f"{level:<11}{mode:<9}{corner:<7}{setup:>9}{shown(setup_signoff):>10}{setup_tns:>9}"
                         f"{setup_violating:>6}{hold:>9}{shown(hold_signoff):>10}{hold_tns:>9}{hold_violating:>6}")
            for side, ours, theirs in (("setup", setup, setup_signoff), ("hold", hold, hold_signoff)):
                if theirs is not None and abs(float(ours) - theirs) > 0.5:
                    differ.append(f"{level} {mode} {corner} {side}: {ours} ps here, {theirs:.1f} ps in sign-off")

lines += ["", "Clocks at the register clock pins, macros left out. Insertion delay after the"]
lines.append("clock's rising edge, early, mean and late, the spread from early to late,")
lines.append("OpenSTA's setup and hold skew, and the worst slew. Untimed counts the pins")
lines.append("that the clock reaches with no arrival, and the last column is the sign-off")
lines.append("run's mean arrival.")
lines.append("")
header = f"{'level':<11}{'mode':<9}{'corner':<7}{'clock':<13}{'pins':>6}{'untimed':>8}{'early':>8}{'mean':>8}{'late':>8}" \
         f"{'spread':>8}{'setup':>8}{'hold':>8}{'slew':>7}{'sign-off':>10}"
lines += [header, "-" * len(header)]
for level in levels:
    for mode in modes:
        for corner in corners:
            for name, pins, untimed, early, mean, late, spread, setup_skew, hold_skew, slew in clocks.get((level, mode, corner), []):
                arrival = runs.get(level, {}).get("figures", {}).get(f"clock_arrival_{name}_{mode}_{corner}_ns")
                arrival = "-" if arrival is None else f"{1000.0 * arrival:.1f}"
                lines.append(f"{level:<11}{mode:<9}{corner:<7}{name:<13}{pins:>6}{untimed:>8}{early:>8}{mean:>8}{late:>8}"
                             f"{spread:>8}{setup_skew:>8}{hold_skew:>8}{slew:>7}{arrival:>10}")

lines += ["", "Clock figures of the sign-off runs", ""]
for level, run in runs.items():
    figures = run.get("figures", {})
    summary = ", ".join(f"{name} {figures[name]:.4g}" for name in
                        ("clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps") if name in figures)
    lines.append(f"{level}: {summary}")
    for item in run.get("checks", {}).get("clocks", {}).get("items", []):
        if item["name"].startswith(("port_skew/", "slew/")):
            lines.append(f"  {item['name']}: {item['text']}")
    lines.append("")

if differ:
    lines += ["Slack that differs from the sign-off run by more than 0.5 ps", ""] + differ + [""]
summary_file.write_text("\n".join(lines) + "\n")

if problems:
    for problem in problems:
        print(f"FAIL timing reports: {problem}")
    sys.exit(1)
print(f"PASS timing reports: {len(slack)} of {len(levels) * len(modes) * len(corners)} level, mode and corner"
      f" reports, summary in {summary_file}")
