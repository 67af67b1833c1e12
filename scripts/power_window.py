"""Activity window of a testbench run, in ps, from its FIGURE lines.

usage: python3 scripts/power_window.py LOG NAME

Prints 'START END' for FIGURE NAME_start_ns and NAME_end_ns. It fails when
the run did not finish with a BENCH verdict or lacks either line, for
example on a log of another run:

    python3 scripts/power_window.py build/own/power/idle.log workload
"""

import re
import sys


def window(log, name):
    figures = {}
    verdict = None
    with open(log) as text:
        for line in text:
            match = re.match(r"FIGURE (\w+) ([-\d.]+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            if line.startswith("BENCH "):
                verdict = line.strip()
    if verdict is None:
        raise ValueError(f"{log} has no BENCH verdict, so the run did not finish")
    try:
        start, end = figures[f"{name}_start_ns"], figures[f"{name}_end_ns"]
    except KeyError as missing:
        raise ValueError(f"{log} has no FIGURE {missing.args[0]}") from None
    if end <= start:
        raise ValueError(f"{log}: window {start} to {end} ns is empty")
    return round(start * 1000), round(end * 1000), verdict


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 1
    try:
        start, end, _ = window(argv[1], argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    print(start, end)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
