#!/usr/bin/env python3
# Self-test runner: a check must fail on a bad input with the expected message

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", required=True, help="regular expression the failing check must print")
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("SELFTEST FAIL: no command")
        sys.exit(1)

    print(f"SELFTEST: {' '.join(command)}")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(args.log, "w") as log:
        log.write(result.stdout)
    matches = [line for line in result.stdout.splitlines() if re.search(args.expect, line)]

    if result.returncode == 0:
        print(result.stdout[-3000:])
        print("SELFTEST FAIL: the check passed a bad input")
        sys.exit(1)
    if not matches:
        print(result.stdout[-3000:])
        print(f"SELFTEST FAIL: the check failed (code {result.returncode}) without printing /{args.expect}/")
        sys.exit(1)
    print(f"SELFTEST: the check failed with code {result.returncode}: {matches[0].strip()}")
    print("SELFTEST PASS")


if __name__ == "__main__":
    main()
