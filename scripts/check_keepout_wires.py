#!/usr/bin/env python3
import argparse
import re
import sys

LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(def_path):
    """Yields (net, layer, [points]) for every routed piece of the NETS section."""
    net = None
    in_nets = False
    with open(def_path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                return
            if not in_nets:
                continue
            if text.startswith("- "):
                net = text.split()[1]
                continue
            match = re.match(r"\+?\s*(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)", text.lstrip("+ "))
            if not match:
                continue
            layer, rest = match.groups()
            points = []
            last_x = last_y = None
            for raw_x, raw_y in POINT.findall(rest.split("RECT")[0]):
                x = last_x if raw_x == "*" else int(raw_x)
                y = last_y if raw_y == "*" else int(raw_y)
                points.append((x, y))
                last_x, last_y = x, y
            yield net, layer, points
    raise SystemExit("check_keepout_wires: FAIL, no END NETS in %s" % def_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--keepout-um", type=float, default=24.0)
    arguments = parser.parse_args()

    die = None
    units = None
    with open(arguments.def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
                break
    if die is None or units is None:
        print("check_keepout_wires: FAIL, no UNITS or DIEAREA in %s" % arguments.def_file)
        return 1
    keepout_x = die[0] - arguments.keepout_um * units
    keepout_y = die[1] - arguments.keepout_um * units

    routed = 0
    intruders = []
    for net, layer, points in segments(arguments.def_file):
        routed += 1
        if layer not in LOW_LAYERS or not points:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        if max(xs) > keepout_x and max(ys) > keepout_y:
            intruders.append((net, layer, min(xs) / units, min(ys) / units))
    if routed == 0:
        print("check_keepout_wires: FAIL, no routed signal wire in %s" % arguments.def_file)
        return 1
    print("check_keepout_wires: %d routed pieces read, keep-out from (%.3f, %.3f) um" % (routed, keepout_x / units, keepout_y / units))
    for net, layer, x, y in intruders[:10]:
        print("check_keepout_wires: %s on %s at (%.3f, %.3f) um" % (net, layer, x, y))
    if intruders:
        print("check_keepout_wires: FAIL, %d pieces below M6 in the keep-out" % len(intruders))
        return 1
    print("check_keepout_wires: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
