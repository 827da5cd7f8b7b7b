#!/usr/bin/env python3
"""Static IR drop of both levels in the functional, sweep and shift windows."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"ir-windows: FAIL {message}")
    sys.exit(1)


def find_windows(log_path, out_path):
    """Write the steady window and the last whole sweep of a bench log."""
    log = Path(log_path)
    if not log.is_file():
        fail(f"no bench log at {log}")
    figures = {}
    edges = []
    for line in log.read_text().splitlines():
        match = re.match(r"FIGURE (steady_start_ns|steady_end_ns) ([0-9.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"WINDOW frame_sweeping ([01]) at ([0-9.]+) ns", line)
        if match:
            edges.append((int(match.group(1)), float(match.group(2))))
    if "steady_start_ns" not in figures or "steady_end_ns" not in figures:
        fail(f"{log} gives no steady window (FIGURE steady_start_ns and steady_end_ns)")
    sweeps = [(start, end) for (rise, start), (fall, end) in zip(edges, edges[1:]) if rise == 1 and fall == 0]
    if not sweeps:
        fail(f"{log} shows no whole sweep of frame_sweeping")
    start, end = sweeps[-1]
    lines = [f"func {figures['steady_start_ns']:.1f} {figures['steady_end_ns']:.1f}", f"sweep {start:.1f} {end:.1f}"]
    Path(out_path).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"ir-windows: window {line} ns")


def read_results(path):
    results = {}
    if not path.is_file():
        fail(f"no results at {path}")
    for line in path.read_text().splitlines():
        words = line.split()
        results[tuple(words[:-1])] = words[-1]
    return results


def run_session(options, environment, log_path):
    """Run one level and window in the router's Tcl and stop on its failure."""
    command = options.pnr.split() + ["-threads", str(options.threads), "-exit", str(options.script)]
    with open(log_path, "w") as log:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=log, stderr=subprocess.STDOUT)
    lines = log_path.read_text().splitlines()
    for line in lines:
        if re.match(r"(Power|VDD|VSS|Activity|Toggle|Feed|FAIL) |SRAMs:", line):
            print(f"  {line}")
    if status.returncode != 0 or any(line.startswith("FAIL") for line in lines):
        fail(f"session failed, see {log_path}")


def analyze(options):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    copies = options.copies.split()
    windows = []
    for text in options.window:
        name, activity, scope, mode = text.split(":")
        if not Path(activity).is_file():
            fail(f"no activity for the {name} window at {activity}")
        windows.append((name, activity, scope, mode))

    common = {"IR_SUPPLY": str(options.supply), "IR_LEAST_ACTIVITY_PCT": str(options.least_activity),
              "IR_COPIES": options.copies, "IR_SRAM_CELLS": options.sram_cells}
    bank_design = {"IR_LEVEL": "voxel_bank", "IR_LEFS": options.lefs, "IR_LIBS": options.libs,
                   "IR_DEF": options.bank_def, "IR_SPEF": options.bank_spef}
    top_design = {"IR_LEVEL": "snook_cp", "IR_LEFS": f"{options.lefs} {options.bank_lef}",
                  "IR_LIBS": f"{options.libs} {options.bank_lib}", "IR_DEF": options.top_def,
                  "IR_SPEF": options.top_spef, "IR_FEED_X_VDD": options.feed_vdd, "IR_FEED_X_VSS": options.feed_vss,
                  "IR_FEED_SIZE": str(options.feed_size)}

    # Analyze the partition, then the top with each copy's power
    measured = {}
    for name, activity, scope, mode in windows:
        separator = "/" if "/" in scope else "."
        bank_scopes = " ".join(f"{scope}{separator}{copy}" for copy in copies)
        bank_dir = out / name / "voxel_bank"
        print(f"ir-windows: {name} window, voxel_bank")
        run_session(options, {**common, **bank_design, "IR_WINDOW": name, "IR_OUT_DIR": str(bank_dir),
                              "IR_SDC": getattr(options, f"bank_sdc_{mode}"), "IR_ACTIVITY": activity,
                              "IR_SCOPES": bank_scopes}, out / f"{name}_voxel_bank.log")
        bank = read_results(bank_dir / "results.txt")
        powers = " ".join(f"{copy} {bank[('power', copy)]}" for copy in copies)

        top_dir = out / name / "snook_cp"
        print(f"ir-windows: {name} window, snook_cp")
        run_session(options, {**common, **top_design, "IR_WINDOW": name, "IR_OUT_DIR": str(top_dir),
                              "IR_SDC": getattr(options, f"top_sdc_{mode}"), "IR_ACTIVITY": activity,
                              "IR_SCOPES": scope, "IR_INSTANCE_POWER": powers}, out / f"{name}_snook_cp.log")
        top = read_results(top_dir / "results.txt")
        busiest = next((copy for copy in copies if ("analyzed", copy) in bank), None)
        if busiest is None:
            fail(f"the partition's results of the {name} window name no analyzed copy")
        measured[name] = {"top_power": float(top[("power", "total")]),
                          "bank_power": float(bank[("analyzed", busiest)]),
                          "top": {rail: float(top[("drop", rail)]) for rail in RAILS},
                          "pins": {rail: max(float(top[("pins", rail, copy)]) for copy in copies) for rail in RAILS},
                          "bank": {rail: float(bank[("drop", rail)]) for rail in RAILS}}

    judge(options, measured, out)


