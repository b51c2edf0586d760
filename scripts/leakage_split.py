#!/usr/bin/env python3
"""Split a netlist's standard-cell leakage by threshold flavour, from Liberty at one corner.

    leakage_split.py LIBERTY_DIR CORNER NETLIST

Each cell's leakage is the mean of its Liberty leakage_power values on VDD over its states,
so the split is an estimate: sign-off's power check weighs the states by the simulated
activity and adds the macros. Taps, fill and decap cells are left out; any other master
without a leakage value in the corner's files stops the script.
"""
import collections
import glob
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
CELL = re.compile(r"\n  cell \((\S+)\) \{(.*?)\n  \}", re.DOTALL)
LEAKAGE = re.compile(r"leakage_power \(\) \{\s*value : ([-\d.eE+]+);[^}]*?related_pg_pin : VDD;")
UNIT = re.compile(r'leakage_power_unit\s*:\s*"1(pW|nW|uW)"')
TO_MW = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3}
STANDARD = "_ASAP7_75t_"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_liberty(directory, corner):
    paths = sorted(glob.glob(f"{directory}/asap7sc7p5t_*_{corner}_nldm_*.lib*"))
    if not paths:
        sys.exit(f"leakage_split: no Liberty file for {corner} in {directory}")
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        unit = UNIT.search(text)
        if unit is None:
            sys.exit(f"leakage_split: no leakage_power_unit in {path}")
        for cell in CELL.finditer(text):
            values = [float(value) for value in LEAKAGE.findall(cell.group(2))]
            if values:
                leakage[cell.group(1)] = sum(values) / len(values) * TO_MW[unit.group(1)]
    return leakage


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: leakage_split.py LIBERTY_DIR CORNER NETLIST")
    leakage = read_liberty(sys.argv[1], sys.argv[2])
    try:
        with open(sys.argv[3]) as netlist:
            masters = collections.Counter(INSTANCE.findall(netlist.read()))
    except OSError as error:
        sys.exit(f"leakage_split: cannot read the netlist: {error}")
    split = collections.defaultdict(lambda: [0, 0.0])
    for master, count in masters.items():
        if STANDARD not in master or master.startswith(PHYSICAL):
            continue
        if master not in leakage:
            sys.exit(f"leakage_split: {master} has no leakage value at {sys.argv[2]}")
        flavour = FLAVOURS.get(master.rsplit("_", 1)[1])
        if flavour is None:
            sys.exit(f"leakage_split: {master} has no known threshold flavour")
        split[flavour][0] += count
        split[flavour][1] += count * leakage[master]
    if not split:
        sys.exit("leakage_split: no standard cell in the netlist")
    for flavour in ("LVT", "RVT", "SLVT"):
        count, power = split.get(flavour, (0, 0.0))
        print(f"{flavour:5} {count:7d} cells {power:.4f} mW")
    print(f"total {sum(v[0] for v in split.values()):7d} cells {sum(v[1] for v in split.values()):.4f} mW")


if __name__ == "__main__":
    main()
