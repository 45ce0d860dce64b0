#!/usr/bin/env python3
# ==========================================================================
# broken_deck.py   DRC runner that fails in the way asked
# ==========================================================================

import os
import sys

# BROKEN_DECK picks the fault: silent ends without a verdict, no_report
# gives a verdict and no report, and garbled writes a report that is not
# one.
fault = os.environ.get("BROKEN_DECK", "silent")
run_dir = next(argument.split("=", 1)[1] for argument in sys.argv[1:]
               if argument.startswith("--run_dir="))

if fault == "garbled":
    with open(os.path.join(run_dir, "joins.lyrdb"), "w") as report:
        report.write("no markers\n")
if fault in ("no_report", "garbled"):
    print("No DRC violations detected in the layout.")
