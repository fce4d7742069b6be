#!/usr/bin/env python3
# Four-state check of the top's control outputs

import argparse
import re
import subprocess
import sys
from pathlib import Path

BENCH = "tests/xcheck/cie_xcheck_tb.v"
BENCH_TOP = "cie_xcheck_tb"
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+[a-z]*s\)$")


def fail(text):
    print(f"XCHECK FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--replace", nargs="*", default=[],
                        help="files that stand in for the RTL files of the same name")
    parser.add_argument("--out", default="build/h_checks/xcheck")
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    # Collect the RTL, with the stand-ins in place of their originals
    rtl = Path(args.rtl)
    files = sorted(rtl.glob("*.v")) + sorted((rtl / "macro").glob("*.v"))
    if not files:
        fail(f"no RTL under {rtl}")
    for name in args.replace:
        path = Path(name)
        if not path.exists():
            fail(f"missing stand-in {path}")
        matches = [index for index, original in enumerate(files) if original.name == path.name]
        if len(matches) != 1:
            fail(f"{path.name} replaces no RTL file")
        files[matches[0]] = path
        print(f"XCHECK: {path} stands in for {rtl / path.name}")
    if not Path(BENCH).exists():
        fail(f"missing bench {BENCH}")

    # Compile
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", BENCH_TOP,
               f"-P{BENCH_TOP}.CYCLES={args.cycles}", f"-P{BENCH_TOP}.SEED={args.seed}",
               BENCH] + [str(path) for path in files]
    print(f"XCHECK: compiling {len(files)} RTL files with the bench")
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(f"iverilog stopped with code {result.returncode}")

    # Simulate, printing the bench's progress as it runs
    print(f"XCHECK: simulating {args.cycles} core cycles, seed {args.seed}")
    log = open(out / "simulation.log", "w")
    process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    verdicts = []
    unknowns = []
    stray = []
    for line in process.stdout:
        log.write(line)
        line = line.rstrip("\n")
        if line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL"):
            verdicts.append(line)
            print(line)
        elif line.startswith("XCHECK: UNKNOWN"):
            unknowns.append(line)
            print(line)
        elif line.startswith("XCHECK: read"):
            continue
        elif line.startswith("XCHECK:"):
            print(line)
        elif FINISH.match(line):
            continue
        else:
            stray.append(line)
            print(f"unparsed: {line}")
    code = process.wait()
    log.close()

    # Judge
    if code != 0:
        fail(f"vvp stopped with code {code}")
    if stray:
        fail(f"{len(stray)} unparsed lines from the simulation, first: {stray[0]}")
    if len(verdicts) != 1:
        fail(f"the bench printed {len(verdicts)} verdicts")
    if unknowns:
        fail(f"{len(unknowns)} control output bits went unknown, first: {unknowns[0][16:]}")
    if not verdicts[0].startswith("XCHECK PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
