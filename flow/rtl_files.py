#!/usr/bin/env python3
"""RTL files of one level"""


import argparse
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\s*\(|[A-Za-z_\\][^\s(]*\s*\()", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "if",
            "else", "case", "begin", "end", "localparam", "parameter", "integer", "genvar",
            "for", "generate", "function", "task", "initial"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--stop", nargs="*", default=[])
    parser.add_argument("--cells", nargs="*", default=[], help="modules supplied from elsewhere")
    args = parser.parse_args()

    rtl = Path(args.rtl)
    found = []
    pending = [args.top]
    while pending:
        name = pending.pop()
        path = rtl / f"{name}.v"
        if path in found or name in args.stop or name in args.cells:
            continue
        if not path.exists():
            continue
        found.append(path)
        text = re.sub(r"//.*", "", path.read_text())
        for match in INSTANCE.finditer(text):
            if match.group(1) not in KEYWORDS:
                pending.append(match.group(1))
    print(" ".join(str(path) for path in sorted(found)))


if __name__ == "__main__":
    main()
