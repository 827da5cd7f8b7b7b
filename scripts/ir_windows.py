#!/usr/bin/env python3
"""Static IR drop of both levels in the functional, sweep and shift windows."""

import argparse
import importlib.util
import os
import re
import subprocess
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
FEED_LAYER = "TopMetal2"
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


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
    if importlib.util.find_spec("klayout") is None:
        fail("the drop maps need the klayout Python module")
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
    bank_design = {"IR_LEVEL": options.partition, "IR_ROLE": "partition", "IR_LEFS": options.lefs,
                   "IR_LIBS": options.libs, "IR_DEF": options.bank_def, "IR_SPEF": options.bank_spef}
    top_design = {"IR_LEVEL": options.top, "IR_ROLE": "top", "IR_LEFS": f"{options.lefs} {options.bank_lef}",
                  "IR_LIBS": f"{options.libs} {options.bank_lib}", "IR_DEF": options.top_def,
                  "IR_SPEF": options.top_spef, "IR_FEED_X_VDD": options.feed_vdd, "IR_FEED_X_VSS": options.feed_vss,
                  "IR_FEED_SIZE": str(options.feed_size)}

    # Analyze the partition, then the top with each copy's power
    measured = {}
    for name, activity, scope, mode in windows:
        separator = "/" if "/" in scope else "."
        bank_scopes = " ".join(f"{scope}{separator}{copy}" for copy in copies)
        bank_dir = out / name / options.partition
        print(f"ir-windows: {name} window, {options.partition}")
        run_session(options, {**common, **bank_design, "IR_WINDOW": name, "IR_OUT_DIR": str(bank_dir),
                              "IR_SDC": getattr(options, f"bank_sdc_{mode}"), "IR_ACTIVITY": activity,
                              "IR_SCOPES": bank_scopes}, out / f"{name}_{options.partition}.log")
        bank = read_results(bank_dir / "results.txt")
        powers = " ".join(f"{copy} {bank[('power', copy)]}" for copy in copies)

        top_dir = out / name / options.top
        print(f"ir-windows: {name} window, {options.top}")
        run_session(options, {**common, **top_design, "IR_WINDOW": name, "IR_OUT_DIR": str(top_dir),
                              "IR_SDC": getattr(options, f"top_sdc_{mode}"), "IR_ACTIVITY": activity,
                              "IR_SCOPES": scope, "IR_INSTANCE_POWER": powers}, out / f"{name}_{options.top}.log")
        top = read_results(top_dir / "results.txt")
        feeds = {rail: feed_currents(top_dir, rail) for rail in RAILS}
        with open(top_dir / "results.txt", "a") as results:
            for rail in RAILS:
                for x, y, amps in feeds[rail]:
                    results.write(f"feed {rail} {x:.2f} {y:.2f} {amps}\n")
        for rail in RAILS:
            print(f"  {rail} feed currents " + " ".join(f"{amps * 1e3:.2f}" for x, y, amps in feeds[rail])
                  + f" mA, {sum(amps for x, y, amps in feeds[rail]) * 1e3:.2f} mA in all")
        busiest = next((copy for copy in copies if ("analyzed", copy) in bank), None)
        if busiest is None:
            fail(f"the partition's results of the {name} window name no analyzed copy")
        measured[name] = {"top_power": float(top[("power", "total")]),
                          "bank_power": float(bank[("analyzed", busiest)]),
                          "top": {rail: float(top[("drop", rail)]) for rail in RAILS},
                          "pins": {rail: max(float(top[("pins", rail, copy)]) for copy in copies) for rail in RAILS},
                          "bank": {rail: float(bank[("drop", rail)]) for rail in RAILS},
                          "feeds": feeds}

    judge(options, measured, out)


def read_feeds(path):
    """Centre and side of every feed point in a source file, in um."""
    if not path.is_file():
        fail(f"no feed points at {path}")
    feeds = []
    for line in path.read_text().splitlines():
        x, y, size = (float(word) for word in line.split(",")[:3])
        feeds.append((x, y, size))
    if not feeds:
        fail(f"no feed points in {path}")
    return feeds


