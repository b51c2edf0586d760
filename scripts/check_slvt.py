#!/usr/bin/env python3
import re
import sys

LIMIT = 0.32
STANDARD = "_ASAP7_75t_"
SLVT = "_ASAP7_75t_SL"
MACROS = ("fakeram", "fakeregfile")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")  # taps, and the flow's fill cells
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_slvt.py NETLIST")
    try:
        with open(sys.argv[1]) as netlist:
            text = netlist.read()
    except OSError as error:
        sys.exit(f"check_slvt: cannot read the netlist: {error}")

    # COUNT
    cells = [cell for cell in INSTANCE.findall(text) if cell != "module"]
    standard = [cell for cell in cells if STANDARD in cell and not cell.startswith(PHYSICAL)]
    slvt = [cell for cell in standard if cell.endswith(SLVT)]
    unknown = sorted({cell for cell in cells if STANDARD not in cell and not cell.startswith(MACROS)})
    if unknown:
        sys.exit(f"check_slvt: not a flat ASAP7 netlist, unknown cells: {', '.join(unknown[:10])}")
    if not standard:
        sys.exit(f"check_slvt: no standard cell in {sys.argv[1]}")

    # LIMIT
    share = len(slvt) / len(standard)
    print(f"check_slvt: {len(slvt)} SLVT of {len(standard)} standard cells, {100 * share:.1f}% "
          f"(limit {100 * LIMIT:.0f}%, without macros, taps and fill)")
    if share > LIMIT:
        sys.exit("check_slvt: FAIL, SLVT share above the limit")
    print("check_slvt: PASS")


if __name__ == "__main__":
    main()
