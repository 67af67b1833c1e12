"""Standard-cell power of mipg at full load, quarter load and idle, at TT (0.7 V, 25 C).

usage: python3 scripts/power_loads.py --dir DIR [--spef-top SPEF] [--spef-partition SPEF] [--cpus LIST]

DIR holds the DEF of each level that the netlists were written from, and a
SAIF and a run log for each of workload, quarter and idle, recorded over
the window that the testbench's FIGURE lines bound. The top and both
partition instances are analysed in OpenROAD on those DEFs, with extracted parasitics when SPEF files are given and parasitics
estimated from the placement otherwise, which marks every figure as an
estimate. SRAM power is reported apart. The check fails when idle exceeds
15% or quarter load 40% of full load, when a SAIF does not span its window,
or when activity is missing for a pin; for example a folder without runs:

    python3 scripts/power_loads.py --dir /tmp
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_window  # noqa: E402

RUNS = ("workload", "quarter", "idle")
LIMITS_PCT = {"idle": 15.0, "quarter": 40.0}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
SCOPE = "mipg_tb/dut"
MIN_ANNOTATED_PCT = 99.0
PARTITIONS = ("u_enc_l1", "u_enc_l23")


class CheckError(Exception):
    pass


def saif_duration_ps(path):
    with open(path) as text:
        head = text.read(4096)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", head)
    if not duration or not scale:
        raise CheckError(f"{path} has no DURATION or TIMESCALE")
    unit = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def names_for_sta(source, target):
    """Drop the escapes of '.' and '$' in instance and net names, which the layout's names carry plainly."""
    with open(source) as text, open(target, "w") as out:
        for line in text:
            out.write(line.replace("\\.", ".").replace("\\$", "$"))


def run_openroad(level, def_path, spef, runs, cpus, log):
    environment = dict(os.environ, LEVEL=level, DEF=def_path, SPEF=spef or "", RUNS=" ".join(runs))
    command = ["taskset", "-c", cpus, "openroad", "-no_splash", "-exit", "scripts/power.tcl"]
    with open(log, "w") as out:
        result = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT, timeout=3600)
    with open(log) as text:
        lines = text.read().splitlines()
    if result.returncode != 0:
        raise CheckError(f"power analysis of {level} ended with exit code {result.returncode}, see {log}")
    return lines


def parse_reports(lines, log):
    """Groups of each report: {(run, scope): {group: total W}}, with the annotation counts."""
    reports = {}
    parasitics = None
    current = None
    for line in lines:
        if line.startswith("PARASITICS"):
            parasitics = line.split(None, 1)[1]
        match = re.match(r"RUN (\w+) (\S+)", line)
        if match:
            current = (match.group(1), match.group(2))
            reports[current] = {"annotated": 0, "unannotated": None}
            continue
        match = re.match(r"(saif|unannotated)\s+(\d+)\s*$", line)
        if match and current:
            reports[current]["annotated" if match.group(1) == "saif" else "unannotated"] = int(match.group(2))
        if line.startswith("END "):
            current = None
            continue
        if current:
            match = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match:
                reports[current][match.group(1)] = float(match.group(5))
    if parasitics is None:
        raise CheckError(f"{log} does not say which parasitics it used")
    for key, groups in reports.items():
        missing = [group for group in CELL_GROUPS + ("Macro", "Total") if group not in groups]
        if missing:
            raise CheckError(f"{log}: the report of {key[0]} on {key[1]} lacks {missing}")
    return reports, parasitics


