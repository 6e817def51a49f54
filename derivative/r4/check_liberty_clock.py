#!/usr/bin/env python3
import re
import sys


def arcs(text):
    """Yield (pin, timing type, first rise value) for every clock tree path arc."""
    pin = None
    for line_number, line in enumerate(text.splitlines(), 1):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*timing_type\s*:\s*(\w+_clock_tree_path)\s*;', line)
        if match:
            kind = match.group(1)
            rest = text.splitlines()[line_number:line_number + 4]
            values = re.search(r'cell_rise.*?values\("([^"]+)"\)', " ".join(rest))
            if not values:
                raise SystemExit(f"check_liberty_clock: no cell_rise table after line {line_number}")
            yield pin, kind, float(values.group(1).split(",")[0])


def main():
    view, limit = sys.argv[1], float(sys.argv[2])
    with open(view) as handle:
        found = list(arcs(handle.read()))
    latest = [arc for arc in found if arc[1] == "max_clock_tree_path"]
    if not latest:
        print(f"check_liberty_clock: FAIL, {view} has no max_clock_tree_path arc")
        return 1
    failed = 0
    for pin, kind, value in found:
        print(f"check_liberty_clock: {pin:10s} {kind:20s} {value:7.1f} ps")
    for pin, kind, value in latest:
        if value > limit:
            print(f"check_liberty_clock: FAIL, {pin} {kind} {value:.1f} ps over {limit:.0f} ps")
            failed = 1
    if not failed:
        print(f"check_liberty_clock: pass, every max_clock_tree_path at most {limit:.0f} ps")
    return failed


if __name__ == "__main__":
    sys.exit(main())
