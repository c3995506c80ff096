#!/usr/bin/env python3
"""Sweep the static drop of a routed layout over every alignment of the bump array.

The array repeats every pitch in each axis, so one period of shifts covers every alignment.
Along east a shift only changes which M9 straps each pad covers; between two shifts where a
pad edge crosses a strap center no feed point moves, so one shift per east interval is
exact. Along north the feed set changes only where a point crosses a strap end; inside such
an interval the points slide along their straps, so each north interval is sampled at both
ends and at a fixed spacing. Each cell (east interval, north sample) is solved for one net.

Subcommands:
  power   the instances' power of one sign-off power result, with the specification's
          macro power added, as "name watts" lines
  cells   the cells of each net, with their feed boxes, as jobs for flow/drop_estimate.tcl
  run     runs jobs in parallel sessions of a layout tool and collects each cell's drop
  select  the cells that a calibrated estimate cannot rule out as the worst of their net
  refine  north samples around the worst cells solved exactly
  merge   results of several runs in one table
  signoff each rail's drop as sign-off's runs report it, for the calibration
  calibrate  each solver's deviation from sign-off at the judged cells
  report  the worst cells of each net and the steepest north slope
"""
import argparse
import csv
import json
import os
import re
import signal
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_sources import feed_points, read_straps  # noqa: E402

NETS = ("VDD", "VSS")


def cmd_power(args):
    extra = {}
    for path in args.limits:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        extra.update(config.get("power", {}).get("macro_mw", {}))
    count = 0
    total = 0.0
    with open(args.instances) as source, open(args.out, "w") as out:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"drop_sweep: unexpected header in {args.instances}: {header}")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"drop_sweep: unparsed line in {args.instances}: {line!r}")
            watts = float(fields[-1]) + extra.get(fields[1], 0.0) * 1e-3
            if watts:
                out.write(f"{fields[0]} {watts!r}\n")
                count += 1
                total += watts
    print(f"drop_sweep: {count} instances, {total * 1e3:.3f} mW, macro power added {extra}")


def breakpoints(values, pitch):
    points = sorted({round(value % pitch, 6) for value in values})
    return points


def intervals(points, pitch):
    """Cyclic intervals (low, high) between consecutive breakpoints, high may pass pitch."""
    result = []
    for index, low in enumerate(points):
        high = points[index + 1] if index + 1 < len(points) else points[0] + pitch
        if high - low > 1e-6:
            result.append((low, high))
    return result


def cells_of_net(straps, index, args):
    net = NETS[index]
    offset = args.pitch / 2 + index * args.pitch / 2
    half_pad = args.pad / 2
    steps = (-args.pad / 3, 0.0, args.pad / 3)
    east_points = breakpoints(
        [x + sign * half_pad - offset for x, _, _, _ in straps[net] for sign in (-1, 1)], args.pitch)
    north_points = breakpoints(
        [end - step - offset for _, bottom, top, _ in straps[net] for end in (bottom, top) for step in steps],
        args.pitch)
    east = [((low + high) / 2) % args.pitch for low, high in intervals(east_points, args.pitch)]
    north = []
    for number, (low, high) in enumerate(intervals(north_points, args.pitch)):
        samples = [low + args.edge, high - args.edge]
        value = low + args.north_step
        while value < high - args.edge:
            samples.append(value)
            value += args.north_step
        for sample in sorted(set(round(s, 4) for s in samples)):
            north.append((number, sample % args.pitch))
    return east, north


def feed_boxes(straps, index, shift, args):
    boxes = []
    for strap_x, y, width, bottom, top in feed_points(straps, NETS, index, args.pitch, args.pad, shift):
        # The sources files give each point to 0.01 um. A point feeds a square of its strap's
        # width, moved along the strap where it would pass the strap's end, as sign-off does.
        x, y = round(strap_x, 2), round(y, 2)
        low = min(max(y - width / 2, bottom), top - width)
        boxes.append(f"M9 {x - width / 2:.3f} {low:.3f} {x + width / 2:.3f} {low + width:.3f}")
    return boxes


