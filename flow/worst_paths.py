import pathlib
import re
import sys

PATH_COUNT = 5

# Times in the reports are in ns.
number = re.compile(r"^-?\d+(\.\d+)?$")
pin_row = re.compile(r"^[\^v] (\S+) \(([^()]+)\)$")
header = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
slack_text = re.compile(r"^slack \((MET|VIOLATED)\)$")


class ReportError(Exception):
    pass


# ROWS
# A row is its leading numbers (fanout, cap, slew, delay, time, each column only where it
# applies) and its description.
def split_row(line):
    words = line.split()
    count = 0
    while count < len(words) and number.match(words[count]):
        count += 1
    return words[:count], " ".join(words[count:])


# PATH BLOCKS
def parse_path(lines, where):
    fields = {}
    index = 0
    while index < len(lines) and lines[index].strip():
        line = lines[index]
        match = header.match(line)
        if match:
            key, value = match.groups()
            if key in ("Startpoint", "Endpoint"):
                value = value.split(" (")[0]
            fields[key] = value.strip()
        elif not line.startswith(" ") or not line.strip().startswith("("):
            raise ReportError(f"{where}: unexpected line in the path header: {line.strip()}")
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if not fields.get(key):
            raise ReportError(f"{where}: no {key} in the path header")
    start = fields["Startpoint"]
    end = fields["Endpoint"]

    # Arrival rows, from below the column header to the data arrival time, then the
    # required time and the slack.
    rows = []
    arrival_seen = False
    slack = None
    for line in lines[index:]:
        if not line.strip() or line.startswith("Fanout") or set(line.strip()) == {"-"}:
            continue
        numbers, text = split_row(line)
        if not numbers:
            raise ReportError(f"{where}: unreadable row: {line.strip()}")
        if slack is not None:
            raise ReportError(f"{where}: row after the slack: {line.strip()}")
        if not arrival_seen:
            if text == "data arrival time":
                arrival_seen = True
            else:
                rows.append((numbers, text))
        elif slack_text.match(text) and len(numbers) == 1:
            slack = float(numbers[0])
    if not arrival_seen:
        raise ReportError(f"{where}: no data arrival time")
    if slack is None:
        raise ReportError(f"{where}: no slack")

    # Launch point. An input port's path also shows the clock tree to the pin that its input
    # delay refers to, so the search starts below the input external delay.
    first = 0
    for position, (numbers, text) in enumerate(rows):
        if text.endswith("input external delay"):
            first = position + 1
    launch = None
    for position in range(first, len(rows)):
        match = pin_row.match(rows[position][1])
        if match and (match.group(1) == start or match.group(1).startswith(start + "/")):
            launch = position
            break
    if launch is None or launch == len(rows) - 1:
        raise ReportError(f"{where}: launch point of {start} not found")

    # Endpoint and the stages between. A stage is a driving pin, so the launching flop's
    # clock-to-output arc counts and the input port does not.
    match = pin_row.match(rows[-1][1])
    if not match or not (match.group(1) == end or match.group(1).startswith(end + "/")):
        raise ReportError(f"{where}: the last arrival row is not at the endpoint {end}")
    end_pin = match.group(1)
    stages = 0
    for numbers, text in rows[launch + 1:-1]:
        if not pin_row.match(text):
            raise ReportError(f"{where}: unexpected row in the data path: {text}")
        if len(numbers) == 5:
            stages += 1

    start_pin = start
    if launch + 1 < len(rows) - 1:
        match = pin_row.match(rows[launch + 1][1])
        if match.group(1).startswith(start + "/"):
            start_pin = match.group(1)

    return {
        "slack": slack,
        "start": start_pin,
        "end": end_pin,
        "stages": stages,
        "group": fields["Path Group"],
        "type": fields["Path Type"],
    }


def read_report(path, path_type):
    if not path.is_file():
        raise ReportError(f"{path}: no such report")
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise ReportError(f"{path}: no path in the report")
    if any(line.strip() for line in lines[:starts[0]]):
        raise ReportError(f"{path}: text before the first path")
    paths = []
    for number_in_file, (first, last) in enumerate(zip(starts, starts[1:] + [len(lines)]), 1):
        found = parse_path(lines[first:last], f"{path}, path {number_in_file}")
        if found["type"] != path_type:
            raise ReportError(f"{path}, path {number_in_file}: path type {found['type']}, "
                              f"expected {path_type}")
        paths.append(found)
    return paths


# TABLE
def literal(name):
    return f"``{name}``"


def table(paths):
    heading = ["slack (ps)", "startpoint", "endpoint", "stages", "path group"]
    body = [[f"{1000 * found['slack']:.1f}", literal(found["start"]), literal(found["end"]),
             str(found["stages"]), found["group"]] for found in paths]
    widths = [max(len(row[column]) for row in [heading] + body) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)

    def line(row, aligned):
        cells = [cell.rjust(width) if column in aligned else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    text = [rule, line(heading, ()), rule]
    text += [line(row, (0, 3)) for row in body]
    text.append(rule)
    return "\n".join(text)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py SIGNOFF_OUT")
    timing = pathlib.Path(sys.argv[1]) / "timing"
    if not timing.is_dir():
        sys.exit(f"worst_paths: {timing} is no folder")
    modes = sorted(entry for entry in timing.iterdir() if entry.is_dir())
    if not modes:
        sys.exit(f"worst_paths: no mode folder in {timing}")

    # Every report is read before anything is printed.
    sections = []
    try:
        for mode in modes:
            for corner, check, path_type in (("SS", "setup", "max"), ("FF", "hold", "min")):
                paths = read_report(mode / corner / f"{check}.rpt", path_type)
                paths.sort(key=lambda found: found["slack"])
                sections.append((f"{mode.name} mode, {check} at {corner}:", paths[:PATH_COUNT]))
    except (ReportError, OSError, UnicodeDecodeError) as problem:
        sys.exit(f"worst_paths: {problem}")

    print("\n\n".join(f"{title}\n\n{table(paths)}" for title, paths in sections))


if __name__ == "__main__":
    main()
