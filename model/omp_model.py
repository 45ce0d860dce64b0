#!/usr/bin/env python3
# ============================================================================
# omp_model.py   Bit-exact reference model of the omp solver
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

ATOMS = 128
CHANNELS = 16
MAX_TARGETS = 4
BEATS = 9
TAG_MASK = (1 << 21) - 1
NORM_FLOOR = 1 << 16

STOP_REASONS = ("energy0", "zero_score", "norm_floor", "limit", "energy")


# ============================================================================
# Rounding and saturation
# ============================================================================

def rne(value, shift):
    """value / 2^shift rounded to nearest, ties to even."""
    if shift < 1:
        raise ValueError(f"rne shift {shift} out of range")
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rna(value, shift):
    """value / 2^shift rounded to nearest, ties away from zero."""
    if shift < 1:
        raise ValueError(f"rna shift {shift} out of range")
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def sat_u(value, width):
    return min(max(value, 0), (1 << width) - 1)


def lz(value):
    if value <= 0:
        raise ValueError("lz of a non-positive value")
    return value.bit_length() - 1


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def broadcast_sample(value):
    return sat(rna(value, 4), 12)


# ============================================================================
# Complex arithmetic on (I, Q) pairs
# ============================================================================

def conj_mul(x, y):
    return (x[0] * y[0] + x[1] * y[1], x[0] * y[1] - x[1] * y[0])


def mul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def conj_dot(x, y):
    real = 0
    imag = 0
    for a, b in zip(x, y):
        product = conj_mul(a, b)
        real += product[0]
        imag += product[1]
    return real, imag


# ============================================================================
# Reciprocal
# ============================================================================

def _table_entry(index):
    divisor = (1 << 17) + (index << 11) + (1 << 10)
    # The quotient is 2^24 over an odd number, so it never ends in exactly
    # one half and rounding up on a half cannot disagree with any tie rule.
    return ((1 << 35) + divisor) // (2 * divisor)


RECIPROCAL_TABLE = tuple(_table_entry(index) for index in range(64))


def reciprocal(norm):
    """Return (X, s) with 1/norm close to X * 2^-(s+17)."""
    if norm < NORM_FLOOR:
        raise ValueError(f"reciprocal of {norm} below the norm floor")
    exponent = lz(norm)
    if exponent >= 17:
        mantissa = norm >> (exponent - 17)
    else:
        mantissa = norm << (17 - exponent)
    seed = RECIPROCAL_TABLE[(mantissa >> 11) & 0x3F]
    value = sat_u(rne(seed * ((1 << 35) - mantissa * seed), 34), 18)
    return value, exponent


# ============================================================================
# Result word
# ============================================================================

def pack_word(tag, final, hit, target, atom, amplitude):
    return ((tag & TAG_MASK) << 43
            | (final & 1) << 42
            | (hit & 1) << 41
            | (target & 3) << 39
            | (atom & 0x7F) << 32
            | (amplitude[0] & 0xFFFF) << 16
            | (amplitude[1] & 0xFFFF))


def unpack_word(word):
    return {
        "tag": (word >> 43) & TAG_MASK,
        "final": (word >> 42) & 1,
        "hit": (word >> 41) & 1,
        "target": (word >> 39) & 3,
        "atom": (word >> 32) & 0x7F,
        "amp_i": signed(word >> 16, 16),
        "amp_q": signed(word, 16),
    }


# ============================================================================
# Solver
# ============================================================================

@dataclass
class CellTrace:
    passes: int = 0
    picks: list = field(default_factory=list)
    stop: str = ""
    energy0: int = 0
    best_scores: list = field(default_factory=list)
    top_atoms: list = field(default_factory=list)
    basis: list = field(default_factory=list)
    norms: list = field(default_factory=list)
    reciprocals: list = field(default_factory=list)
    coefficients: list = field(default_factory=list)
    mu: list = field(default_factory=list)
    energies: list = field(default_factory=list)
    residual: list = field(default_factory=list)
    solved: list = field(default_factory=list)
    amplitudes: list = field(default_factory=list)
    saturations: dict = field(default_factory=lambda: dict.fromkeys(
        ("broadcast", "mu", "basis", "coefficient", "residual",
         "solve", "amplitude", "reciprocal"), 0))