def judge(options, measured, out):
    """Scale every window to the peak power and hold both levels to the budget."""
    peak_top = max(values["top_power"] for values in measured.values())
    peak_bank = max(values["bank_power"] for values in measured.values())
    percent = 100.0 / options.supply
    rows = []
    failures = []
    for name, values in measured.items():
        top_scale = peak_top / values["top_power"]
        bank_scale = peak_bank / values["bank_power"]
        for rail in RAILS:
            top = values["top"][rail] * percent * top_scale
            pins = values["pins"][rail] * percent * top_scale
            bank = values["bank"][rail] * percent * bank_scale
            total = options.margin * (pins + bank)
            verdict = "PASS"
            if top > options.top_limit:
                failures.append(f"{name} {rail} top {top:.3f}% over {options.top_limit}%")
                verdict = "FAIL"
            if bank > options.bank_limit:
                failures.append(f"{name} {rail} partition {bank:.3f}% over {options.bank_limit}%")
                verdict = "FAIL"
            if total > options.total_limit:
                failures.append(f"{name} {rail} sum {total:.3f}% over {options.total_limit}%")
                verdict = "FAIL"
            rows.append(f"{name:<6} {rail:<4} {values['top_power'] * 1e3:9.2f} {values['bank_power'] * 1e3:9.2f} "
                        f"{values['top'][rail] * percent:8.3f} {top:8.3f} {pins:8.3f} {bank:8.3f} {total:8.3f} {verdict}")
    header = (f"{'window':<6} {'rail':<4} {'chip_mw':>9} {'bank_mw':>9} {'top_raw':>8} {'top_pct':>8} "
              f"{'at_bank':>8} {'bank_pct':>8} {'sum_pct':>8} verdict")
    notes = [f"peak power {peak_top * 1e3:.2f} mW (chip), {peak_bank * 1e3:.2f} mW (one partition)",
             f"top_pct, at_bank and bank_pct at 1.0 times the peak, limits {options.top_limit}% (top) and "
             f"{options.bank_limit}% (partition); sum_pct at {options.margin} times, limit {options.total_limit}%"]
    table = "\n".join([header] + rows + notes)
    (out / "summary.txt").write_text(table + "\n")
    print(table)
    for failure in failures:
        print(f"ir-windows: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("ir-windows: PASS every window and rail")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("windows", help="find the steady and sweep windows in a bench log")
    windows.add_argument("log")
    windows.add_argument("out")

    run = commands.add_parser("analyze", help="analyze every window and judge the drop")
    run.add_argument("--pnr", required=True)
    run.add_argument("--threads", type=int, default=2)
    run.add_argument("--script", type=Path, default=Path(__file__).with_name("ir_windows.tcl"))
    run.add_argument("--out", required=True)
    run.add_argument("--window", action="append", required=True, help="NAME:ACTIVITY:SCOPE:MODE")
    run.add_argument("--copies", required=True)
    run.add_argument("--lefs", required=True)
    run.add_argument("--libs", required=True)
    run.add_argument("--bank-lef", required=True)
    run.add_argument("--bank-lib", required=True)
    run.add_argument("--bank-def", required=True)
    run.add_argument("--bank-spef", required=True)
    run.add_argument("--top-def", required=True)
    run.add_argument("--top-spef", required=True)
    for level in ("top", "bank"):
        for mode in ("func", "shift"):
            run.add_argument(f"--{level}-sdc-{mode}", required=True)
    run.add_argument("--feed-vdd", required=True, help="x of each VDD feed point in um")
    run.add_argument("--feed-vss", required=True, help="x of each VSS feed point in um")
    run.add_argument("--feed-size", type=float, default=10.0)
    run.add_argument("--supply", type=float, default=1.2)
    run.add_argument("--margin", type=float, default=1.25)
    run.add_argument("--total-limit", type=float, default=2.0)
    run.add_argument("--top-limit", type=float, default=1.1)
    run.add_argument("--bank-limit", type=float, default=0.5)
    run.add_argument("--least-activity", type=float, default=95.0)
    run.add_argument("--sram-cells", default="RM_IHPSG13_*", help="SRAM masters whose power counts by access rate")

    options = parser.parse_args()
    if options.command == "windows":
        find_windows(options.log, options.out)
    else:
        analyze(options)


if __name__ == "__main__":
    main()
