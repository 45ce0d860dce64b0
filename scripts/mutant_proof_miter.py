# ==========================================================================
# mutant_proof_miter.py   Miters of two models and their provers
# ==========================================================================

import re
import subprocess

from checklib import CheckError


# --------------------------------------------------------------------------
# Models
# --------------------------------------------------------------------------

class Model:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            header = handle.readline().split()
            if len(header) != 6 or header[0] != "aag":
                raise CheckError(f"{path} is no ASCII AIGER file")
            inputs, latches, outputs, ands = map(int, header[2:6])
            self.inputs = [int(handle.readline()) for _ in range(inputs)]
            self.latches = []
            for _ in range(latches):
                words = handle.readline().split()
                self.latches.append((int(words[0]), int(words[1])))
            self.outputs = [int(handle.readline()) for _ in range(outputs)]
            self.ands = []
            for _ in range(ands):
                words = handle.readline().split()
                self.ands.append((int(words[0]), int(words[1]), int(words[2])))
            self.input_names = {}
            self.output_names = {}
            self.latch_names = {}
            for line in handle:
                if line.startswith("c"):
                    break
                kind, rest = line[0], line[1:].rstrip("\n")
                index, _, names = rest.partition(" ")
                if kind == "i":
                    self.input_names[int(index)] = names
                elif kind == "o":
                    self.output_names[int(index)] = names.split(" ")[0]
                elif kind == "l":
                    self.latch_names[int(index)] = names.split(" ")
        if len(self.input_names) != inputs or len(self.output_names) != outputs:
            raise CheckError(f"{path} lacks names of inputs or outputs")

    def name(self, latch):
        return self.latch_names.get(latch, [f"latch {latch}"])[0]


# Registers of the two models that share a name, one to one
def pair_registers(gold, gate):
    owners = {}
    for index, names in gate.latch_names.items():
        for name in names:
            owners.setdefault(name, set()).add(index)
    pairs = {}
    taken = set()
    for index, names in gold.latch_names.items():
        found = set()
        for name in names:
            found |= owners.get(name, set())
        if len(found) == 1:
            partner = found.pop()
            if partner not in taken:
                pairs[index] = partner
                taken.add(partner)
    return pairs


# --------------------------------------------------------------------------
# Miters
# --------------------------------------------------------------------------

class Builder:
    def __init__(self):
        self.count = 0
        self.inputs = 0
        self.latches = []
        self.ands = []
        self.outputs = []

    def new_input(self):
        self.count += 1
        self.inputs += 1
        return 2 * self.count

    def new_latch(self):
        self.count += 1
        self.latches.append([2 * self.count, 0])
        return 2 * self.count

    def conjunction(self, first, second):
        if first == 0 or second == 0:
            return 0
        if first == 1:
            return second
        if second == 1:
            return first
        self.count += 1
        self.ands.append((2 * self.count, first, second))
        return 2 * self.count

    def difference(self, first, second):
        both = self.conjunction(first, 1 ^ second)
        other = self.conjunction(1 ^ first, second)
        return 1 ^ self.conjunction(1 ^ both, 1 ^ other)

    def either(self, first, second):
        return 1 ^ self.conjunction(1 ^ first, 1 ^ second)

    def place(self, model, literal_of):
        for left, first, second in model.ands:
            literal_of[left >> 1] = self.conjunction(
                literal_of[first >> 1] ^ (first & 1),
                literal_of[second >> 1] ^ (second & 1))

    def write(self, path):
        # Binary AIGER: inputs, latches and gates are numbered in that order
        with open(path, "wb") as handle:
            handle.write(b"aig %d %d %d %d %d\n" % (
                self.count, self.inputs, len(self.latches),
                len(self.outputs), len(self.ands)))
            for _, following in self.latches:
                handle.write(b"%d\n" % following)
            for literal in self.outputs:
                handle.write(b"%d\n" % literal)
            encoded = bytearray()
            for left, first, second in self.ands:
                if first < second:
                    first, second = second, first
                for delta in (left - first, first - second):
                    while delta >= 0x80:
                        encoded.append((delta & 0x7F) | 0x80)
                        delta >>= 7
                    encoded.append(delta)
            handle.write(bytes(encoded))


def literal(literal_of, value):
    return literal_of[value >> 1] ^ (value & 1)


# A kit SRAM ignores its address, data, mask and read and write enables
# while A_MEN is low, so those pins count only where either copy's A_MEN is
# high. A_MEN itself and the BIST pins are compared in every step.
IDLE_PINS = re.compile(r"^(.+)\.A_(ADDR|DIN|BM|REN|WEN)(\[\d+\])?$")


def idle_pin_enable(name):
    match = IDLE_PINS.match(name)
    return f"{match.group(1)}.A_MEN" if match else None