def cmd_cells(args):
    straps = read_straps(args.def_file)
    os.makedirs(args.out, exist_ok=True)
    only = None
    if args.points:
        return write_point_cells(straps, args)
    if args.north_points:
        return write_listed_cells(straps, args)
    if args.only:
        only = set()
        with open(args.only) as handle:
            for row in csv.DictReader(handle):
                only.add((row["net"], float(row["east"]), float(row["north"])))
    with open(os.path.join(args.out, "jobs.txt"), "w") as jobs, \
            open(os.path.join(args.out, "cells.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["tag", "net", "east", "north", "east_interval", "north_interval", "feed_points"])
        for index, net in enumerate(NETS):
            if net not in args.nets:
                continue
            east, north = cells_of_net(straps, index, args)
            count = 0
            for east_number, east_shift in enumerate(east):
                for north_number, north_shift in north:
                    key = (net, round(east_shift, 4), round(north_shift, 4))
                    if only is not None and key not in only:
                        continue
                    boxes = feed_boxes(straps, index, (east_shift, north_shift), args)
                    tag = f"{net}_{east_shift:.4f}_{north_shift:.4f}"
                    jobs.write(f"{tag} {net} {' '.join(boxes)}\n")
                    writer.writerow([tag, net, f"{east_shift:.4f}", f"{north_shift:.4f}", east_number,
                                     north_number, len(boxes)])
                    count += 1
            print(f"drop_sweep: {net}: {len(east)} east intervals, "
                  f"{len(set(n for n, _ in north))} north intervals, {len(north)} north samples, {count} cells")


def write_point_cells(straps, args):
    """Cells at given alignments, both nets each, as for a sign-off run at that alignment."""
    with open(os.path.join(args.out, "jobs.txt"), "w") as jobs, \
            open(os.path.join(args.out, "cells.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["tag", "net", "east", "north", "east_interval", "north_interval", "feed_points"])
        for point in args.points:
            east_shift, north_shift = (float(value) for value in point.split(","))
            for index, net in enumerate(NETS):
                if net not in args.nets:
                    continue
                boxes = feed_boxes(straps, index, (east_shift, north_shift), args)
                tag = f"{net}_{east_shift:.4f}_{north_shift:.4f}"
                jobs.write(f"{tag} {net} {' '.join(boxes)}\n")
                writer.writerow([tag, net, f"{east_shift:.4f}", f"{north_shift:.4f}", "", "", len(boxes)])
    print(f"drop_sweep: {len(args.points)} alignments")


def load_cells(path):
    with open(path) as handle:
        return {(row["net"], round(float(row["east"]), 4), round(float(row["north"]), 4)): row
                for row in csv.DictReader(handle)}


def write_listed_cells(straps, args):
    """Cells named net, east and north in a CSV, anywhere in the period."""
    with open(args.north_points) as handle:
        listed = [(row["net"], float(row["east"]), float(row["north"])) for row in csv.DictReader(handle)]
    with open(os.path.join(args.out, "jobs.txt"), "w") as jobs, \
            open(os.path.join(args.out, "cells.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["tag", "net", "east", "north", "east_interval", "north_interval", "feed_points"])
        for net, east_shift, north_shift in listed:
            boxes = feed_boxes(straps, NETS.index(net), (east_shift, north_shift), args)
            tag = f"{net}_{east_shift:.4f}_{north_shift:.4f}"
            jobs.write(f"{tag} {net} {' '.join(boxes)}\n")
            writer.writerow([tag, net, f"{east_shift:.4f}", f"{north_shift:.4f}", "", "", len(boxes)])
    print(f"drop_sweep: {len(listed)} listed cells")


def cmd_merge(args):
    """Results of several runs in one table; a later file's cell replaces an earlier one's."""
    merged = {}
    header = None
    for path in args.results:
        with open(path) as handle:
            reader = csv.DictReader(handle)
            header = header or reader.fieldnames
            for row in reader:
                merged[(row["net"], round(float(row["east"]), 4), round(float(row["north"]), 4))] = row
    if header is None:
        sys.exit("drop_sweep: nothing to merge")
    rows = list(merged.values())
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=header)
        writer.writeheader()
        writer.writerows(rows)
    print(f"drop_sweep: {len(rows)} cells in {args.out}")


def cmd_select(args):
    """Cells that the calibrated estimate cannot rule out as the worst of their net.

    The estimate less a cell's true drop has been seen between a smallest and a largest
    value: at the cells that sign-off judged (--bounds, from calibrate) and at the cells
    already solved exactly (--exact). A cell is ruled out when its estimate less that
    smallest value lies below the largest drop known at any judged or solved cell. The cells
    kept, and with --spread N the estimate's worst cell of every Nth east interval, are
    listed unless --exact already holds them.
    """
    estimate = load_cells(args.results)
    low = {}
    known = {}
    if args.bounds:
        with open(args.bounds) as handle:
            bounds = json.load(handle)
        for net, entry in bounds[args.tier].items():
            low[net] = entry["low"]
            known[net] = entry["known"]
    solved = {}
    for path in args.exact or []:
        solved.update(load_cells(path))
    for key, row in solved.items():
        net = key[0]
        value = float(row["drop_pct"])
        known[net] = max(known.get(net, value), value)
        if key in estimate:
            deviation = float(estimate[key]["drop_pct"]) - value
            low[net] = min(low.get(net, deviation), deviation)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "east", "north", "estimate_pct", "upper_pct", "why"])
        for net in NETS:
            cells = {key: row for key, row in estimate.items() if key[0] == net}
            if not cells:
                continue
            if net not in low or net not in known:
                sys.exit(f"drop_sweep: no deviation or known drop for {net}")
            threshold = known[net] if args.threshold is None else args.threshold
            if args.limit is not None:
                threshold = min(threshold, args.limit)
            chosen = {}
            for key, row in cells.items():
                if float(row["drop_pct"]) - low[net] >= threshold:
                    chosen[key] = "not ruled out"
            if args.spread:
                best = {}
                for key, row in cells.items():
                    interval = int(row["east_interval"])
                    if interval % args.spread == 0 and (interval not in best or
                                                        float(row["drop_pct"]) > float(cells[best[interval]]["drop_pct"])):
                        best[interval] = key
                for key in best.values():
                    chosen.setdefault(key, "spread")
            listed = 0
            for key in sorted(chosen, key=lambda k: -float(cells[k]["drop_pct"])):
                if key in solved:
                    continue
                upper = float(cells[key]["drop_pct"]) - low[net]
                writer.writerow([net, f"{key[1]:.4f}", f"{key[2]:.4f}", cells[key]["drop_pct"], f"{upper:.4f}",
                                 chosen[key]])
                listed += 1
            kept = sum(1 for why in chosen.values() if why == "not ruled out")
            print(f"drop_sweep: {net}: {kept} of {len(cells)} cells not ruled out (estimate less {low[net]:+.4f} "
                  f"at or above {threshold:.4f}%), {listed} listed to solve")


def cmd_refine(args):
    """North samples around the worst solved cells, inside their own north interval."""
    solved = load_cells(args.exact)
    estimate = load_cells(args.results)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "east", "north"])
        for net in NETS:
            rows = sorted((key for key in solved if key[0] == net), key=lambda k: -float(solved[k]["drop_pct"]))
            for key in rows[:args.top]:
                interval = estimate[key]["north_interval"] if key in estimate else None
                same = sorted(k[2] for k in estimate if k[0] == net and k[1] == key[1] and
                              estimate[k]["north_interval"] == interval)
                for step in range(-args.count, args.count + 1):
                    north = round(key[2] + step * args.step, 4)
                    if step and same and same[0] <= north <= same[-1] and (net, key[1], north) not in solved:
                        writer.writerow([net, f"{key[1]:.4f}", f"{north:.4f}"])


def cmd_signoff(args):
    """Each rail's drop from sign-off runs, one run folder a given alignment."""
    writer = csv.writer(sys.stdout)
    writer.writerow(["net", "east", "north", "signoff_pct", "signoff_mv", "where", "run"])
    for entry in args.runs:
        point, folder = entry.split("=", 1)
        east_shift, north_shift = (float(value) for value in point.split(","))
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
        items = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
        for net in NETS:
            item = items.get(f"drop/{net}")
            if item is None:
                sys.exit(f"drop_sweep: no drop/{net} item in {folder}/report.json")
            match = re.match(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.+)$", item["text"])
            if not match:
                sys.exit(f"drop_sweep: unparsed item in {folder}/report.json: {item['text']}")
            writer.writerow([net, f"{east_shift:.4f}", f"{north_shift:.4f}", match.group(1), match.group(2),
                             match.group(3), os.path.basename(folder.rstrip("/"))])


def cmd_calibrate(args):
    """Deviation of each solver from sign-off at the judged cells, by net."""
    def load(path):
        with open(path) as handle:
            return {(row["net"], round(float(row["east"]), 4), round(float(row["north"]), 4)): row
                    for row in csv.DictReader(handle)}
    judged = load(args.signoff)
    tiers = [(name, load(path)) for name, path in (entry.split("=", 1) for entry in args.tiers)]
    bounds = {}
    print("| net | east | north | sign-off | " + " | ".join(name for name, _ in tiers) + " |")
    for key in sorted(judged):
        net = key[0]
        value = float(judged[key]["signoff_pct"])
        cells = []
        for name, rows in tiers:
            if key not in rows:
                sys.exit(f"drop_sweep: {name} has no cell {key}")
            estimate = float(rows[key]["drop_pct"])
            deviation = estimate - value
            low, high = bounds.get((name, net), (deviation, deviation))
            bounds[(name, net)] = (min(low, deviation), max(high, deviation))
            cells.append(f"{estimate:.4f} ({deviation:+.4f})")
        print(f"| {net} | {key[1]} | {key[2]} | {value:.4f} | " + " | ".join(cells) + " |")
    result = {}
    for (name, net), (low, high) in sorted(bounds.items()):
        count = sum(1 for key in judged if key[0] == net)
        known = max(float(row["signoff_pct"]) for key, row in judged.items() if key[0] == net)
        print(f"{name} {net}: estimate less sign-off from {low:+.4f} to {high:+.4f} points over {count} cells; "
              f"largest judged {known:.4f}%")
        result.setdefault(name, {})[net] = {"low": low, "high": high, "cells": count, "known": known}
    if args.out:
        with open(args.out, "w") as handle:
            json.dump(result, handle, indent=1)


def parse_log(path, volts):
    results = {}
    tag = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"drop_estimate: job (\S+) (\S+)", line)
            if match:
                tag = match.group(1)
                continue
            match = re.match(r"Worstcase IR drop:\s*(\S+) V", line)
            if match and tag is not None:
                results[tag] = float(match.group(1))
                tag = None
    return results


