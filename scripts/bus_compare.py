#!/usr/bin/env python3
# ============================================================================
# bus_compare.py : planned long buses against the layout's bus plan
# ============================================================================

import argparse
import json
import re
import sys

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
EACH_PARTITION = " of each partition"
COLUMNS = {
    "Bus": "bus",
    "Width": "width",
    "Stations at the top": "top_stations",
    "Stations in each partition": "partition_stations",
    "Pin layers at the top": "pin_layers_top",
    "Pin layers in the partition": "pin_layers_partition",
    "Feedthroughs": "feedthroughs",
    "Cycles": "cycles",
}
LAYER = re.compile(r"\bM\d+\b")
PARTITION = re.compile(r"\bu_part\d+\b")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- plan table
def plain(text):
    text = re.sub(r"``([^`]*)``", r"\1", text)
    text = re.sub(r":\w+:`([^`]*)`", r"\1", text)
    return " ".join(text.replace("\\ ", "").split())


def section_lines(path, title):
    # Lines of the numbered section whose title ends with the given words
    with open(path) as handle:
        lines = handle.read().splitlines()
    heading = re.compile(r"^\d+(\.\d+)*\.?\s+" + re.escape(title) + r"\s*$")
    for index, line in enumerate(lines):
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if heading.match(line) and re.fullmatch(r"([-=~^])\1+", underline.strip()):
            level = underline.strip()[0]
            body = []
            for later, text in enumerate(lines[index + 2:], index + 2):
                following = lines[later + 1] if later + 1 < len(lines) else ""
                if (re.match(r"^\d+(\.\d+)*\.?\s+\S", text) and re.fullmatch(r"([-=~^])\1+", following.strip())
                        and (following.strip()[0] == level or following.strip()[0] == "=")):
                    break
                body.append(text)
            return body
    raise Unreadable(f"no section titled '{title}' in {path}")


def list_table(lines, path):
    # Rows of the one list-table in the section, each a list of cells
    starts = [index for index, line in enumerate(lines) if line.strip() == ".. list-table::"]
    if len(starts) != 1:
        raise Unreadable(f"{len(starts)} list-tables in the bus plan section of {path}, expected one")
    rows, header_rows = [], None
    for line in lines[starts[0] + 1:]:
        stripped = line.strip()
        if not stripped:
            continue
        if not line.startswith(" "):
            break
        option = re.match(r":header-rows:\s*(\d+)", stripped)
        if option:
            header_rows = int(option.group(1))
        elif stripped.startswith(":"):
            continue
        elif stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped == "-" and rows:
            rows[-1].append("")
        elif rows:
            rows[-1][-1] += " " + stripped
        else:
            raise Unreadable(f"unexpected line in the bus plan table of {path}: {stripped}")
    if header_rows != 1 or len(rows) < 2:
        raise Unreadable(f"the bus plan table of {path} needs one header row and at least one bus")
    return [[plain(cell) for cell in row] for row in rows]


def count(text, label):
    if text == "none":
        return 0
    match = re.match(r"^(\d[\d,]*)\b", text)
    if not match:
        raise Unreadable(f"{label} '{text}' is neither a count nor 'none'")
    return int(match.group(1).replace(",", ""))


def layers(text, label):
    if text == "none":
        return []
    found = LAYER.findall(text)
    rest = re.sub(r"\band\b|,", " ", LAYER.sub(" ", text)).strip()
    if not found or rest:
        raise Unreadable(f"{label} '{text}' is not a list of layers")
    return layer_order(found)


def layer_order(names):
    return sorted(set(names), key=lambda layer: (len(layer), layer))


def partitions(text, label):
    if text == "none":
        return []
    found = []
    for first, last in re.findall(r"\bu_part(\d+) to u_part(\d+)\b", text):
        found += [f"u_part{index}" for index in range(int(first), int(last) + 1)]
    listed = re.sub(r"\bu_part\d+ to u_part\d+\b", " ", text)
    found += PARTITION.findall(listed)
    rest = re.sub(r"\band\b|,", " ", PARTITION.sub(" ", listed)).strip()
    if not found or rest:
        raise Unreadable(f"{label} '{text}' is not a list of partitions")
    return sorted(set(found))


def cycles(text, label):
    match = re.fullmatch(r"(exactly |at most )?(\d+)( each way)?", text)
    if not match:
        raise Unreadable(f"{label} '{text}' is not 'exactly N', 'at most N' or 'N'")
    value = int(match.group(2))
    return (None if match.group(1) == "at most " else value), value


def read_plan(path, title):
    rows = list_table(section_lines(path, title), path)
    header = rows[0]
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise Unreadable(f"the bus plan table of {path} has no column {', '.join(missing)}")
    plan, faults, unread = {}, [], set()
    for row in rows[1:]:
        name = row[0].split(",")[0].strip()
        names = ([f"{name[:-len(EACH_PARTITION)]} of {partition}" for partition in PARTITIONS]
                 if name.endswith(EACH_PARTITION) else [name])
        if len(row) != len(header):
            faults.append(f"plan row '{row[0]}' has {len(row)} cells, the header {len(header)}")
            unread.update(names)
            continue
        cells = {COLUMNS[name]: value for name, value in zip(header, row) if name in COLUMNS}
        try:
            entry = dict(width=count(cells["width"], f"{name}: width"),
                         top_stations=count(cells["top_stations"], f"{name}: stations at the top"),
                         partition_stations=count(cells["partition_stations"], f"{name}: stations in each partition"),
                         pin_layers_top=layers(cells["pin_layers_top"], f"{name}: pin layers at the top"),
                         pin_layers_partition=layers(cells["pin_layers_partition"],
                                                     f"{name}: pin layers in the partition"),
                         feedthroughs=partitions(cells["feedthroughs"], f"{name}: feedthroughs"),
                         cycles=cycles(cells["cycles"], f"{name}: cycles"))
        except Unreadable as fault:
            faults.append(str(fault))
            unread.update(names)
            continue
        for each in names:
            if each in plan:
                faults.append(f"plan names {each} twice")
            plan[each] = entry
    return plan, faults, unread


