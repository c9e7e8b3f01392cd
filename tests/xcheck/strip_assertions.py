#!/usr/bin/env python3
"""Copy RTL files without their concurrent assertions."""

import re
import sys
from pathlib import Path

START = re.compile(r"(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\s*\(")


def strip(text):
    out = []
    position = 0
    removed = 0
    while True:
        match = START.search(text, position)
        if not match:
            break
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find(";", index) + 1
        if depth != 0 or end == 0 or text[index + 1:end - 1].strip():
            raise ValueError(f"cannot find the end of the assertion at offset {match.start()}")
        out.append(text[position:match.start()])

        # Keep the line count, so that compiler messages point at the original lines
        out.append("\n" * text[match.start():end].count("\n"))
        position = end
        removed += 1
    out.append(text[position:])
    return "".join(out), removed


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: strip_assertions.py OUTDIR FILE...")
    outdir = Path(sys.argv[1])
    names = [Path(name) for name in sys.argv[2:]]

    # Refuse two sources of one name, which would share a copy
    seen = {}
    for name in names:
        if name.name in seen:
            raise SystemExit(f"strip_assertions: {seen[name.name]} and {name} have the same file name")
        seen[name.name] = name

    outdir.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in names:
        try:
            text, removed = strip(name.read_text())
        except (OSError, ValueError) as error:
            raise SystemExit(f"strip_assertions: {name}: {error}")
        (outdir / name.name).write_text(text)
        total += removed
    print(f"strip_assertions: {len(names)} files copied to {outdir}, {total} assertions removed")


if __name__ == "__main__":
    main()