def _check_dictionary(dictionary):
    if len(dictionary) != ATOMS:
        raise ValueError(f"dictionary has {len(dictionary)} atoms")
    for atom in dictionary:
        if len(atom) != CHANNELS:
            raise ValueError("atom without 16 channels")
        for part in (value for entry in atom for value in entry):
            if not -128 <= part <= 127:
                raise ValueError(f"atom entry {part} out of 8-bit range")


def _check_samples(samples):
    if len(samples) != CHANNELS:
        raise ValueError(f"cell has {len(samples)} samples")
    for part in (value for sample in samples for value in sample):
        if not -32768 <= part <= 32767:
            raise ValueError(f"sample {part} out of 16-bit range")


def run_cell(dictionary, samples, limit_register, threshold):
    """Run one cell and return its CellTrace with every intermediate value."""
    _check_dictionary(dictionary)
    _check_samples(samples)
    trace = CellTrace()
    counts = trace.saturations

    def clamp(value, width, key):
        result = sat(value, width)
        if result != value:
            counts[key] += 1
        return result

    limit = (limit_register & 3) + 1
    energy_floor = 16 * (threshold & 0xFFFFFFFF)
    residual = [tuple(sample) for sample in samples]
    trace.energy0 = sum(i * i + q * q for i, q in residual)

    if trace.energy0 < energy_floor:
        trace.stop = "energy0"

    while not trace.stop:
        pick = len(trace.picks) + 1

        # dictionary pass
        trace.passes += 1
        broadcast = [(clamp(rna(i, 4), 12, "broadcast"),
                      clamp(rna(q, 4), 12, "broadcast"))
                     for i, q in residual]
        best_score = -1
        top = []
        for index, atom in enumerate(dictionary):
            if index in trace.picks:
                continue
            score_i, score_q = conj_dot(atom, broadcast)
            score = score_i * score_i + score_q * score_q
            if score > best_score:
                best_score, top = score, [index]
            elif score == best_score:
                top.append(index)
        trace.best_scores.append(best_score)
        trace.top_atoms.append(top)
        if best_score == 0:
            trace.stop = "zero_score"
            break
        best_atom = top[0]
        atom = dictionary[best_atom]

        # projections on earlier vectors
        mu = []
        for vector, (scale, exponent) in zip(trace.basis, trace.reciprocals):
            product_i, product_q = conj_dot(vector, atom)
            mu.append((clamp(rne(product_i * scale, exponent - 3), 18, "mu"),
                       clamp(rne(product_q * scale, exponent - 3), 18, "mu")))

        # new basis vector and norm
        vector = []
        for n in range(CHANNELS):
            sum_i = 0
            sum_q = 0
            for coefficient, earlier in zip(mu, trace.basis):
                product = mul(coefficient, earlier[n])
                sum_i += product[0]
                sum_q += product[1]
            vector.append((clamp((atom[n][0] << 6) - rne(sum_i, 14), 18, "basis"),
                           clamp((atom[n][1] << 6) - rne(sum_q, 14), 18, "basis")))
        norm = sum(i * i + q * q for i, q in vector)
        trace.norms.append(norm)
        if norm < NORM_FLOOR:
            trace.stop = "norm_floor"
            break

        # reciprocal and coefficient
        scale, exponent = reciprocal(norm)
        if scale == (1 << 18) - 1:
            counts["reciprocal"] += 1
        projection_i, projection_q = conj_dot(vector, residual)
        coefficient = (clamp(rne(projection_i * scale, exponent + 9), 18, "coefficient"),
                       clamp(rne(projection_q * scale, exponent + 9), 18, "coefficient"))

        # residual update and energy
        updated = []
        for sample, entry in zip(residual, vector):
            product = mul(coefficient, entry)
            updated.append((clamp(sample[0] - rne(product[0], 8), 16, "residual"),
                            clamp(sample[1] - rne(product[1], 8), 16, "residual")))
        residual = updated
        energy = sum(i * i + q * q for i, q in residual)

        trace.picks.append(best_atom)
        trace.basis.append(vector)
        trace.reciprocals.append((scale, exponent))
        trace.mu.append(mu)
        trace.coefficients.append(coefficient)
        trace.energies.append(energy)

        # stop tests after the refit
        if pick == limit:
            trace.stop = "limit"
        elif energy < energy_floor:
            trace.stop = "energy"

    trace.residual = residual

    # amplitude back-substitution
    targets = len(trace.picks)
    solved = [None] * targets
    for i in reversed(range(targets)):
        sum_i = 0
        sum_q = 0
        for j in range(i + 1, targets):
            product = mul(trace.mu[j][i], solved[j])
            sum_i += product[0]
            sum_q += product[1]
        if i == targets - 1:
            solved[i] = trace.coefficients[i]
        else:
            z_i, z_q = trace.coefficients[i]
            solved[i] = (clamp(z_i - rne(sum_i, 14), 18, "solve"),
                         clamp(z_q - rne(sum_q, 14), 18, "solve"))
    trace.solved = solved
    trace.amplitudes = [(clamp(rne(i, 2), 16, "amplitude"),
                         clamp(rne(q, 2), 16, "amplitude"))
                        for i, q in solved]
    return trace