# ---------------------------------------------------------------- layout
def station_total(entries, label):
    total = 0
    for entry in entries:
        match = re.search(r"\((\d+)\)$", str(entry))
        if not match:
            raise Unreadable(f"{label}: station entry '{entry}' has no count")
        total += int(match.group(1))
    return total


def read_layout(path):
    with open(path) as handle:
        try:
            data = json.load(handle)
        except ValueError as error:
            raise Unreadable(f"{path} is not JSON: {error}")
    buses = data.get("buses") if isinstance(data, dict) else None
    if not isinstance(buses, list) or not buses:
        raise Unreadable(f"no buses in {path}")
    layout, faults = {}, []
    for bus in buses:
        name = bus.get("bus") if isinstance(bus, dict) else None
        if not isinstance(name, str):
            faults.append(f"a bus in {path} has no name")
            continue
        if name in layout:
            faults.append(f"{name}: listed twice in {path}")
            continue
        wanted = ("width", "top_stations", "stations_per_partition", "partition_stations", "pin_layers_top",
                  "pin_layers_partition", "feedthroughs", "cycles")
        absent = [field for field in wanted if field not in bus]
        if absent:
            faults.append(f"{name}: no {', '.join(absent)} in {path}")
            continue
        try:
            spread = bus["cycles"]
            if not isinstance(spread, dict) or not all(isinstance(spread.get(key), int) for key in ("least", "most")):
                raise Unreadable(f"{name}: cycles {spread} without whole least and most counts")
            per_partition = bus["stations_per_partition"]
            if per_partition != station_total(bus["partition_stations"], name):
                raise Unreadable(f"{name}: {per_partition} stations per partition, but its list adds to "
                                 f"{station_total(bus['partition_stations'], name)}")
            layout[name] = dict(width=bus["width"], top_stations=station_total(bus["top_stations"], name),
                                partition_stations=per_partition,
                                pin_layers_top=layer_order(bus["pin_layers_top"]),
                                pin_layers_partition=layer_order(bus["pin_layers_partition"]),
                                feedthroughs=sorted(set(bus["feedthroughs"])),
                                cycles=(spread["least"], spread["most"]))
        except (Unreadable, TypeError) as fault:
            faults.append(str(fault))
    return data, layout, faults


# ---------------------------------------------------------------- compare
def text_of(value):
    if isinstance(value, list):
        return ", ".join(value) or "none"
    return str(value)


def differences(name, planned, measured):
    found = []
    for column, field in COLUMNS.items():
        if field in ("bus", "cycles"):
            continue
        if planned[field] != measured[field]:
            found.append(f"{name}: {column.lower()} planned {text_of(planned[field])}, "
                         f"layout {text_of(measured[field])}")
    exact, most = planned["cycles"]
    least_seen, most_seen = measured["cycles"]
    seen = str(most_seen) if least_seen == most_seen else f"{least_seen} to {most_seen}"
    if exact is not None and (least_seen, most_seen) != (exact, exact):
        found.append(f"{name}: cycles planned exactly {exact}, layout {seen}")
    if exact is None and most_seen > most:
        found.append(f"{name}: cycles planned at most {most}, layout {seen}")
    return found


def arguments():
    parser = argparse.ArgumentParser(description="Compare the planned long buses with the layout's bus plan.")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--section", default="Bus plan", help="title of the section that holds the table")
    parser.add_argument("--json", default="build/busplan/bus_plan.json")
    return parser.parse_args()


def main():
    options = arguments()
    try:
        plan, faults, unread = read_plan(options.plan, options.section)
        data, layout, layout_faults = read_layout(options.json)
    except (Unreadable, OSError, ValueError) as fault:
        print(f"FAIL    bus-compare: {fault}")
        sys.exit(1)
    faults += layout_faults
    source = f"run {data.get('run', 'not named')}, commit {data.get('commit', 'not named')}"
    print(f"plan:    {options.plan}, section {options.section}, {len(plan)} buses")
    print(f"layout:  {options.json}, {source}, {len(layout)} buses")

    found = []
    for name in plan:
        if name in layout:
            found += differences(name, plan[name], layout[name])
        elif not any(fault.startswith(name + ":") for fault in layout_faults):
            found.append(f"{name}: planned, but not in the layout's bus plan")
    found += [f"{name}: in the layout's bus plan, but not planned" for name in layout
              if name not in plan and name not in unread]

    for name in plan:
        if name in layout and not any(line.startswith(name + ":") for line in found):
            measured = layout[name]
            least, most = measured["cycles"]
            spread = str(most) if least == most else f"{least} to {most}"
            print(f"MATCH   {name}: stations {measured['top_stations']} + {measured['partition_stations']}, "
                  f"pins {text_of(measured['pin_layers_top'])} / {text_of(measured['pin_layers_partition'])}, "
                  f"feedthroughs {text_of(measured['feedthroughs'])}, cycles {spread}")
    for line in faults:
        print(f"FAIL    unreadable: {line}")
    for line in found:
        print(f"FAIL    differ: {line}")
    if faults or found:
        print(f"FAIL    bus-compare: {len(found)} differences, {len(faults)} unreadable")
        sys.exit(1)
    print(f"PASS    bus-compare: {len(plan)} buses as planned")


if __name__ == "__main__":
    main()
