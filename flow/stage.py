#!/usr/bin/env python3
"""Stage stamps of the flow

A stage is rerun when the content of its inputs or of the stage before it has changed, never because of file
dates, so a fresh checkout reuses a build folder whose inputs are unchanged.

    stage.py check STAMPS NAME PREVIOUS OUTPUT -- INPUT...   exit 0 when the stage is up to date
    stage.py write STAMPS NAME PREVIOUS OUTPUT -- INPUT...   record the stage as built
"""

import hashlib
import os
import sys


def digest(stamps, previous, inputs):
    text = hashlib.sha256()
    if previous != "none":
        path = os.path.join(stamps, previous)
        if not os.path.exists(path):
            return None
        text.update(open(path, "rb").read())
    for name in sorted(inputs):
        if not os.path.isfile(name):
            sys.exit(f"stage: input {name} is missing")
        text.update(name.encode() + b"\0")
        text.update(open(name, "rb").read())
    return text.hexdigest()


def main():
    if len(sys.argv) < 7 or sys.argv[6] != "--":
        sys.exit(__doc__)
    action, stamps, name, previous, output = sys.argv[1:6]
    inputs = sys.argv[7:]
    stamp = os.path.join(stamps, name)
    value = digest(stamps, previous, inputs)
    if action == "check":
        if value and os.path.exists(output) and os.path.exists(stamp) and open(stamp).read().strip() == value:
            print(f"stage {name}: inputs unchanged, kept")
            sys.exit(0)
        print(f"stage {name}: to be built")
        sys.exit(1)
    if action == "write":
        if value is None:
            sys.exit(f"stage {name}: the stamp of {previous} is missing")
        os.makedirs(stamps, exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
        print(f"stage {name}: stamped")
        return
    sys.exit(__doc__)


if __name__ == "__main__":
    main()