# Both models on shared inputs, where the mutant reads the original's copy
# of every merged register. The outputs compare the next states of merged
# pairs and then the ports. Without sequential every register is cut into a
# free input, which gives the induction step; with it the registers stay,
# which gives the speculatively reduced miter.
def miter(gold, gate, pairs, merged, sequential):
    builder = Builder()
    shared = {}
    gold_of = {0: 0}
    gate_of = {0: 0}
    for index, value in enumerate(gold.inputs):
        shared[gold.input_names[index]] = builder.new_input()
        gold_of[value >> 1] = shared[gold.input_names[index]]
    for index, value in enumerate(gate.inputs):
        name = gate.input_names[index]
        if name not in shared:
            raise CheckError(f"input {name} of the mutant is no input of the original")
        gate_of[value >> 1] = shared[name]

    make = builder.new_latch if sequential else builder.new_input
    gold_state = {}
    for index, (value, _) in enumerate(gold.latches):
        gold_state[index] = make()
        gold_of[value >> 1] = gold_state[index]
    partner_of = {pairs[index]: index for index in merged}
    gate_state = {}
    for index, (value, _) in enumerate(gate.latches):
        if index in partner_of:
            gate_state[index] = gold_state[partner_of[index]]
        else:
            gate_state[index] = make()
        gate_of[value >> 1] = gate_state[index]

    builder.place(gold, gold_of)
    builder.place(gate, gate_of)

    if sequential:
        entry = {item[0]: item for item in builder.latches}
        for index, (_, following) in enumerate(gold.latches):
            entry[gold_state[index]][1] = literal(gold_of, following)
        for index, (_, following) in enumerate(gate.latches):
            if index not in partner_of:
                entry[gate_state[index]][1] = literal(gate_of, following)

    checks = []
    for index in sorted(merged):
        builder.outputs.append(builder.difference(
            literal(gold_of, gold.latches[index][1]),
            literal(gate_of, gate.latches[pairs[index]][1])))
        checks.append(("register", index))
    gold_outputs = {gold.output_names[index]: literal(gold_of, value)
                    for index, value in enumerate(gold.outputs)}
    gate_outputs = {gate.output_names[index]: literal(gate_of, value)
                    for index, value in enumerate(gate.outputs)}
    for index, value in enumerate(gate.outputs):
        name = gate.output_names[index]
        if name not in gold_outputs:
            raise CheckError(f"output {name} of the mutant is no output of the original")
        differs = builder.difference(gold_outputs[name], literal(gate_of, value))
        enable = idle_pin_enable(name)
        if enable in gold_outputs and enable in gate_outputs:
            differs = builder.conjunction(
                differs, builder.either(gold_outputs[enable], gate_outputs[enable]))
        builder.outputs.append(differs)
        checks.append(("port", name))
    if len(gold_outputs) != len(gate.outputs):
        raise CheckError("the original and the mutant differ in their outputs")
    return builder, checks


# --------------------------------------------------------------------------
# Provers
# --------------------------------------------------------------------------

def run_abc(commands, log_path, timeout):
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=timeout)
    except FileNotFoundError:
        raise CheckError("tool not found: yosys-abc")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys-abc ran past {timeout} s ({log_path})")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    if result.returncode != 0 or "Error" in result.stdout:
        raise CheckError(f"yosys-abc failed (log {log_path})")
    return result.stdout


def output_literals(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(outputs)]


# Outputs that &sat proves zero become constant zero, so the others are
# those left open.
def open_outputs(path, result_path, log_path, conflicts, timeout):
    run_abc(f"read_aiger {path}; &get; &sat -a -z -C {conflicts}; &put; "
            f"write_aiger {result_path}", log_path, timeout)
    return [value != 0 for value in output_literals(result_path)]


SUMMARY = re.compile(r"Properties:\s+All = (\d+)\.\s+Proved = (\d+)\.\s+"
                     r"Disproved = (\d+)\.\s+Undecided = (\d+)\.")
ASSERTED = re.compile(r"Output\s+(\d+) was asserted in frame\s+(\d+)")


def property_directed(path, log_path, limit):
    text = run_abc(f"read_aiger {path}; strash; pdr -a -T {limit}",
                   log_path, limit + 300)
    summary = SUMMARY.search(text)
    if not summary:
        raise CheckError(f"PDR printed no summary (log {log_path})")
    total, proved, disproved, undecided = map(int, summary.groups())
    asserted = {int(index): int(frame) for index, frame in ASSERTED.findall(text)}
    if len(asserted) != disproved or proved + disproved + undecided != total:
        raise CheckError(f"PDR counts do not add up (log {log_path})")
    return asserted, proved, undecided


BMC_END = re.compile(r"(No output asserted in|was asserted in frame|Some outputs are SAT|"
                     r"All outputs are SAT|Reached timeout|Reached limit)")
BMC_FIRST = re.compile(r"Output\s+(\d+) of miter \S+ was asserted in frame\s+(\d+)")


# BMC works frame by frame over all outputs, so none is asserted below the
# first frame that it reports. The outputs asserted in that frame are
# returned, each with the frame.
def bounded(path, log_path, frames, limit):
    first = run_abc(f"read_aiger {path}; strash; bmc3 -F {frames} -T {limit}",
                    log_path, limit + 300)
    if not BMC_END.search(first):
        raise CheckError(f"BMC printed no result (log {log_path})")
    found = BMC_FIRST.search(first)
    if not found:
        return {}
    frame = int(found.group(2))

    # All outputs of that frame. Option -x keeps each counterexample, and
    # without it bmc3 -a crashes on some of these miters.
    every = run_abc(f"read_aiger {path}; strash; bmc3 -a -x -S {frame} -F {frame + 1} "
                    f"-T {limit}", log_path + ".frame", limit + 300)
    asserted = {int(index): int(at) for index, at in ASSERTED.findall(every)}
    asserted[int(found.group(1))] = frame
    if any(at != frame for at in asserted.values()):
        raise CheckError(f"BMC of frame {frame} reported another frame (log {log_path}.frame)")
    return asserted