def words_from_trace(tag, trace):
    if not trace.picks:
        return [pack_word(tag, 1, 0, 0, 0, (0, 0))]
    last = len(trace.picks) - 1
    return [pack_word(tag, int(number == last), 1, number, atom, amplitude)
            for number, (atom, amplitude)
            in enumerate(zip(trace.picks, trace.amplitudes))]


def result_words(dictionary, cell, limit_register, threshold):
    """Result words of one cell, cell being (tag, 16 (I, Q) samples)."""
    tag, samples = cell
    if not 0 <= tag <= TAG_MASK:
        raise ValueError(f"cell tag {tag:#x} wider than 21 bits")
    return words_from_trace(tag, run_cell(dictionary, samples, limit_register, threshold))


def passes_and_picks(dictionary, cell, limit_register, threshold):
    """(dictionary passes, picked atoms in order, stop reason) of one cell."""
    trace = run_cell(dictionary, cell[1], limit_register, threshold)
    return trace.passes, list(trace.picks), trace.stop


# ============================================================================
# Vector files
# ============================================================================

@dataclass
class Case:
    dictionary: list
    limit_register: int
    threshold: int
    cells: list
    results: list


def read_hex(path, digits):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {line!r}")
        values.append(int(text, 16))
    return values


def encode_dictionary(dictionary):
    return [(i & 0xFF) << 8 | (q & 0xFF) for atom in dictionary for i, q in atom]


def decode_dictionary(entries):
    if len(entries) != ATOMS * CHANNELS:
        raise ValueError(f"dictionary file has {len(entries)} entries")
    return [[(signed(entries[16 * atom + n] >> 8, 8), signed(entries[16 * atom + n], 8))
             for n in range(CHANNELS)] for atom in range(ATOMS)]


def encode_cell(tag, samples):
    packed = [(i & 0xFFFF) << 16 | (q & 0xFFFF) for i, q in samples]
    beats = [tag & TAG_MASK]
    for m in range(1, BEATS):
        beats.append(packed[2 * m - 1] << 32 | packed[2 * m - 2])
    return beats


def decode_cells(beats):
    if len(beats) % BEATS:
        raise ValueError(f"{len(beats)} beats is not a whole number of cells")
    cells = []
    for start in range(0, len(beats), BEATS):
        header = beats[start]
        if header >> 21:
            raise ValueError(f"header beat {start} has bits set above the tag")
        samples = []
        for beat in beats[start + 1:start + BEATS]:
            for word in (beat & 0xFFFFFFFF, beat >> 32):
                samples.append((signed(word >> 16, 16), signed(word, 16)))
        cells.append((header, samples))
    return cells


