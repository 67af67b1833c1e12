#!/usr/bin/env python3
"""Flat timing figures next to each level's own run, per corner and mode."""

import argparse
import pathlib
import re
import sys

SLACK = re.compile(r"(-?\d+(?:\.\d+)?) \((?:MET|VIOLATED)\)")


def flat_figures(folder, level):
    """{(corner, mode): {name: value}} from the FIGURE lines of each run's log."""
    runs = {}
    for log in sorted(folder.glob(f"{level}_*.log")):
        if not re.fullmatch(rf"{re.escape(level)}_(ss|tt|ff)_[a-z]+\.log", log.name):
            continue
        for line in log.read_text(errors="replace").splitlines():
            parts = line.split()
            if len(parts) == 6 and parts[:2] == ["FIGURE", "flat"]:
                corner, mode, name, value = parts[2:]
                try:
                    runs.setdefault((corner, mode), {})[name] = float(value)
                except ValueError:
                    runs.setdefault((corner, mode), {})[name] = None
    return runs


def own_run(path, corners):
    """{corner: {"setup": slack, "hold": slack}} from a stage's timing report.

    The report holds one end-format hold section per path group and corner,
    in the order of the corners, ahead of the skew report, and then the
    worst full paths, each tagged with its corner.
    """
    own = {corner: {} for corner in corners}
    if not path.is_file():
        return None
    text = path.read_text(errors="replace")

    head = text.split("\nClock ", 1)[0]
    sections = re.findall(r"min_delay/hold group (\S+)\n(.*?)(?=\nmin_delay/hold group |\Z)", head, re.S)
    index = 0
    seen = set()
    for group, body in sections:
        if group in seen:
            index += 1
            seen = set()
        seen.add(group)
        slacks = [float(value) for value in SLACK.findall(body)]
        if index < len(corners) and slacks:
            corner = own[corners[index]]
            corner["hold"] = min(slacks + [corner.get("hold", float("inf"))])

    for block in text.split("\nStartpoint: ")[1:]:
        kind = re.search(r"Path Type: (max|min)", block)
        corner = re.search(r"Corner: (\S+)", block)
        slack = re.search(r"(-?\d+(?:\.\d+)?)\s+slack \(", block)
        if kind and corner and slack and kind.group(1) == "max" and corner.group(1) in own:
            entry = own[corner.group(1)]
            entry["setup"] = min(float(slack.group(1)), entry.get("setup", float("inf")))
    return own


def cell(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, type=pathlib.Path, help="folder of the flat runs' logs")
    parser.add_argument("--level", default="mipg")
    parser.add_argument("--own", required=True, type=pathlib.Path, help="the level's own timing report")
    parser.add_argument("--partition-own", type=pathlib.Path, help="the partition's own timing report")
    parser.add_argument("--corners", default="ss ff", help="corners of the own runs, in their order")
    parser.add_argument("--setup-modes", default="func",
                        help="modes whose clocks the own runs share; setup in the others has no counterpart")
    args = parser.parse_args()

    runs = flat_figures(args.flat, args.level)
    if not runs:
        print(f"flat_compare: no flat runs of {args.level} in {args.flat}")
        return 1
    corners = args.corners.split()
    own = own_run(args.own, corners)
    partition_own = own_run(args.partition_own, corners) if args.partition_own else None
    if own is None:
        print(f"note: no own run at {args.own}")
    if args.partition_own and partition_own is None:
        print(f"note: no partition run at {args.partition_own}")

    instances = sorted({name[: -len("_hold_wns_ps")] for figures in runs.values() for name in figures
                        if name.endswith("_hold_wns_ps") and name != "boundary_hold_wns_ps"})

    def label(path):
        return f"{path.parent.parent.name} {path.parent.name}"

    rows = []
    for corner, mode in sorted(runs, key=lambda key: ("ss tt ff".split().index(key[0]), key[1])):
        figures = runs[(corner, mode)]
        level_own = dict((own or {}).get(corner, {}))
        part_own = dict((partition_own or {}).get(corner, {}))
        if mode not in args.setup_modes.split():
            level_own.pop("setup", None)
            part_own.pop("setup", None)
        checks = [("setup", figures.get("setup_wns_ps"), level_own.get("setup"), label(args.own)),
                  ("hold", figures.get("hold_wns_ps"), level_own.get("hold"), label(args.own))]
        if instances:
            checks.append(("boundary setup", figures.get("boundary_setup_wns_ps"), None, ""))
            checks.append(("boundary hold", figures.get("boundary_hold_wns_ps"), None, ""))
        for instance in instances:
            for kind in ("setup", "hold"):
                checks.append((f"{instance} {kind}", figures.get(f"{instance}_{kind}_wns_ps"), part_own.get(kind),
                               label(args.partition_own) if args.partition_own else ""))
        for name, flat, reference, source in checks:
            difference = None if flat is None or reference is None else flat - reference
            rows.append((corner, mode, name, flat, reference, difference, source if reference is not None else ""))

    print(f"Worst slack of the flat runs of {args.level} against the own runs (ps, difference = flat - own)")
    print(f"{'corner':<7}{'mode':<7}{'paths':<22}{'flat':>9}{'own':>9}{'difference':>12}  own run")
    for corner, mode, name, flat, reference, difference, source in rows:
        print(f"{corner:<7}{mode:<7}{name:<22}{cell(flat):>9}{cell(reference):>9}{cell(difference):>12}  {source}")

    # Hold left inside each partition instance, at its worst corner and mode
    for instance in instances:
        worst = None
        for (corner, mode), figures in runs.items():
            flat = figures.get(f"{instance}_hold_wns_ps")
            if flat is not None and (worst is None or flat < worst[0]):
                worst = (flat, corner, mode)
        if worst is None:
            continue
        flat, corner, mode = worst
        alone = (partition_own or {}).get(corner, {}).get("hold")
        change = "" if alone is None else f", {flat - alone:+.1f} ps against the partition alone ({alone:.1f} ps)"
        print(f"hold margin in {instance}: {flat:.1f} ps at {corner} {mode}{change}")
        print(f"FIGURE flat_compare {instance}_hold_margin_ps {flat:.1f}")
        if alone is not None:
            print(f"FIGURE flat_compare {instance}_hold_change_ps {flat - alone:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
