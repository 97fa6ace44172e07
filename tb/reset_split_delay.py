#!/usr/bin/env python3
import argparse
import re
import sys

SET_FLOP = re.compile(r"^\\\$_DFF_[PN][PN]1_$")
CONSTANT = re.compile(r"^\d+'[bhdo][0-9a-fA-FxXzZ_]+$")
HEADER = re.compile(r"^  (\\\S+|\w+)\s+(\\\S+ |\w+)\s*(?:/\*.*\*/\s*)?\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
TOKEN = re.compile(r"\\\S+ |\d+'[bhdo][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*")
INDEX = re.compile(r"\s*\[[^\]]*\]")
OUTPUT_PINS = {"Y", "Q", "GCLK", "rd_out", "rdata_out"}


def stop(message):
    print(f"reset split delay: {message}")
    sys.exit(1)


# A pin expression is a net, a bit of a net, a constant or a concatenation of those.
def references(expression):
    found = []
    position = 0
    while True:
        match = TOKEN.search(expression, position)
        if not match:
            return found
        end = match.end()
        index = INDEX.match(expression, end)
        if index:
            end = index.end()
        if not CONSTANT.match(match.group(0)):
            key = match.group(0).strip()
            if index:
                key += " " + index.group(0).strip()
            found.append((match.start(), end, key))
        position = end


def net_of(expression):
    found = references(expression)
    return found[0][2] if len(found) == 1 else None


def read_cells(lines):
    cells = []
    current = None
    for number, line in enumerate(lines):
        if current is None:
            header = HEADER.match(line)
            if header:
                current = {"type": header.group(1), "name": header.group(2).strip(), "pins": []}
            continue
        if line == "  );":
            cells.append(current)
            current = None
            continue
        pin = PIN.match(line)
        if not pin:
            stop(f"line {number + 1} is not a pin connection: {line.strip()}")
        current["pins"].append((number, pin.group(1), pin.group(2)))
    return cells


def late_name(key, suffix):
    plain = re.sub(r"[\[\]: ]", "_", key.lstrip("\\")).rstrip("_")
    return f"\\{plain}_{suffix} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--delay-ns", default="0.030")
    parser.add_argument("--expect", type=int, help="number of reset synchronizers in the RTL")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.read().split("\n")
    cells = read_cells(lines)
    if not cells:
        stop(f"no cells in {arguments.netlist}")

    # SYNCHRONIZER OUTPUTS
    # The first flop of a reset synchronizer is set asynchronously and loads a constant. The
    # second loads the first, and its output is the raw synchronized reset.
    set_flops = [cell for cell in cells if SET_FLOP.match(cell["type"])]
    pins = {cell["name"]: {pin: expression for _, pin, expression in cell["pins"]} for cell in set_flops}
    first_outputs = {net_of(pins[cell["name"]]["Q"]) for cell in set_flops
                     if CONSTANT.match(pins[cell["name"]]["D"].strip())}
    raw = {}
    for cell in set_flops:
        connection = pins[cell["name"]]
        output = net_of(connection["Q"])
        if output and net_of(connection["D"]) in first_outputs:
            raw[output] = cell["name"]
    if not raw:
        stop("no reset synchronizer output in the netlist")
    if arguments.expect is not None and len(raw) != arguments.expect:
        stop(f"{len(raw)} reset synchronizer outputs in the netlist, {arguments.expect} in the RTL")

    # Aliases would hide readers from the count.
    for line in lines:
        if line.startswith("  assign "):
            for _, _, key in references(line[len("  assign "):]):
                if key in raw:
                    stop(f"{key} is aliased by '{line.strip()}'")

    # READERS
    readers = {key: [] for key in raw}
    for cell in cells:
        for number, pin, expression in cell["pins"]:
            if pin in OUTPUT_PINS:
                continue
            for start, end, key in references(expression):
                if key in readers:
                    readers[key].append((number, pin, start, end, cell))

    # DELAYED BRANCHES
    # Every reader takes the net through its own select between the net and a delayed copy. Split S
    # delays reader i when bit S/2 of i differs from bit 0 of S, so that over all splits every two
    # readers of a net see the reset in both orders. The run chooses S with +split.
    edits = {}
    declarations = [
        "  integer reset_split;",
        "  initial if (!$value$plusargs(\"split=%d\", reset_split)) reset_split = 0;",
    ]
    bits = 1
    text = "\n".join(lines)
    for key in sorted(raw):
        if not readers[key]:
            stop(f"{key} from {raw[key]} has no reader")
        bits = max(bits, (len(readers[key]) - 1).bit_length())
        late = late_name(key, "late")
        if late.strip() in text:
            stop(f"{late.strip()} is already a name in the netlist")
        declarations += [f"  wire {late};", f"  assign #{arguments.delay_ns} {late} = {key} ;"]
        print(f"{key} from {raw[key]}: {len(readers[key])} readers")
        for index, (number, pin, start, end, cell) in enumerate(readers[key]):
            branch = late_name(key, f"reader{index}")
            declarations += [f"  wire {branch};",
                             f"  assign {branch} = ((({index} >> (reset_split / 2)) ^ reset_split) & 1) ? {late} : {key} ;"]
            edits.setdefault(number, []).append((start, end, branch))
            print(f"  {index:4d} {cell['type']} {cell['name']} {pin}")

    for number, changes in edits.items():
        pin = PIN.match(lines[number])
        expression = pin.group(2)
        for start, end, late in sorted(changes, reverse=True):
            expression = expression[:start] + late + expression[end:]
        lines[number] = lines[number][:pin.start(2)] + expression + lines[number][pin.end(2):]

    first_cell = next(number for number, line in enumerate(lines) if HEADER.match(line))
    lines[first_cell:first_cell] = declarations
    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join(lines))
    print(f"splits {2 * bits}")


if __name__ == "__main__":
    main()