def load_case(prefix):
    prefix = str(prefix)
    config = read_hex(prefix + ".cfg.hex", 8)
    if len(config) != 4:
        raise ValueError(f"{prefix}.cfg.hex has {len(config)} lines, expected 4")
    limit_register, threshold, cell_count, word_count = config
    if limit_register > 3:
        raise ValueError(f"LIMIT value {limit_register} out of range")
    cells = decode_cells(read_hex(prefix + ".cells.hex", 16))
    results = read_hex(prefix + ".results.hex", 16)
    if len(cells) != cell_count:
        raise ValueError(f"{prefix}: {len(cells)} cells, configuration says {cell_count}")
    if len(results) != word_count:
        raise ValueError(f"{prefix}: {len(results)} result words, configuration says {word_count}")
    dictionary = decode_dictionary(read_hex(prefix + ".dict.hex", 4))
    return Case(dictionary, limit_register, threshold, cells, results)


def expected_words(case):
    words = []
    for cell in case.cells:
        words.extend(result_words(case.dictionary, cell, case.limit_register, case.threshold))
    return words


def check_case(prefix):
    """Mismatch messages between the results file and the model, empty if equal."""
    case = load_case(prefix)
    expected = expected_words(case)
    messages = []
    if len(expected) != len(case.results):
        messages.append(f"{prefix}: model gives {len(expected)} words, file has {len(case.results)}")
    for line, (want, have) in enumerate(zip(expected, case.results)):
        if want != have:
            messages.append(f"{prefix}.results.hex line {line}: file {have:016x}, model {want:016x}")
    return messages


# ============================================================================
# Command line
# ============================================================================

def _format_word(word):
    fields = unpack_word(word)
    return ("tag {tag:06x} final {final} hit {hit} target {target} "
            "atom {atom:3d} amp ({amp_i}, {amp_q})").format(**fields)


def _print_trace(case, index, detail):
    tag, samples = case.cells[index]
    trace = run_cell(case.dictionary, samples, case.limit_register, case.threshold)
    picks = " ".join(str(atom) for atom in trace.picks) or "-"
    print(f"cell {index:3d} tag {tag:06x} passes {trace.passes} "
          f"picks {picks} stop {trace.stop}")
    if not detail:
        return
    print(f"  E0 {trace.energy0}")
    for number in range(trace.passes):
        top = trace.top_atoms[number]
        shown = " ".join(str(atom) for atom in top[:8]) + (" ..." if len(top) > 8 else "")
        print(f"  pass {number + 1} best score {trace.best_scores[number]} atoms {shown}")
        if number < len(trace.norms):
            print(f"    D {trace.norms[number]}")
        if number < len(trace.picks):
            scale, exponent = trace.reciprocals[number]
            print(f"    X {scale} s {exponent} Z {trace.coefficients[number]} "
                  f"E {trace.energies[number]}")
            print(f"    MU {trace.mu[number]}")
            print(f"    V {trace.basis[number]}")
    print(f"  residual {trace.residual}")
    print(f"  solved {trace.solved} amplitudes {trace.amplitudes}")
    active = {key: value for key, value in trace.saturations.items() if value}
    print(f"  saturations {active or 'none'}")
    for word in words_from_trace(tag, trace):
        print(f"  {word:016x}  {_format_word(word)}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="omp_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="compare result files with the model")
    check.add_argument("prefix", nargs="+", help="case prefix, e.g. tests/cases/basic")
    trace = commands.add_parser("trace", help="passes, picks and stop reason per cell")
    trace.add_argument("prefix")
    trace.add_argument("--cell", type=int, help="print every value of this cell")
    decode = commands.add_parser("decode", help="split result words into fields")
    decode.add_argument("word", nargs="+")
    args = parser.parse_args(argv)

    if args.command == "check":
        failed = False
        for prefix in args.prefix:
            try:
                messages = check_case(prefix)
            except (OSError, ValueError) as error:
                messages = [f"{prefix}: {error}"]
            for message in messages[:20]:
                print(message)
            if messages:
                failed = True
                print(f"FAIL {prefix}: {len(messages)} problems")
            else:
                print(f"PASS {prefix}")
        return 1 if failed else 0

    if args.command == "trace":
        case = load_case(args.prefix)
        if args.cell is None:
            for index in range(len(case.cells)):
                _print_trace(case, index, False)
        else:
            _print_trace(case, args.cell, True)
        return 0

    for text in args.word:
        print(f"{int(text, 16):016x}  {_format_word(int(text, 16))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