def feed_currents(folder, rail):
    """Current through each feed point of a rail, in amperes. The analysis ties
    every node of the feed layer inside a feed point's square to the source, so
    the feed point carries what the segments leaving those nodes carry. The
    file gives no direction, which is outward at every source node."""
    feeds = read_feeds(folder / f"{rail.lower()}.vsrc")
    path = folder / f"{rail.lower()}_current.csv"
    if not path.is_file():
        fail(f"no segment currents of {rail} at {path}")

    def feed_at(layer, x, y):
        if layer != FEED_LAYER:
            return None
        for index, (feed_x, feed_y, size) in enumerate(feeds):
            reach = size / 2 + 0.005
            if abs(float(x) - feed_x) <= reach and abs(float(y) - feed_y) <= reach:
                return index
        return None

    # Add up the segments with exactly one end at a feed point
    currents = [0.0] * len(feeds)
    segments = [0] * len(feeds)
    with open(path) as file:
        header = file.readline().strip()
        if header != CURRENT_HEADER:
            fail(f"{path} does not start with the header of a segment current file")
        for number, line in enumerate(file, 2):
            words = line.strip().split(",")
            try:
                amps = abs(float(words[6]))
                ends = (feed_at(*words[0:3]), feed_at(*words[3:6]))
            except (IndexError, ValueError):
                fail(f"line {number} of {path} is not a segment")
            if ends[0] == ends[1]:
                continue
            for end in ends:
                if end is not None:
                    currents[end] += amps
                    segments[end] += 1
    for (x, y, size), count in zip(feeds, segments):
        if count == 0:
            fail(f"no {FEED_LAYER} segment of {rail} leaves the feed point at ({x:.2f}, {y:.2f}) in {path}")
    return [(x, y, amps) for (x, y, size), amps in zip(feeds, currents)]


def read_voltages(path, level):
    """Drop at every instance pin of a voltage file, in volts."""
    if not path.is_file():
        fail(f"no voltage file at {path}")
    points = []
    with open(path) as file:
        next(file)
        for line in file:
            instance, terminal, layer, x, y, volts = line.rstrip("\n").split(",")
            points.append((abs(level - float(volts)), instance, terminal, layer, float(x), float(y)))
    if not points:
        fail(f"no points in {path}")
    return points


def worst_points(points, count):
    """The worst pin of each instance, worst first. Fillers are left out, because
    they share the rail with the cells beside them."""
    worst = {}
    for point in points:
        if not point[1].startswith("FILLER") and (point[1] not in worst or point[0] > worst[point[1]][0]):
            worst[point[1]] = point
    return sorted(worst.values(), key=lambda point: -point[0])[:count]


