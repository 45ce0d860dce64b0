#!/usr/bin/env python3
# ==========================================================================
# pin_compare.py   Abstract pins against an earlier release
# ==========================================================================

import argparse
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, Verdict, need_file, read_lef, run_main

EPSILON = 0.0005


def arguments():
    parser = argparse.ArgumentParser(
        prog="pin_compare.py",
        description="Compare the outline and every pin of a block abstract "
                    "with those of an earlier abstract, so that a new "
                    "release can take the old one's place in the row.")
    parser.add_argument("--lef", required=True, help="new abstract")
    parser.add_argument("--reference", required=True,
                        help="earlier abstract, a file or REVISION:PATH")
    parser.add_argument("--macro", default="omp", help="block macro")
    return parser.parse_args()


def reference_file(reference, work):
    if os.path.exists(reference):
        return reference
    if ":" not in reference:
        raise CheckError(f"{reference} is neither a file nor REVISION:PATH")
    result = subprocess.run(["git", "show", reference], capture_output=True,
                            text=True)
    if result.returncode != 0:
        raise CheckError(f"git show {reference} failed: "
                         f"{result.stderr.strip()}")
    path = os.path.join(work, "reference.lef")
    with open(path, "w") as handle:
        handle.write(result.stdout)
    return path


def macro_of(path, name):
    macros = read_lef([path]).macros
    if name not in macros:
        raise CheckError(f"{path} has no macro {name}")
    macro = macros[name]
    if macro.width is None or not macro.pins:
        raise CheckError(f"macro {name} in {path} has no size or no pins")
    return macro


def shapes(pin):
    return sorted((layer, round(x1, 3), round(y1, 3), round(x2, 3),
                   round(y2, 3)) for layer, x1, y1, x2, y2 in pin.shapes)


def main():
    args = arguments()
    verdict = Verdict("pin_compare")
    need_file(args.lef, "abstract")
    with tempfile.TemporaryDirectory() as work:
        new = macro_of(args.lef, args.macro)
        old = macro_of(reference_file(args.reference, work), args.macro)

    # Outline
    verdict.expect(abs(new.width - old.width) < EPSILON
                   and abs(new.height - old.height) < EPSILON,
                   f"outline {new.width} x {new.height} um as before",
                   f"outline {new.width} x {new.height} um, was "
                   f"{old.width} x {old.height} um")

    # Pin names and order
    missing = sorted(set(old.pins) - set(new.pins))
    added = sorted(set(new.pins) - set(old.pins))
    verdict.expect(not missing, f"all {len(old.pins)} earlier pins present",
                   f"{len(missing)} pins missing, first {missing[:5]}")
    verdict.expect(not added, "no pin added",
                   f"{len(added)} pins added, first {added[:5]}")
    common = [name for name in old.pins if name in new.pins]
    verdict.expect(list(old.pins) == list(new.pins),
                   "pins listed in the same order",
                   "pins listed in another order")

    # Direction, use, layers and shapes
    changed = []
    for name in common:
        before = old.pins[name]
        after = new.pins[name]
        if before.direction != after.direction or before.use != after.use:
            changed.append(f"{name} direction or use")
        elif shapes(before) != shapes(after):
            changed.append(f"{name} shapes {shapes(after)[:1]} were "
                           f"{shapes(before)[:1]}")
    verdict.expect(not changed,
                   f"{len(common)} pins keep direction, use, layer and shapes",
                   f"{len(changed)} pins differ, first: "
                   + "; ".join(changed[:3]))

    verdict.figure("pins_compared", len(common))
    verdict.figure("pins_differing", len(changed) + len(missing) + len(added))
    return verdict.finish()


if __name__ == "__main__":
    run_main("pin_compare", main)