def main():
    parser = argparse.ArgumentParser(description="standard-cell power at three loads")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--spef-top")
    parser.add_argument("--spef-partition")
    parser.add_argument("--cpus", default="0-3")
    args = parser.parse_args()

    # Activity of each run over its window
    saifs = {}
    windows = {}
    for run in RUNS:
        log = os.path.join(args.dir, f"{run}.log")
        saif = os.path.join(args.dir, f"{run}.saif")
        if not os.path.isfile(log) or not os.path.isfile(saif):
            raise CheckError(f"missing {log} or {saif}")
        try:
            start, end, verdict = power_window.window(log, run)
        except ValueError as error:
            raise CheckError(str(error)) from None
        duration = saif_duration_ps(saif)
        if abs(duration - (end - start)) > 1000:
            raise CheckError(f"{saif} spans {duration / 1000:.1f} ns, but the window is {(end - start) / 1000:.1f} ns")
        windows[run] = (start / 1000, end / 1000)
        saifs[run] = os.path.join(args.dir, f"{run}.sta.saif")
        names_for_sta(saif, saifs[run])
        print(f"{run}: window {start / 1000:.1f} to {end / 1000:.1f} ns, activity over {duration / 1000:.1f} ns, run ended {verdict}")

    # Top and partition, one session each
    top_runs = []
    partition_runs = []
    for run in RUNS:
        top_runs += [run, saifs[run], SCOPE]
        for instance in PARTITIONS:
            partition_runs += [run, saifs[run], f"{SCOPE}/{instance}"]
    top_log = os.path.join(args.dir, "power_mipg.log")
    partition_log = os.path.join(args.dir, "power_mipg_enc.log")
    top, top_parasitics = parse_reports(
        run_openroad("mipg", os.path.join(args.dir, "mipg.def"), args.spef_top, top_runs, args.cpus, top_log), top_log)
    partition, partition_parasitics = parse_reports(
        run_openroad("mipg_enc", os.path.join(args.dir, "mipg_enc.def"), args.spef_partition, partition_runs,
                     args.cpus, partition_log), partition_log)
    estimate = "estimated" in top_parasitics or "estimated" in partition_parasitics
    print(f"parasitics: top {top_parasitics}, partition {partition_parasitics}")

    # Sums over the levels, in mW
    cells = {}
    macros = {}
    for run in RUNS:
        reports = [top[(run, SCOPE)]] + [partition[(run, f"{SCOPE}/{instance}")] for instance in PARTITIONS]
        for report in reports:
            if report["unannotated"] is None or not report["annotated"]:
                raise CheckError(f"{run}: the SAIF annotated no pin, or its count is missing")
        annotated = sum(report["annotated"] for report in reports)
        unannotated = sum(report["unannotated"] for report in reports)
        coverage = 100.0 * annotated / (annotated + unannotated)
        print(f"{run}: activity on {annotated} pins, {unannotated} without ({coverage:.2f}%)")
        if coverage < MIN_ANNOTATED_PCT:
            raise CheckError(f"{run}: activity on only {coverage:.2f}% of pins")
        cells[run] = 1e3 * sum(report[group] for report in reports for group in CELL_GROUPS)
        macros[run] = 1e3 * sum(report["Macro"] for report in reports)
        parts = ", ".join(f"{group} {1e3 * sum(report[group] for report in reports):.2f}" for group in CELL_GROUPS)
        print(f"{run}: standard cells {cells[run]:.2f} mW ({parts}), SRAMs {macros[run]:.2f} mW")

    if cells["workload"] <= 0:
        raise CheckError("full-load power is zero")
    mark = " (estimate)" if estimate else ""
    for run in RUNS:
        print(f"FIGURE power_{run}_mw {cells[run]:.2f}{mark}")
        print(f"FIGURE sram_power_{run}_mw {macros[run]:.2f}{mark}")
    shares = {run: 100.0 * cells[run] / cells["workload"] for run in LIMITS_PCT}
    for run, share in shares.items():
        print(f"FIGURE {run}_pct {share:.1f}{mark}")
    print(f"limit: idle at most {LIMITS_PCT['idle']:.0f}%, quarter load at most {LIMITS_PCT['quarter']:.0f}% of full load")
    return all(shares[run] <= LIMITS_PCT[run] for run in LIMITS_PCT)


if __name__ == "__main__":
    try:
        passed = main()
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR {error}")
        passed = False
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)
