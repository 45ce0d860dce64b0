#!/usr/bin/env python3
# ==========================================================================
# listed_misses.py   Own check results against the listed misses
# ==========================================================================

import argparse
import re
import sys


def arguments():
    parser = argparse.ArgumentParser(
        prog="listed_misses.py",
        description="Pass a check's log only when every failed item is a "
                    "listed miss of that check and every listed miss still "
                    "fails.")
    parser.add_argument("check", help="name of the check, as in its FAIL lines")
    parser.add_argument("log", help="the check's output")
    parser.add_argument("status", type=int, help="the check's exit status")
    parser.add_argument("--misses", default="tests/misses.txt",
                        help="lines of CHECK | PATTERN | REASON")
    return parser.parse_args()


def read_misses(path, check):
    misses = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 3 or not all(fields):
                raise SystemExit(f"{path}:{number}: expected CHECK | PATTERN | REASON")
            if fields[0] == check:
                misses.append((re.compile(fields[1]), fields[2]))
    return misses


def main():
    args = arguments()
    misses = read_misses(args.misses, args.check)
    with open(args.log) as handle:
        failed = [line.strip() for line in handle
                  if line.startswith(f"FAIL {args.check}:")]

    problems = []
    seen = set()
    for line in failed:
        hits = [index for index, (pattern, _) in enumerate(misses)
                if pattern.search(line)]
        if hits:
            seen.update(hits)
            print(f"listed miss: {line} ({misses[hits[0]][1]})")
        else:
            problems.append(f"not listed: {line}")
    for index, (pattern, reason) in enumerate(misses):
        if index not in seen:
            problems.append(f"listed miss no longer fails, take it off the "
                            f"list: {pattern.pattern}")
    if args.status != 0 and not failed:
        problems.append(f"{args.check} ended with status {args.status} "
                        f"and no failed item")

    for problem in problems:
        print(f"FAIL listed_misses: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"CHECK listed_misses {verdict} ({len(failed)} failed items, "
          f"{len(misses)} listed)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
