#!/usr/bin/env python3
# Clock-path slew limits in the constraints

import argparse
import re
import sys
from pathlib import Path

# A clock-path slew limit needs a measurement of every clock-tree pin on the routed layout. The
# project sets none, so this check stops the run if one is added before that measurement exists.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    if not args.files:
        print("CLOCK SLEW FAIL: no constraint file given")
        sys.exit(1)

    found = []
    for name in args.files:
        path = Path(name)
        if not path.exists():
            print(f"CLOCK SLEW FAIL: missing {path}")
            sys.exit(1)

        # Join continued lines and drop comments
        text = re.sub(r"\\\n", " ", path.read_text())
        for number, line in enumerate(text.splitlines(), 1):
            command = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", command) and re.search(r"-clock_path\b", command):
                found.append(f"{path}:{number}")
        print(f"CLOCK SLEW: read {path}")

    if found:
        print(f"CLOCK SLEW FAIL: set_max_transition -clock_path in {', '.join(found)}, "
              "and no clock-tree slew measurement exists")
        sys.exit(1)
    print(f"CLOCK SLEW: no clock-path slew limit in {len(args.files)} files, so no measurement is needed")


if __name__ == "__main__":
    main()