def read_floorplan(def_path, lef_paths):
    """Die box and the outlines of the blocks placed in a DEF, in um."""
    sizes = {}
    for lef in lef_paths:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                sizes[macro] = None
            elif words[:1] == ["SIZE"] and macro in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
    die = None
    blocks = []
    units = 1000.0
    in_components = False
    with open(def_path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = tuple(float(words[index]) / units for index in (2, 3, 6, 7))
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and len(words) > 2 and words[0] == "-" and sizes.get(words[2]):
                at = words.index("(")
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                width, height = sizes[words[2]]
                if words[at + 4] in ("W", "E", "FW", "FE"):
                    width, height = height, width
                blocks.append((words[1], words[2], x, y, x + width, y + height))
    if die is None:
        fail(f"no DIEAREA in {def_path}")
    return die, blocks


def draw_map(path, points, floorplan, feeds, limit, titles, labelled):
    """Draw the drop over the die as a PNG, each bin at its worst pin."""
    import klayout.db as db
    import klayout.lay as lay

    die, blocks = floorplan
    left, bottom, right, top = die
    step = max(right - left, top - bottom) / 300.0
    columns = int((right - left) / step) + 1
    rows = int((top - bottom) / step) + 1
    grid = [None] * (columns * rows)
    for value, x, y in points:
        index = int((y - bottom) / step) * columns + int((x - left) / step)
        if 0 <= index < len(grid) and (grid[index] is None or value > grid[index]):
            grid[index] = value
    worst = max(value for value, x, y in points)
    full_scale = max(worst, limit) * 1.05

    view = lay.LayoutView()
    cellview = view.cellview(view.create_layout(False))
    layout = cellview.layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop_map")
    cellview.cell = cell
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "apply-text-trans": "true",
                       "text-font": "2", "text-color": "#000000"}.items():
        view.set_config(key, value)

    # Add outlines, feed points and labels, one layer each
    styles = {}
    for number, (color, dither, width) in enumerate(((0x000000, 1, 2), (0x404040, 1, 1), (0x000000, 0, 1), (0x000000, 1, 1)), 1):
        styles[number] = layout.layer(number, 0)
        properties = lay.LayerProperties()
        properties.source_layer = number
        properties.source_datatype = 0
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    size = (top - bottom) / 45.0
    cell.shapes(styles[1]).insert(db.DBox(left, bottom, right, top))
    for name, master, x0, y0, x1, y1 in blocks:
        cell.shapes(styles[2]).insert(db.DBox(x0, y0, x1, y1))
        if master == labelled:
            cell.shapes(styles[4]).insert(db.DText(name, db.DTrans(db.DVector(x0 + size / 2, y1 - 1.5 * size)), size, 2))
    for x, y in feeds:
        cell.shapes(styles[3]).insert(db.DBox(x - size / 3, y - size / 3, x + size / 3, y + size / 3))
    worst_x, worst_y = next((x, y) for value, x, y in points if value == worst)
    cell.shapes(styles[1]).insert(db.DBox(worst_x - size, worst_y - size, worst_x + size, worst_y + size))
    for line, title in enumerate(reversed(titles)):
        cell.shapes(styles[4]).insert(db.DText(title, db.DTrans(db.DVector(left, top + size * (0.8 + 1.6 * line))), size, 2))

    # Colour the bins by drop, with every bin over the limit in magenta
    def colour(image):
        mapping = image.data_mapping
        mapping.clear_colormap()
        mapping.add_colormap_entry(0.0, 0x0000ff)
        mapping.add_colormap_entry(0.5 * limit / full_scale, 0x00ff00)
        mapping.add_colormap_entry(limit / full_scale, 0xff0000, 0xff00ff)
        mapping.add_colormap_entry(1.0, 0xff00ff)
        image.data_mapping = mapping
        image.min_value = 0.0
        image.max_value = full_scale

    image = lay.Image(columns, rows, [0.0 if value is None else value for value in grid])
    image.trans = db.DCplxTrans(step, 0, False, db.DVector(left, bottom))
    colour(image)
    for index, value in enumerate(grid):
        if value is None:
            image.set_mask(index % columns, index // columns, False)
    view.insert_image(image)

    # Add the colour scale right of the die
    steps = 200
    pixel = (top - bottom) / steps
    bar_left = right + (right - left) * 0.04
    bar_columns = max(1, round((right - left) * 0.03 / pixel))
    bar_width = bar_columns * pixel
    scale = lay.Image(bar_columns, steps, [full_scale * (index // bar_columns + 0.5) / steps
                                           for index in range(bar_columns * steps)])
    scale.trans = db.DCplxTrans(pixel, 0, False, db.DVector(bar_left, bottom))
    colour(scale)
    view.insert_image(scale)
    for value in (0.0, limit, worst):
        y = bottom + (top - bottom) * value / full_scale
        cell.shapes(styles[1]).insert(db.DBox(bar_left, y, bar_left + bar_width * 1.3, y))
        label = f"{value:.3f}%" + (" limit" if value == limit else " worst" if value == worst else "")
        cell.shapes(styles[4]).insert(db.DText(label, db.DTrans(db.DVector(bar_left + bar_width * 1.5, y - size / 3)), size, 2))

    margin = (right - left) * 0.03
    box = db.DBox(left - margin, bottom - margin, right + (right - left) * 0.36, top + size * (0.8 + 1.6 * len(titles)))
    view.max_hier()
    pixels = 1200
    view.save_image_with_options(str(path), pixels, int(pixels * box.height() / box.width()), 0, 2, 0, box, False)


def report_points(options, window_dir, scales, floorplan):
    """Write each rail's worst points of both levels and a drop map of the top."""
    percent = 100.0 / options.supply
    lines = [f"{'level':<13} {'rail':<4} {'rank':>4} {'drop_mv':>8} {'pct':>7} {'at_peak':>7} "
             f"{'x_um':>9} {'y_um':>9} {'pin':<10} instance"]
    for level in (options.top, options.partition):
        for rail in RAILS:
            points = read_voltages(window_dir / level / f"{rail.lower()}.csv", options.supply if rail == "VDD" else 0.0)
            for rank, (drop, instance, terminal, layer, x, y) in enumerate(worst_points(points, options.worst_points), 1):
                lines.append(f"{level:<13} {rail:<4} {rank:>4} {drop * 1e3:8.2f} {drop * percent:7.3f} "
                             f"{drop * percent * scales[level]:7.3f} {x:9.2f} {y:9.2f} {terminal:<10} {instance}")
            if level != options.top:
                continue
            feeds = [(x, y) for x, y, size in read_feeds(window_dir / level / f"{rail.lower()}.vsrc")]
            at_peak = [(drop * percent * scales[level], x, y) for drop, instance, terminal, layer, x, y in points]
            drop, instance, terminal, layer, x, y = worst_points(points, 1)[0]
            titles = [f"{rail} drop of {options.top} in the {window_dir.name} window, at the peak power",
                      f"worst cell {drop * percent * scales[level]:.3f}% at {instance} ({x:.1f}, {y:.1f})"]
            picture = window_dir / f"drop_{rail.lower()}.png"
            draw_map(picture, at_peak, floorplan, feeds, options.top_limit, titles, options.partition)
    (window_dir / "worst_points.txt").write_text("\n".join(lines) + "\n")
    print(f"ir-windows: worst points in {window_dir / 'worst_points.txt'}, drop maps in {window_dir}/drop_*.png")


def judge(options, measured, out):
    """Scale every window to the peak power and hold both levels to the budget."""
    peak_top = max(values["top_power"] for values in measured.values())
    peak_bank = max(values["bank_power"] for values in measured.values())
    percent = 100.0 / options.supply
    floorplan = read_floorplan(options.top_def, options.lefs.split() + [options.bank_lef])
    rows = []
    feed_rows = []
    sum_rows = []
    failures = []
    for name, values in measured.items():
        top_scale = peak_top / values["top_power"]
        bank_scale = peak_bank / values["bank_power"]
        report_points(options, out / name, {options.top: top_scale, options.partition: bank_scale}, floorplan)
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

            # Hold the feed points to the current that the window's power draws
            feeds = values["feeds"][rail]
            carried = sum(amps for x, y, amps in feeds)
            drawn = values["top_power"] / options.supply
            error = 100.0 * (carried - drawn) / drawn
            verdict = "PASS"
            if abs(error) > options.current_tolerance:
                failures.append(f"{name} {rail} feed points carry {carried * 1e3:.2f} mA, {error:+.2f}% off the "
                                f"{drawn * 1e3:.2f} mA that {values['top_power'] * 1e3:.2f} mW draws")
                verdict = "FAIL"
            for x, y, amps in feeds:
                share = 100.0 * amps / carried if carried > 0 else 0.0
                feed_rows.append(f"{name:<6} {rail:<4} {x:8.2f} {y:8.2f} {amps * 1e3:9.2f} "
                                 f"{amps * 1e3 * top_scale:9.2f} {share:9.1f}")
            sum_rows.append(f"{name:<6} {rail:<4} {carried * 1e3:9.2f} {drawn * 1e3:9.2f} {error:+8.2f} "
                            f"{carried * 1e3 * top_scale:9.2f} {verdict}")
    header = (f"{'window':<6} {'rail':<4} {'chip_mw':>9} {'bank_mw':>9} {'top_raw':>8} {'top_pct':>8} "
              f"{'at_bank':>8} {'bank_pct':>8} {'sum_pct':>8} verdict")
    notes = [f"peak power {peak_top * 1e3:.2f} mW (chip), {peak_bank * 1e3:.2f} mW (one partition)",
             f"top_pct, at_bank and bank_pct at 1.0 times the peak, limits {options.top_limit}% (top) and "
             f"{options.bank_limit}% (partition); sum_pct at {options.margin} times, limit {options.total_limit}%",
             f"feed point currents in feed_currents.txt, each rail's sum within {options.current_tolerance}% "
             f"of the power over {options.supply} V"]
    table = "\n".join([header] + rows + notes)
    (out / "summary.txt").write_text(table + "\n")
    print(table)

    # Write the current of every feed point, and each rail's sum against its power
    feed_table = "\n".join(
        [f"{'window':<6} {'rail':<4} {'x_um':>8} {'y_um':>8} {'window_ma':>9} {'peak_ma':>9} {'share_pct':>9}"]
        + feed_rows
        + ["", f"{'window':<6} {'rail':<4} {'feeds_ma':>9} {'power_ma':>9} {'error%':>8} {'peak_ma':>9} verdict"]
        + sum_rows
        + [f"window_ma at the window's own power, peak_ma at the peak power {peak_top * 1e3:.2f} mW, share_pct of "
           f"the rail's feed points; power_ma is the window's power over {options.supply} V, "
           f"limit {options.current_tolerance}%"])
    (out / "feed_currents.txt").write_text(feed_table + "\n")
    print(feed_table)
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
    run.add_argument("--top", required=True, help="the top's level")
    run.add_argument("--partition", required=True, help="the partition's level, also its master in the top")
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
    run.add_argument("--top-limit", type=float, default=1.3)
    run.add_argument("--bank-limit", type=float, default=0.3)
    run.add_argument("--worst-points", type=int, default=5, help="points listed for each level and rail")
    run.add_argument("--least-activity", type=float, default=95.0)
    run.add_argument("--current-tolerance", type=float, default=2.0,
                     help="percent by which a rail's feed point currents may miss its power over the supply")
    run.add_argument("--sram-cells", default="RM_IHPSG13_*", help="SRAM masters whose power counts by access rate")

    options = parser.parse_args()
    if options.command == "windows":
        find_windows(options.log, options.out)
    else:
        analyze(options)


if __name__ == "__main__":
    main()
