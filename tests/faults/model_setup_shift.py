"""Deliberate test fault: one port's setup arc in a Liberty model moved by 20 ps

usage: model_setup_shift.py SOURCE.lib [TARGET.lib]
"""

import os
import re
import sys

PORT = "seed_valid"
CLOCK = "core_clk"
SHIFT_PS = 20.0
UNITS_PS = {"ps": 1.0, "ns": 1000.0}


def fail(message):
    sys.exit(f"model_setup_shift: {message}")


def group_end(lines, first):
    """Index of the line that closes the group opened on line first"""
    depth = 0
    for number in range(first, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return number
    fail(f"the group on line {first + 1} is not closed")


def shifted(text, shift):
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda found: f"{float(found.group(0)) + shift:.5f}", text)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    source = sys.argv[1]
    target = sys.argv[2] if len(sys.argv) == 3 else source
    print(f"model_setup_shift: reading {source}", flush=True)
    if not os.path.isfile(source):
        fail(f"{source} not found")
    with open(source) as text:
        lines = text.readlines()

    # Read the time unit, so that the shift is 20 ps whatever the model's unit
    unit = next((re.search(r'time_unit\s*:\s*"?(\d+)(ps|ns)"?', line) for line in lines if "time_unit" in line), None)
    if unit is None:
        fail(f"no time_unit in {source}")
    shift = SHIFT_PS / (float(unit.group(1)) * UNITS_PS[unit.group(2)])

    # Find the port's pin group
    start = next((number for number, line in enumerate(lines)
                  if re.match(rf'\s*pin\s*\(\s*"?{re.escape(PORT)}"?\s*\)\s*\{{', line)), None)
    if start is None:
        fail(f"no pin {PORT} in {source}")
    end = group_end(lines, start)

    # Move every constraint value of its setup arcs on the clock
    tables = 0
    number = start + 1
    while number < end:
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[number]):
            number += 1
            continue
        last = group_end(lines, number)
        arc = "".join(lines[number:last + 1])
        if re.search(rf'related_pin\s*:\s*"?{CLOCK}"?\s*;', arc) and re.search(r"timing_type\s*:\s*setup_\w+", arc):
            in_values = False
            for index in range(number, last + 1):
                line = lines[index]
                if "values" in line:
                    in_values = True
                    tables += 1
                if in_values:
                    lines[index] = re.sub(r'"[^"]*"', lambda found: shifted(found.group(0), shift), line)
                    in_values = ");" not in line
        number = last + 1
    if tables == 0:
        fail(f"no setup arc of {PORT} on {CLOCK} in {source}")
    print(f"model_setup_shift: moved {tables} setup tables of {PORT} on {CLOCK} by {SHIFT_PS:.0f} ps", flush=True)

    # Write beside the target and then rename, so that a linked or shared target file is replaced, not changed
    scratch = os.path.join(os.path.dirname(os.path.abspath(target)), f".{os.path.basename(target)}.fault")
    with open(scratch, "w") as out:
        out.writelines(lines)
    os.replace(scratch, target)
    print(f"model_setup_shift: wrote {target}", flush=True)


if __name__ == "__main__":
    main()
