#!/usr/bin/env python3
# ==========================================================================
# mutant_proof.py   Sequential equivalence proofs of listed mutants
# ==========================================================================

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, Verdict, run_main, run_tool, work_dir
from mutant_proof_model import rewrite
from mutant_proof_miter import (Model, bounded, miter, open_outputs, pair_registers,
                                property_directed)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "designs/omp.json"
HELD = {"scan_en": 0, "test_mode": 0}
YOSYS_TIMEOUT = 900
BMC_FRAMES = 40
BMC_SECONDS = 20


# --------------------------------------------------------------------------
# Mutant files
# --------------------------------------------------------------------------

def mutant_files(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = sorted(os.path.join(path, name) for name in os.listdir(path)
                           if name.endswith(".json"))
            if not found:
                raise CheckError(f"{path} holds no mutant file")
            files.extend(found)
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise CheckError(f"mutant file not found: {path}")
    return files


def read_mutant(path):
    try:
        with open(path) as handle:
            mutant = json.load(handle)
    except ValueError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for key, kind in (("number", int), ("revision", str), ("file", str), ("edits", list)):
        if not isinstance(mutant.get(key), kind):
            raise CheckError(f"{path} has no {key} of type {kind.__name__}")
    if not mutant["edits"]:
        raise CheckError(f"{path} changes nothing")
    for edit in mutant["edits"]:
        if (not isinstance(edit.get("line"), int) or not isinstance(edit.get("original"), str)
                or not isinstance(edit.get("mutated"), list)):
            raise CheckError(f"{path} has an edit without line, original and mutated")
    if "listed" in mutant and not (isinstance(mutant["listed"], str) and mutant["listed"].strip()):
        raise CheckError(f"{path} has a listed entry without a reason")
    mutant["path"] = path
    return mutant


# --------------------------------------------------------------------------
# Survivors of a draw
# --------------------------------------------------------------------------

# mutants.csv of a sign-off draw: number, draw, verdict, run and change
def read_survivors(path):
    if not os.path.isfile(path):
        raise CheckError(f"mutant report not found: {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = ["number", "draw", "verdict", "run", "change"]
    if not rows or rows[0] != header:
        raise CheckError(f"{path} does not start with the header {','.join(header)}")
    if len(rows) == 1:
        raise CheckError(f"{path} lists no mutant")
    survivors = {}
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(header) or not row[0].isdigit():
            raise CheckError(f"line {line} of {path} cannot be read: {','.join(row)}")
        number, draw, verdict, _, change = row
        if verdict == "survived":
            survivors[int(number)] = (draw, change)
        elif verdict not in ("caught", "proved", "equivalent", "set aside", "replaced"):
            raise CheckError(f"line {line} of {path} has the verdict '{verdict}'")
    return survivors


# Every survivor of the report needs a file of the same change in the set,
# and every file of the set must be a survivor there.
def cover_report(verdict, survivors, mutants, report):
    by_number = {mutant["number"]: mutant for mutant in mutants}
    missing = 0
    for number, (draw, change) in sorted(survivors.items()):
        mutant = by_number.get(number)
        if mutant is None:
            missing += 1
            verdict.fail(f"survivor {number} of {report} ({draw}) has no mutant file, so it "
                         f"is neither proved nor listed: {change}")
        elif mutant.get("change") != change:
            verdict.fail(f"survivor {number} of {report} reads '{change}', but "
                         f"{mutant['path']} describes '{mutant.get('change')}'")
    for number, mutant in sorted(by_number.items()):
        if number not in survivors:
            verdict.fail(f"{mutant['path']}: mutant {number} is no survivor of {report}")
    verdict.note(f"{len(survivors)} survivors in {report}, {len(mutants)} mutant files")
    return missing


# --------------------------------------------------------------------------
# Sources of a revision
# --------------------------------------------------------------------------

# A revision is a folder that holds a checkout, or else a git revision.
def read_revision(revision):
    folder = revision if os.path.isabs(revision) else os.path.join(ROOT, revision)
    if os.path.isdir(folder):
        def read(name):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                raise CheckError(f"{name} not found in {folder}")
            with open(path) as handle:
                return handle.read()
    else:
        def read(name):
            result = subprocess.run(["git", "-C", ROOT, "show", f"{revision}:{name}"],
                                    stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                    text=True)
            if result.returncode != 0:
                raise CheckError(f"cannot read {name} at revision {revision}: "
                                 f"{result.stderr.strip()}")
            return result.stdout
    design = json.loads(read(DESIGN))
    return design, {name: read(name) for name in design["files"]}


def apply_edits(mutant, sources):
    name = mutant["file"]
    if name not in sources:
        raise CheckError(f"{mutant['path']}: {name} is no design file at {mutant['revision']}")
    lines = sources[name].split("\n")
    for edit in sorted(mutant["edits"], key=lambda item: item["line"], reverse=True):
        number = edit["line"]
        if not 1 <= number <= len(lines):
            raise CheckError(f"{mutant['path']}: {name} has no line {number}")
        if lines[number - 1].rstrip() != edit["original"].rstrip():
            raise CheckError(f"{mutant['path']}: line {number} of {name} at "
                             f"{mutant['revision']} reads '{lines[number - 1].strip()}', "
                             f"not '{edit['original'].strip()}'")
        lines[number - 1:number] = edit["mutated"]
    changed = dict(sources)
    changed[name] = "\n".join(lines)
    if changed[name] == sources[name]:
        raise CheckError(f"{mutant['path']} leaves {name} as it is")
    return changed


# A model is kept under a digest of its sources and of the scripts that
# build it, so that a changed flow never reuses an old model.
def model_folder(work, sources):
    digest = hashlib.sha256()
    here = os.path.dirname(os.path.abspath(__file__))
    for script in ("mutant_proof.py", "mutant_proof_model.py"):
        with open(os.path.join(here, script), "rb") as handle:
            digest.update(handle.read())
    for name in sorted(sources):
        digest.update(name.encode() + b"\0" + sources[name].encode() + b"\0")
    return os.path.join(work, "models", digest.hexdigest()[:16])


# --------------------------------------------------------------------------
# Models
# --------------------------------------------------------------------------

def build_model(job):
    folder, design, sources, liberty = job
    model = os.path.join(folder, "model.aag")
    if os.path.isfile(model) and os.path.isfile(os.path.join(folder, "done")):
        return model
    work_dir(folder)
    for name, text in sources.items():
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)

    # Flattened netlist
    top = design["top"]
    macros = " ".join(f"{top}/t:{macro}" for macro in design.get("macros", []))
    files = " ".join(os.path.join(folder, name) for name in design["files"])
    elaborated = os.path.join(folder, "elaborated.json")
    # SRAM macros are cut: their outputs become inputs and their inputs
    # outputs, so both copies read the same data and are compared at the pins.
    script = (f"read_liberty -lib {' '.join(liberty)}; "
              f"read_slang --top {top} {files}; hierarchy -top {top}; proc; flatten; "
              f"memory -nomap; memory_map; opt_clean; "
              + (f"expose -evert {macros}; " if macros else "")
              + f"hierarchy -top {top}; delete =A:blackbox; "
              f"setundef -undriven -zero; setundef -zero; opt_clean; "
              f"write_json {elaborated}")
    run_tool(["yosys", "-q", "-p", script], os.path.join(folder, "elaborate.log"),
             YOSYS_TIMEOUT)

    # Single-tick model
    clocks = [clock["port"] for clock in design["clocks"]]
    single = os.path.join(folder, "model.json")
    registers, gates = rewrite(elaborated, single, top, clocks, HELD)
    script = (f"read_json {single}; hierarchy -top {top}; setundef -zero -init; "
              f"techmap; aigmap; write_aiger -ascii -symbols {model}")
    run_tool(["yosys", "-q", "-p", script], os.path.join(folder, "model.log"),
             YOSYS_TIMEOUT)
    with open(os.path.join(folder, "done"), "w") as handle:
        handle.write(f"{registers} registers, {gates} clock gates\n")
    return model


# --------------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------------

def word(name):
    return re.sub(r"\[\d+\]$", "", name)


# A disproved pair takes the other bits of its register with it, which
# saves a round for each bit and only weakens the correspondence.
def same_word(gold, merged, disproved):
    words = {word(gold.name(index)) for index in disproved}
    return {index for index in merged if word(gold.name(index)) in words} | disproved


def prove(original, mutated, folder, limit, conflicts):
    start = time.time()
    gold = Model(original)
    gate = Model(mutated)
    pairs = pair_registers(gold, gate)
    registers = f"{len(pairs)} of {len(gold.latches)} registers paired by name"

    # One-step induction over the register pairs
    builder, checks = miter(gold, gate, pairs, set(pairs), sequential=False)
    builder.write(os.path.join(folder, "induction.aig"))
    still_open = open_outputs(os.path.join(folder, "induction.aig"),
                              os.path.join(folder, "induction_open.aig"),
                              os.path.join(folder, "induction.log"), conflicts, limit + 300)
    if len(still_open) != len(checks):
        raise CheckError(f"the induction miter has {len(checks)} outputs and the "
                         f"solver returned {len(still_open)}")
    if not any(still_open):
        return "PROVED", f"one-step induction, {registers}", time.time() - start
    direct = []
    for index, value in enumerate(still_open):
        if value and checks[index][0] == "register":
            name = word(gold.name(checks[index][1]))
            if name not in direct:
                direct.append(name)

    # Speculatively reduced miter, BMC, then PDR
    merged = set(pairs)
    round_number = 0
    while True:
        round_number += 1
        remaining = int(limit - (time.time() - start))
        if remaining < 5:
            return ("UNDECIDED", f"time limit reached in round {round_number}, "
                    f"{len(merged)} pairs merged; induction step fails at "
                    f"{', '.join(direct[:4]) or 'the ports'}", time.time() - start)
        builder, checks = miter(gold, gate, pairs, merged, sequential=True)
        path = os.path.join(folder, f"reduced{round_number}.aig")
        builder.write(path)
        how = f"round {round_number}, {len(merged)} pairs merged, {registers}"

        # Every output holds in the frames below the first one that BMC
        # asserts, so a port asserted there differs in a real run.
        asserted = bounded(path, os.path.join(folder, f"bounded{round_number}.log"),
                           BMC_FRAMES, max(5, min(BMC_SECONDS, remaining // 3)))
        if asserted:
            first = min(asserted.values())
            ports = sorted(checks[index][1] for index, frame in asserted.items()
                           if frame == first and checks[index][0] == "port")
            if ports:
                return ("FAILED", f"counterexample: {ports[0]} differs in frame {first} "
                        f"of a run from the start state (BMC, {how})", time.time() - start)
            merged -= same_word(gold, merged, {checks[index][1] for index in asserted
                                               if checks[index][0] == "register"})
            continue

        remaining = int(limit - (time.time() - start))
        if remaining < 5:
            continue
        asserted, proved, undecided = property_directed(
            path, os.path.join(folder, f"reduced{round_number}.log"), remaining)
        wrong = {checks[index][1] for index in asserted if checks[index][0] == "register"}
        if wrong:
            merged -= same_word(gold, merged, wrong)
            continue
        if undecided == 0 and not asserted:
            return "PROVED", f"PDR, {how}", time.time() - start
        if undecided == 0:
            frame, port = min((frame, checks[index][1]) for index, frame in asserted.items())
            return ("FAILED", f"counterexample: {port} differs in frame {frame} "
                    f"(PDR with every merged pair proved, {how})", time.time() - start)
        return ("UNDECIDED", f"PDR left {undecided} properties open at its limit; "
                f"induction step fails at {', '.join(direct[:4]) or 'the ports'}; {how}",
                time.time() - start)


def run_proof(job):
    original, mutated, folder, limit, conflicts = job
    try:
        return prove(original, mutated, work_dir(folder), limit, conflicts)
    except CheckError as error:
        return "ERROR", str(error), 0.0


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        prog="mutant_proof.py",
        description="Prove each listed mutant of the block equal to its original "
                    "RTL at every output in every cycle from the same start state.")
    parser.add_argument("mutants", nargs="+", help="mutant files or folders of them")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="Liberty files that give the pins of the SRAM macros "
                             "and the clock gate cell")
    parser.add_argument("--work", default="build/checks/mutant_proof")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=60,
                        help="seconds of proof for each mutant")
    parser.add_argument("--conflicts", type=int, default=1000)
    parser.add_argument("--report",
                        help="mutants.csv of the draw whose survivors the files must cover")
    args = parser.parse_args()
    verdict = Verdict("mutant_proof")
    work = work_dir(os.path.abspath(args.work))
    liberty = [os.path.abspath(path) for path in args.liberty]
    for path in liberty:
        if not os.path.isfile(path):
            raise CheckError(f"Liberty file not found: {path}")

    mutants = [read_mutant(path) for path in mutant_files(args.mutants)]
    numbers = [mutant["number"] for mutant in mutants]
    if len(set(numbers)) != len(numbers):
        raise CheckError("two mutant files carry the same number")
    missing = 0
    if args.report:
        missing = cover_report(verdict, read_survivors(args.report), mutants, args.report)

    # Sources of every original and mutant, before anything is built
    revisions = {}
    for mutant in mutants:
        if mutant["revision"] not in revisions:
            revisions[mutant["revision"]] = read_revision(mutant["revision"])
    ready = []
    for mutant in mutants:
        design, sources = revisions[mutant["revision"]]
        try:
            ready.append((mutant, apply_edits(mutant, sources)))
        except CheckError as error:
            verdict.fail(f"mutant {mutant['number']}: ERROR {error}")

    # Every model is built first, and each proof starts once both of its
    # models are there.
    results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        builds = {}
        for revision in sorted({mutant["revision"] for mutant, _ in ready}):
            design, sources = revisions[revision]
            builds[revision] = pool.submit(build_model, (model_folder(work, sources),
                                                         design, sources, liberty))
        for mutant, changed in ready:
            design, _ = revisions[mutant["revision"]]
            builds[mutant["number"]] = pool.submit(build_model, (model_folder(work, changed),
                                                                 design, changed, liberty))
        waiting = {mutant["number"]: mutant for mutant, _ in ready}
        proofs = {}
        while waiting or proofs:
            for number, mutant in list(waiting.items()):
                original, mutated = builds[mutant["revision"]], builds[number]
                if not (original.done() and mutated.done()):
                    continue
                del waiting[number]
                try:
                    paths = original.result(), mutated.result()
                except CheckError as error:
                    results[number] = ("ERROR", str(error), 0.0)
                    continue
                proofs[number] = pool.submit(run_proof, (
                    *paths, os.path.join(work, f"mutant{number}"), args.limit, args.conflicts))
            for number, future in list(proofs.items()):
                if future.done():
                    results[number] = future.result()
                    del proofs[number]
            time.sleep(0.5)

    # An undecided proof fails even where the survivor is listed, and the
    # summary counts the listed ones apart
    rows = []
    proved = 0
    listed = 0
    for mutant, _ in sorted(ready, key=lambda item: item[0]["number"]):
        result, how, seconds = results[mutant["number"]]
        line = (f"mutant {mutant['number']} ({mutant['revision']}, {mutant['path']}): "
                f"{result} in {seconds:.0f} s, {how}")
        if result == "PROVED":
            proved += 1
            verdict.ok(line)
        elif result == "UNDECIDED" and "listed" in mutant:
            listed += 1
            verdict.fail(f"{line}; listed: {mutant['listed']}")
        else:
            verdict.fail(line)
        rows.append([str(mutant["number"]), mutant["revision"], result,
                     "yes" if "listed" in mutant else "no", f"{seconds:.0f}"])

    if rows:
        verdict.table("verdicts", ["mutant", "revision", "verdict", "listed", "seconds"], rows)
    code = verdict.finish()
    verdict.figure("mutants_proved", proved)
    unlisted = missing + sum(1 for mutant, _ in ready
                             if results[mutant["number"]][0] != "PROVED" and "listed" not in mutant)
    summary = f"mutant proofs: {proved} of {len(mutants)} proved"
    if args.report:
        summary += f", {listed} listed as undecided, {unlisted} neither proved nor listed"
    print(summary, flush=True)
    return code


if __name__ == "__main__":
    run_main("mutant_proof", main)