def worst_of_voltage_file(path, net, volts):
    worst = None
    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split(",")
            drop = volts - float(fields[5]) if net == "VDD" else float(fields[5])
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0], fields[3], fields[4])
    if worst is None:
        raise RuntimeError(f"no node in {path}")
    return worst


def cmd_run(args):
    with open(os.path.join(args.out, "jobs.txt")) as handle:
        jobs = [line for line in handle if line.strip()]
    if not jobs:
        sys.exit("drop_sweep: no jobs")
    workers = min(args.workers, len(jobs))
    processes = []
    for number in range(workers):
        folder = os.path.join(args.out, f"worker{number}")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "jobs.txt"), "w") as handle:
            handle.writelines(jobs[number::workers])
        env = dict(os.environ, DROP_POWER=os.path.abspath(args.power),
                   DROP_JOBS=os.path.abspath(os.path.join(folder, "jobs.txt")), NUM_CORES="1")
        if args.odb:
            env["DROP_ODB"] = os.path.abspath(args.odb)
        else:
            env["DROP_DEF"] = os.path.abspath(args.def_file)
        if args.voltage_files:
            env["DROP_KEEP"] = " ".join(line.split()[0] for line in jobs[number::workers])
        log = os.path.abspath(os.path.join(folder, "estimate.log"))
        command = args.tool.split() + ["-log", log, os.path.abspath(args.script)]
        processes.append((subprocess.Popen(command, env=env, stdout=subprocess.DEVNULL,
                                           stderr=subprocess.STDOUT, cwd=folder), folder, log))
    def stop(signal_number, frame):
        for process, _, _ in processes:
            process.terminate()
        sys.exit(f"drop_sweep: stopped by signal {signal_number}")
    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    failed = []
    for process, folder, log in processes:
        if process.wait() != 0:
            failed.append(folder)
    if failed:
        sys.exit(f"drop_sweep: layout sessions failed in {failed}")
    drops = {}
    worst_nodes = {}
    for _, folder, log in processes:
        drops.update(parse_log(log, args.volts))
        if args.voltage_files:
            for name in os.listdir(folder):
                match = re.match(r"(.+)\.(VDD|VSS)\.voltage\.csv$", name)
                if match:
                    path = os.path.join(folder, name)
                    worst = worst_of_voltage_file(path, match.group(2), args.volts)
                    drops[match.group(1)] = worst[0]
                    worst_nodes[match.group(1)] = worst[1:]
                    os.remove(path)
    with open(os.path.join(args.out, "cells.csv")) as handle:
        cells = list(csv.DictReader(handle))
    missing = [cell["tag"] for cell in cells if cell["tag"] not in drops]
    if missing:
        sys.exit(f"drop_sweep: {len(missing)} cells without a result, first {missing[:3]}")
    with open(os.path.join(args.out, "results.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "east", "north", "east_interval", "north_interval", "feed_points",
                         "drop_mv", "drop_pct", "worst_instance", "worst_x", "worst_y"])
        for cell in cells:
            drop = drops[cell["tag"]]
            node = worst_nodes.get(cell["tag"], ("", "", ""))
            writer.writerow([cell["net"], cell["east"], cell["north"], cell["east_interval"],
                             cell["north_interval"], cell["feed_points"], f"{drop * 1e3:.4f}",
                             f"{drop / args.volts * 100:.4f}", *node])
    print(f"drop_sweep: {len(cells)} cells solved, {os.path.join(args.out, 'results.csv')}")


