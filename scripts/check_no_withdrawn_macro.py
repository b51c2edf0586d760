#!/usr/bin/env python3
import re
import sys

WITHDRAWN = ["fakeram7_256x256"]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main(paths):
    if not paths:
        print("check_no_withdrawn_macro: no netlist given", file=sys.stderr)
        return 2
    found = 0
    for path in paths:
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            print(f"check_no_withdrawn_macro: {error}", file=sys.stderr)
            return 2
        for name in WITHDRAWN:
            # a cell reference is the master name followed by an instance name
            for match in re.finditer(r"(?<![\w$\\])" + name + r"\s+(\\\S+|[\w$]+)", text):
                line = text.count("\n", 0, match.start()) + 1
                print(f"{path}:{line}: instance {match.group(1)} of withdrawn {name}")
                found += 1
    if found:
        print(f"FAIL: {found} instance(s) of withdrawn macros")
        return 1
    print(f"PASS: no withdrawn macro in {len(paths)} netlist(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
