"""Copy a DEF with one pin mirrored to the opposite edge, as a bad input for the floorplan check.

usage: python3 scripts/move_pin.py IN.def OUT.def PIN

It fails when the DEF has no DIEAREA or no placed pin of that name, for example:

    python3 scripts/move_pin.py build/mipg/place/mipg.def /tmp/out.def no_such_pin
"""

import re
import sys


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 1
    source, target, pin = argv[1:]
    with open(source) as text:
        lines = text.readlines()
    die = next((re.findall(r"-?\d+", line) for line in lines if line.startswith("DIEAREA")), None)
    if not die:
        print(f"FAIL: {source} has no DIEAREA")
        return 1
    x_low, y_low, x_high, y_high = (int(value) for value in die[:4])

    inside = False
    moved = False
    for number, line in enumerate(lines):
        if re.match(rf"\s*- {re.escape(pin)} \+ NET ", line):
            inside = True
        elif inside and re.match(r"\s*- ", line):
            break
        elif inside and "PLACED" in line:
            match = re.search(r"PLACED \( (-?\d+) (-?\d+) \) (\w+)", line)
            x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
            if y in (y_low, y_high) or orient in ("N", "S"):
                y = y_low + y_high - y
                orient = {"N": "S", "S": "N"}.get(orient, orient)
            else:
                x = x_low + x_high - x
                orient = {"E": "W", "W": "E"}.get(orient, orient)
            lines[number] = line[: match.start()] + f"PLACED ( {x} {y} ) {orient}" + line[match.end():]
            moved = True
            break
    if not moved:
        print(f"FAIL: no placed pin {pin} in {source}")
        return 1
    with open(target, "w") as text:
        text.writelines(lines)
    print(f"{pin} mirrored to the opposite edge in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