def cmd_report(args):
    with open(args.results) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"drop_sweep: no rows in {args.results}")
    for net in NETS:
        cells = [row for row in rows if row["net"] == net]
        if not cells:
            continue
        cells.sort(key=lambda row: -float(row["drop_pct"]))
        print(f"{net}: {len(cells)} cells, worst {cells[0]['drop_pct']}% at east {cells[0]['east']}, "
              f"north {cells[0]['north']}")
        for row in cells[:args.top]:
            print(f"  {row['drop_pct']:>8}%  east {row['east']:>8}  north {row['north']:>8}  "
                  f"east interval {row['east_interval']:>3}  north interval {row['north_interval']}  "
                  f"{row['feed_points']} points {row.get('worst_instance', '')}")
        # Steepest change between neighbouring north samples of one interval
        by_line = {}
        for row in cells:
            by_line.setdefault((row["east_interval"], row["north_interval"]), []).append(
                (float(row["north"]), float(row["drop_pct"])))
        steepest = (0.0, None)
        for key, samples in by_line.items():
            samples.sort()
            for (n0, d0), (n1, d1) in zip(samples, samples[1:]):
                if n1 - n0 > 1e-6:
                    slope = abs(d1 - d0) / (n1 - n0)
                    if slope > steepest[0]:
                        steepest = (slope, (key, n0, n1))
        print(f"  steepest north slope {steepest[0]:.4f} points a um at {steepest[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)

    power = sub.add_parser("power")
    power.add_argument("--instances", required=True, help="instances.tsv of a sign-off power result")
    power.add_argument("--limits", nargs="+", required=True, help="configurations holding power.macro_mw")
    power.add_argument("--out", required=True)

    cells = sub.add_parser("cells")
    cells.add_argument("def_file")
    cells.add_argument("--out", required=True)
    cells.add_argument("--pitch", type=float, default=50.0)
    cells.add_argument("--pad", type=float, default=16.0)
    cells.add_argument("--north-step", type=float, default=0.5, help="spacing of north samples, um")
    cells.add_argument("--edge", type=float, default=0.01, help="distance of the end samples from an interval's ends")
    cells.add_argument("--nets", nargs="+", default=list(NETS))
    cells.add_argument("--only", help="a CSV with net, east and north: only those cells")
    cells.add_argument("--points", nargs="+", help="alignments EAST,NORTH in um: both nets at each, in place of the sweep")
    cells.add_argument("--north-points", help="a CSV with net, east and north: those cells, in place of the sweep")

    merge = sub.add_parser("merge")
    merge.add_argument("results", nargs="+")
    merge.add_argument("--out", required=True)

    run = sub.add_parser("run")
    run.add_argument("--out", required=True)
    run.add_argument("--power", required=True)
    run.add_argument("--odb")
    run.add_argument("--def", dest="def_file")
    run.add_argument("--tool", required=True, help="the layout tool's command line, ahead of -log and the script")
    run.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow",
                                                      "drop_estimate.tcl"))
    run.add_argument("--workers", type=int, default=4)
    run.add_argument("--volts", type=float, default=0.7)
    run.add_argument("--voltage-files", action="store_true",
                     help="read each cell's worst node from its voltage file, not the solver's report")

    select = sub.add_parser("select")
    select.add_argument("results", help="the estimate's results.csv")
    select.add_argument("--out", required=True)
    select.add_argument("--bounds", help="JSON of calibrate")
    select.add_argument("--tier", default="router", help="the estimate's name in the bounds")
    select.add_argument("--exact", nargs="*", help="results.csv of cells already solved exactly")
    select.add_argument("--spread", type=int, default=0, help="also every Nth east interval's worst cell")
    select.add_argument("--threshold", type=float,
                        help="keep cells that may reach this drop, percent, in place of the largest known")
    select.add_argument("--limit", type=float,
                        help="keep cells that may reach this limit, percent, where the largest known lies above it")

    refine = sub.add_parser("refine")
    refine.add_argument("exact", help="results.csv of the exact solver")
    refine.add_argument("--results", required=True, help="the estimate's results.csv, for the north intervals")
    refine.add_argument("--out", required=True)
    refine.add_argument("--top", type=int, default=3)
    refine.add_argument("--step", type=float, default=0.25)
    refine.add_argument("--count", type=int, default=3)

    signoff = sub.add_parser("signoff")
    signoff.add_argument("runs", nargs="+", help="EAST,NORTH=FOLDER of a sign-off run with the drop check")

    calibrate = sub.add_parser("calibrate")
    calibrate.add_argument("signoff", help="CSV of the signoff subcommand")
    calibrate.add_argument("tiers", nargs="+", help="NAME=results.csv of a solver at the same cells")
    calibrate.add_argument("--out", help="JSON of the bounds")

    report = sub.add_parser("report")
    report.add_argument("results")
    report.add_argument("--top", type=int, default=10)

    args = parser.parse_args()
    if args.command == "run" and not (args.odb or args.def_file):
        parser.error("run needs --odb or --def")
    {"power": cmd_power, "cells": cmd_cells, "run": cmd_run, "select": cmd_select, "refine": cmd_refine, "merge": cmd_merge, "signoff": cmd_signoff,
     "calibrate": cmd_calibrate,
     "report": cmd_report}[args.command](args)


if __name__ == "__main__":
    main()
