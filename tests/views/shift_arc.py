#!/usr/bin/env python3
import re
import sys


def main():
    source, target, pin, kind, shift = sys.argv[1:6]
    shift = float(shift)
    with open(source) as handle:
        lines = handle.read().split("\n")

    # Every one-line table of the pin's arc of that timing type moves by the shift.
    current_pin = None
    in_arc = False
    shifted = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            current_pin = match.group(1)
        if re.match(r"\s*timing\s*\(\s*\)", line):
            in_arc = False
        if current_pin == pin and re.match(rf"\s*timing_type\s*:\s*{kind}\s*;", line):
            in_arc = True
        if in_arc and "values(" in line:
            def moved(values):
                numbers = [float(value) + shift for value in values.group(1).split(",")]
                return 'values("' + ",".join(f"{value:g}" for value in numbers) + '")'
            lines[number] = re.sub(r'values\("([^"]+)"\)', moved, line)
            shifted += 1

    if not shifted:
        raise SystemExit(f"shift_arc: no {kind} arc of pin {pin} in {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"shift_arc: {shifted} tables of {pin} {kind} moved by {shift:g} ps")


if __name__ == "__main__":
    main()
