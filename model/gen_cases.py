#!/usr/bin/env python3
# ============================================================================
# gen_cases.py   Test vector generator for the omp testbench
# ============================================================================

import argparse
import cmath
import inspect
import math
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import omp_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

SEEDS = {"basic": 1, "edge": 2, "workload": 3, "limit": 4, "randdict": 5, "sparse": 6,
         "last127": 7}


class CoverageError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CoverageError(message)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# ============================================================================
# Dictionaries
# ============================================================================

def steering_dictionary():
    # Angles step in sine from -1 to 63/64. The angle at +1 would alias the
    # one at -1, and atoms j and 128-j are exact conjugates for the tie case.
    dictionary = []
    for index in range(model.ATOMS):
        sine = (index - 64) / 64
        atom = []
        for n in range(model.CHANNELS):
            phase = -math.pi * n * sine
            atom.append((round_half_away(127 * math.cos(phase)),
                         round_half_away(127 * math.sin(phase))))
        dictionary.append(atom)
    return dictionary


def random_dictionary(rng):
    return [[(rng.randint(-128, 127), rng.randint(-128, 127))
             for _ in range(model.CHANNELS)] for _ in range(model.ATOMS)]


# ============================================================================
# Cells
# ============================================================================

def target_cell(dictionary, targets, rng, noise):
    """Sum of amplitude * atom plus uniform noise, saturated to 16 bits."""
    samples = []
    clipped = 0
    for n in range(model.CHANNELS):
        total = [0.0, 0.0]
        for atom, (amp_i, amp_q) in targets:
            entry_i, entry_q = dictionary[atom][n]
            total[0] += amp_i * entry_i - amp_q * entry_q
            total[1] += amp_i * entry_q + amp_q * entry_i
        sample = []
        for part in total:
            value = round_half_away(part) + rng.randint(-noise, noise)
            sample.append(model.sat(value, 16))
            clipped += sample[-1] != value
        samples.append(tuple(sample))
    return samples, clipped


def random_amplitude(rng, low, high):
    magnitude = rng.uniform(low, high)
    phase = rng.uniform(-math.pi, math.pi)
    return (magnitude * math.cos(phase), magnitude * math.sin(phase))


def separated_atoms(rng, count, spacing):
    while True:
        atoms = sorted(rng.sample(range(model.ATOMS), count))
        gaps = [b - a for a, b in zip(atoms, atoms[1:])]
        if all(gap >= spacing for gap in gaps):
            rng.shuffle(atoms)
            return atoms


def random_tag(rng):
    return rng.randint(1, model.TAG_MASK - 1)


# ============================================================================
# Refit perturbations
# ============================================================================

# Each perturbation is a copy of model.run_cell with one line changed, so
# that it carries one low-order fault of the refit. They serve only the goals
# of the sparse set, which must show every one of them in its result words.

def flipped_lsb_projection(vector, residual, part):
    """Projection whose accumulator reads bit 0 inverted in the given part."""
    total = None
    for entry, sample in zip(vector, residual):
        term = list(model.conj_mul(entry, sample))
        if total is not None:
            total[part] ^= 1
            term = [term[0] + total[0], term[1] + total[1]]
        total = term
    total[part] ^= 1
    return tuple(total)


def norm_without_odd_lsb(vector, part):
    """Norm with bit 0 of every square of the given part forced to zero."""
    return sum(i * i + q * q - ((i, q)[part] & 1) for i, q in vector)


def rne_blind_to_bit12(value, shift):
    """rne whose sticky test skips bit 12 of the remainder."""
    quotient, remainder = divmod(value, 1 << shift)
    if remainder >> 13 & 1 and (remainder & 0xFFF or quotient & 1):
        quotient += 1
    return quotient


PROJECTION_LINE = "projection_i, projection_q = conj_dot(vector, residual)"
NORM_LINE = "norm = sum(i * i + q * q for i, q in vector)"

PERTURBATIONS = {
    "projection_i_lsb": (PROJECTION_LINE,
                         "projection_i, projection_q = flipped_lsb_projection(vector, residual, 0)"),
    "projection_q_lsb": (PROJECTION_LINE,
                         "projection_i, projection_q = flipped_lsb_projection(vector, residual, 1)"),
    "norm_i_lsb": (NORM_LINE, "norm = norm_without_odd_lsb(vector, 0)"),
    "norm_q_lsb": (NORM_LINE, "norm = norm_without_odd_lsb(vector, 1)"),
    "build_i_tie": ("(atom[n][0] << 6) - rne(sum_i, 14)",
                    "(atom[n][0] << 6) - rne_blind_to_bit12(sum_i, 14)"),
    "build_q_tie": ("(atom[n][1] << 6) - rne(sum_q, 14)",
                    "(atom[n][1] << 6) - rne_blind_to_bit12(sum_q, 14)"),
}

_perturbed_solvers = {}


def perturbed_run_cell(name):
    if name not in _perturbed_solvers:
        old, new = PERTURBATIONS[name]
        source = inspect.getsource(model.run_cell)
        require(source.count(old) == 1, f"perturbation {name}: model.run_cell has no line '{old}'")
        namespace = dict(vars(model))
        namespace.update(flipped_lsb_projection=flipped_lsb_projection,
                         norm_without_odd_lsb=norm_without_odd_lsb,
                         rne_blind_to_bit12=rne_blind_to_bit12)
        exec(compile(source.replace(old, new), f"<{name}>", "exec"), namespace)
        _perturbed_solvers[name] = namespace["run_cell"]
    return _perturbed_solvers[name]


# ============================================================================
# Sets
# ============================================================================

def build_basic(rng):
    dictionary = steering_dictionary()
    counts = [1, 2, 3, 4] * 6
    rng.shuffle(counts)
    cells = []
    for count in counts:
        atoms = separated_atoms(rng, count, 6)
        targets = [(atom, random_amplitude(rng, 8, 60)) for atom in atoms]
        samples, _ = target_cell(dictionary, targets, rng, 24)
        cells.append((random_tag(rng), samples))
    return dictionary, 3, 4096, cells


def build_edge(rng):
    dictionary = steering_dictionary()
    cells = []

    # exact single target
    cells.append((0, [(200 * i, 200 * q) for i, q in dictionary[17]]))

    # all-zero cell
    cells.append((model.TAG_MASK, [(0, 0)] * model.CHANNELS))

    # conjugate pairs, real amplitude, so the first pass ties exactly
    for offset, amplitude in ((20, 90), (32, 40)):
        low = dictionary[64 - offset]
        high = dictionary[64 + offset]
        samples = [(amplitude * (a[0] + b[0]), amplitude * (a[1] + b[1]))
                   for a, b in zip(low, high)]
        cells.append((random_tag(rng), samples))

    # full scale of both signs
    cells.append((random_tag(rng), [(32767, -32768)] * model.CHANNELS))
    for _ in range(2):
        samples = [(rng.choice((32767, -32768)), rng.choice((32767, -32768)))
                   for _ in range(model.CHANNELS)]
        cells.append((random_tag(rng), samples))

    # target sums beyond 16 bits
    for _ in range(2):
        atoms = separated_atoms(rng, 4, 10)
        targets = [(atom, random_amplitude(rng, 150, 250)) for atom in atoms]
        samples, clipped = target_cell(dictionary, targets, rng, 0)
        require(clipped > 0, "edge: target sum stays inside 16 bits")
        cells.append((random_tag(rng), samples))

    # ordinary cells with random tags
    for count in (1, 3):
        atoms = separated_atoms(rng, count, 8)
        targets = [(atom, random_amplitude(rng, 10, 60)) for atom in atoms]
        samples, _ = target_cell(dictionary, targets, rng, 8)
        cells.append((random_tag(rng), samples))
    return dictionary, 3, 0, cells


def build_workload(rng):
    dictionary = steering_dictionary()
    cells = []
    for _ in range(40):
        atoms = separated_atoms(rng, 4, 16)
        targets = [(atom, random_amplitude(rng, 15, 60)) for atom in atoms]
        samples, _ = target_cell(dictionary, targets, rng, 16)
        cells.append((random_tag(rng), samples))
    return dictionary, 3, 0, cells


def build_limit(rng):
    dictionary = steering_dictionary()
    counts = [0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4]
    rng.shuffle(counts)
    cells = []
    for count in counts:
        atoms = separated_atoms(rng, count, 8)
        targets = [(atom, random_amplitude(rng, 8, 60)) for atom in atoms]
        samples, _ = target_cell(dictionary, targets, rng, 24)
        cells.append((random_tag(rng), samples))
    return dictionary, 1, 4096, cells


# Slots of the constructed atoms in the randdict dictionary
NEAR_PAIRS = ((32, 33, 1), (74, 75, 2))
MU_ATOMS = (104, 105, 106)
MU_STEP = 10


def full_scale_atom(rng):
    return [(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(model.CHANNELS)]


def shifted_atom(atom, offsets):
    parts = [value for entry in atom for value in entry]
    for part, offset in offsets.items():
        parts[part] = max(-128, min(127, parts[part] + offset))
    return [(parts[2 * n], parts[2 * n + 1]) for n in range(model.CHANNELS)]


def scaled_cell(atom, amplitude):
    samples = []
    for entry_i, entry_q in atom:
        value_i = amplitude[0] * entry_i - amplitude[1] * entry_q
        value_q = amplitude[0] * entry_q + amplitude[1] * entry_i
        samples.append((model.sat(round_half_away(value_i), 16),
                        model.sat(round_half_away(value_q), 16)))
    return samples


def leftover_amplitude(rng):
    # Each part is an integer plus 1/8, so the refit of the first atom leaves
    # about an eighth of it in the residual and its near copies win the
    # next pass.
    return (rng.randint(-200, 200) + 0.125, rng.randint(-200, 200) + 0.125)


def search_cell(rng, dictionary, first, goal, what):
    for _ in range(200):
        samples = scaled_cell(dictionary[first], leftover_amplitude(rng))
        trace = model.run_cell(dictionary, samples, 3, 0)
        if goal(trace):
            return random_tag(rng), samples
    raise CoverageError(f"randdict: no cell found for {what}")


def build_randdict(rng):
    dictionary = random_dictionary(rng)
    cells = []
    for index in range(16):
        bound = 32767 if index % 2 else 2047
        samples = [(rng.randint(-bound - 1, bound), rng.randint(-bound - 1, bound))
                   for _ in range(model.CHANNELS)]
        cells.append((random_tag(rng), samples))

    # near copies one LSB apart in one or two parts
    for first, second, count in NEAR_PAIRS:
        atom = full_scale_atom(rng)
        flat = [value for entry in atom for value in entry]
        parts = rng.sample(range(2 * model.CHANNELS), count)
        offsets = {part: 1 if flat[part] < 0 else -1 for part in parts}
        dictionary[first] = atom
        dictionary[second] = shifted_atom(atom, offsets)

    for first, second, _ in NEAR_PAIRS:
        def stops_on_copy(trace, pair=(first, second)):
            return (trace.stop == "norm_floor" and trace.picks == [pair[0]]
                    and trace.top_atoms[1][0] == pair[1])
        cells.append(search_cell(rng, dictionary, first, stops_on_copy,
                                 f"the norm floor on atoms {first} and {second}"))

    # third atom far along the difference of the first two
    base = full_scale_atom(rng)
    step = [(rng.randint(-2, 2), rng.randint(-2, 2)) for _ in range(model.CHANNELS)]
    dictionary[MU_ATOMS[0]] = base
    near = {part: value for part, value in enumerate(v for entry in step for v in entry)}
    far = {part: MU_STEP * value + rng.randint(-1, 1) for part, value in near.items()}
    dictionary[MU_ATOMS[1]] = shifted_atom(base, near)
    dictionary[MU_ATOMS[2]] = shifted_atom(base, far)

    def saturates_mu(trace):
        return trace.picks[:3] == list(MU_ATOMS) and trace.saturations["mu"] > 0
    cells.append(search_cell(rng, dictionary, MU_ATOMS[0], saturates_mu, "MU saturation"))
    return dictionary, 3, 0, cells


# Slots of the small-norm families in the sparse dictionary, base atom first
SPARSE_FAMILIES = ((12, 13, 14, 15), (40, 41, 42, 43), (68, 69, 70, 71), (96, 97, 98, 99))
SCALED_PAIR = (120, 121)
SCALED_AMPLITUDES = (-12000, cmath.rect(14000, 2.0))
FAMILY_CHANNELS = range(0, 12)
OFFSET_CHANNELS = range(12, 16)
SPARSE_CELLS = 24
SPARSE_TRIALS = 4000
NORM_WINDOW = (1 << 16, 1 << 18)

# Least number of cells whose words each perturbation must change
SPARSE_SENSITIVE = {"projection_i_lsb": 3, "projection_q_lsb": 1, "norm_i_lsb": 1,
                    "norm_q_lsb": 3, "build_i_tie": 1, "build_q_tie": 3}


def small_atom(rng, low, high, channels):
    while True:
        atom = [(rng.randint(-2, 2), rng.randint(-2, 2)) if n in channels else (0, 0)
                for n in range(model.CHANNELS)]
        if low <= sum(i * i + q * q for i, q in atom) <= high:
            return atom


def build_sums(first, second):
    """Sums that the build of the second atom's basis vector rounds by 2^14."""
    vector = [(i << 6, q << 6) for i, q in first]
    scale, exponent = model.reciprocal(sum(i * i + q * q for i, q in vector))
    product_i, product_q = model.conj_dot(vector, second)
    mu = (model.sat(model.rne(product_i * scale, exponent - 3), 18),
          model.sat(model.rne(product_q * scale, exponent - 3), 18))
    return [model.mul(mu, entry) for entry in vector]


def rounds_past_tie(total):
    # remainder of exactly 3/4 below an even quotient
    return total % (1 << 15) == 0x3000


def small_family(rng):
    # Copies differ from the base by an offset of norm 16 to 48, so a basis
    # vector built from a copy after the base has a norm not far above 2^16.
    # A family is kept only if its builds round past a tie in both parts.
    while True:
        base = small_atom(rng, 20, 60, FAMILY_CHANNELS)
        family = [base]
        for _ in range(3):
            offset = small_atom(rng, 16, 48, FAMILY_CHANNELS)
            family.append([(max(-128, min(127, a + b)), max(-128, min(127, c + d)))
                           for (a, c), (b, d) in zip(base, offset)])
        ties = [0, 0]
        for first in family:
            for second in family:
                if second is not first:
                    for total in build_sums(first, second):
                        ties[0] += rounds_past_tie(total[0])
                        ties[1] += rounds_past_tie(total[1])
        if all(ties):
            return family


def family_cell(rng, dictionary, slots):
    # The first atom gets a moderate amplitude and each later one a larger
    # amplitude, so the residual after the earlier picks lies mostly along
    # the small basis vector of the next.
    order = rng.sample(slots, rng.randint(2, 4))
    limit = rng.choice((1500, 4000, 8000))
    totals = [0j] * model.CHANNELS
    for rank, slot in enumerate(order):
        amplitude = cmath.rect(rng.uniform(0.1, 1.0) * limit * (0.3 if rank == 0 else 1.0),
                               rng.uniform(-math.pi, math.pi))
        for n, (entry_i, entry_q) in enumerate(dictionary[slot]):
            totals[n] += amplitude * complex(entry_i, entry_q)
    return [(model.sat(round_half_away(value.real), 16), model.sat(round_half_away(value.imag), 16))
            for value in totals]


def projection_moves_z(samples, trace, part):
    """True when the projection fault changes some Z of the trace."""
    residual = [tuple(sample) for sample in samples]
    for vector, (scale, exponent), coefficient in zip(trace.basis, trace.reciprocals,
                                                      trace.coefficients):
        projection = flipped_lsb_projection(vector, residual, part)
        if model.sat(model.rne(projection[part] * scale, exponent + 9), 18) != coefficient[part]:
            return True
        updated = []
        for sample, entry in zip(residual, vector):
            product = model.mul(coefficient, entry)
            updated.append((model.sat(sample[0] - model.rne(product[0], 8), 16),
                            model.sat(sample[1] - model.rne(product[1], 8), 16)))
        residual = updated
    return False


def cancelling_cell(base, offset, amplitude):
    # Samples of a * base + amplitude * (3 * base + offset), with a set so
    # that the copy scores zero in the first pass. The base is then picked
    # first, and the back-substitution meets a, about -3 times amplitude,
    # through MU near 3 * 2^14.
    def dot(x, y):
        return sum(complex(*u).conjugate() * complex(*v) for u, v in zip(x, y))
    first = (-amplitude * (3 * dot(base, offset) + dot(offset, offset))
             / (3 * dot(base, base) + dot(offset, base)))
    samples = []
    for u, v in zip(base, offset):
        value = first * complex(*u) + amplitude * complex(*v)
        samples.append((model.sat(round_half_away(value.real), 16),
                        model.sat(round_half_away(value.imag), 16)))
    return samples


def perturbations_seen(dictionary, samples, trace, names):
    words = model.words_from_trace(0, trace)
    seen = []
    for name in names:
        if name.startswith("projection"):
            if not projection_moves_z(samples, trace, name == "projection_q_lsb"):
                continue
        other = perturbed_run_cell(name)(dictionary, samples, 3, 0)
        if model.words_from_trace(0, other) != words:
            seen.append(name)
    return seen


def in_norm_window(trace):
    # a later basis vector with odd Q entries and s = lz(D) of 16 or 17
    return any(NORM_WINDOW[0] <= norm < NORM_WINDOW[1] and any(q & 1 for _, q in vector)
               for norm, vector in zip(trace.norms[1:], trace.basis[1:]))


def build_sparse(rng):
    dictionary = [[(0, 0)] * model.CHANNELS for _ in range(model.ATOMS)]
    for slots in SPARSE_FAMILIES:
        for slot, atom in zip(slots, small_family(rng)):
            dictionary[slot] = atom

    # A copy three times the base plus an offset on channels that the
    # families leave empty, for the back-substitution. Pairs are drawn until
    # both cells pick the pair first and saturate.
    for _ in range(100):
        base = small_atom(rng, 20, 40, range(model.CHANNELS))
        offset = small_atom(rng, 16, 32, OFFSET_CHANNELS)
        dictionary[SCALED_PAIR[0]] = base
        dictionary[SCALED_PAIR[1]] = [(3 * a + b, 3 * c + d)
                                      for (a, c), (b, d) in zip(base, offset)]
        cells = [(random_tag(rng), cancelling_cell(base, offset, amplitude))
                 for amplitude in SCALED_AMPLITUDES]
        traces = [model.run_cell(dictionary, samples, 3, 0) for _, samples in cells]
        if all(trace.picks[:2] == list(SCALED_PAIR) and trace.saturations["solve"]
               for trace in traces):
            break
    else:
        raise CoverageError("sparse: no scaled pair leads the back-substitution to saturate")

    # Draw cells and keep those that add a perturbation still short of its
    # count, until every count is reached.
    missing = Counter(SPARSE_SENSITIVE)
    window = False
    for _ in range(SPARSE_TRIALS):
        if not +missing and window:
            break
        samples = family_cell(rng, dictionary, rng.choice(SPARSE_FAMILIES))
        trace = model.run_cell(dictionary, samples, 3, 0)
        if len(set(trace.picks)) != len(trace.picks):
            continue
        seen = perturbations_seen(dictionary, samples, trace, list(+missing))
        if seen or (not window and in_norm_window(trace)):
            require(len(cells) < SPARSE_CELLS, f"sparse: goals unmet after {SPARSE_CELLS} cells")
            cells.append((random_tag(rng), samples))
            missing.subtract(seen)
            window = window or in_norm_window(trace)
    require(not +missing and window, f"sparse: no cell found for {sorted(+missing)}")
    return dictionary, 3, 0, cells


# The argmax takes atom 127 last in every pass, so each pass after its pick
# ends on an atom that is skipped. With four lanes the takes before it are
# atoms 95 and 63, the last atoms of lanes 2 and 1.
LAST_ATOM = model.ATOMS - 1
LANE_ENDS = (LAST_ATOM, 95, 63)
LAST_ORDERS = ((LAST_ATOM, None, None, None),
               (None, LAST_ATOM, None, None),
               (None, LAST_ATOM, None, None),
               (None, None, LAST_ATOM, None),
               (None, None, LAST_ATOM, None),
               LANE_ENDS + (None,))
RANK_AMPLITUDES = ((50, 60), (32, 42), (20, 28), (10, 16))


def ordered_cell(rng, dictionary, order):
    """Four targets whose amplitudes fall with their place in order, kept
    when the model picks the given atoms at those places."""
    fixed = [atom for atom in order if atom is not None]
    for _ in range(200):
        # Other targets stay clear of both ends of the steering range, since
        # atom 0 lies next to atom 127 in angle.
        others = separated_atoms(rng, order.count(None), 10)
        if any(atom < 8 or atom > LAST_ATOM - 8 for atom in others):
            continue
        if any(abs(atom - other) < 10 for atom in fixed for other in others):
            continue
        free = iter(others)
        atoms = [next(free) if atom is None else atom for atom in order]
        targets = [(atom, random_amplitude(rng, *RANK_AMPLITUDES[rank]))
                   for rank, atom in enumerate(atoms)]
        samples, _ = target_cell(dictionary, targets, rng, 8)
        trace = model.run_cell(dictionary, samples, 3, 0)
        if trace.stop == "limit" and all(atom is None or pick == atom
                                         for atom, pick in zip(order, trace.picks)):
            return random_tag(rng), samples
    raise CoverageError(f"last127: no cell picks the atoms in the order {order}")


def build_last127(rng):
    dictionary = steering_dictionary()

    # exact target, whose second pass stops on a zero score
    cells = [(random_tag(rng), [(200 * i, 200 * q) for i, q in dictionary[LAST_ATOM]])]

    for order in LAST_ORDERS:
        cells.append(ordered_cell(rng, dictionary, order))
    return dictionary, 3, 0, cells

BUILDERS = {
    "basic": build_basic,
    "edge": build_edge,
    "workload": build_workload,
    "limit": build_limit,
    "randdict": build_randdict,
    "sparse": build_sparse,
    "last127": build_last127,
}


# ============================================================================
# Coverage goals
# ============================================================================

def traces_of(dictionary, limit_register, threshold, cells):
    return [model.run_cell(dictionary, samples, limit_register, threshold)
            for _, samples in cells]


def check_common(name, traces):
    for index, trace in enumerate(traces):
        require(len(set(trace.picks)) == len(trace.picks),
                f"{name} cell {index}: an atom was picked twice")
        require(trace.stop in model.STOP_REASONS, f"{name} cell {index}: no stop reason")


def check_basic(traces, cells, dictionary):
    stops = Counter(trace.stop for trace in traces)
    require(stops["energy"] > 0, "basic: no cell stops early on energy")
    require(stops["limit"] > 0, "basic: no cell reaches the limit")


def check_edge(traces, cells, dictionary):
    exact = traces[0]
    require(exact.picks[:1] == [17], "edge: exact target is not found as atom 17")
    require(exact.stop in ("zero_score", "norm_floor"),
            f"edge: exact target stops on {exact.stop}")

    zero = traces[1]
    require(zero.stop == "zero_score" and not zero.picks,
            "edge: all-zero cell does not stop on a zero score")

    for index, pair in ((2, [44, 84]), (3, [32, 96])):
        require(traces[index].top_atoms[0] == pair, f"edge cell {index}: first pass is no tie")
        require(traces[index].picks == pair, f"edge cell {index}: picks {traces[index].picks}")

    total = Counter()
    for trace in traces:
        total.update(trace.saturations)
    require(total["broadcast"] > 0, "edge: no 12-bit broadcast saturation")
    require(total["residual"] > 0, "edge: no 16-bit residual saturation")

    tags = [tag for tag, _ in cells]
    require(0 in tags and model.TAG_MASK in tags, "edge: tag 0 or 0x1FFFFF missing")


def check_workload(traces, cells, dictionary):
    for index, trace in enumerate(traces):
        require(trace.passes == 4 and len(trace.picks) == 4,
                f"workload cell {index}: {len(trace.picks)} targets in {trace.passes} passes")


def check_limit(traces, cells, dictionary):
    stops = Counter(trace.stop for trace in traces)
    for reason in ("energy0", "energy", "limit"):
        require(stops[reason] > 0, f"limit: no cell stops on {reason}")
    require(all(len(trace.picks) <= 2 for trace in traces), "limit: more than two targets")


def check_randdict(traces, cells, dictionary):
    parts = [value for atom in dictionary for entry in atom for value in entry]
    require(-128 in parts and 127 in parts, "randdict: dictionary misses -128 or 127")

    for first, second, _ in NEAR_PAIRS:
        found = [trace for trace in traces
                 if trace.stop == "norm_floor" and trace.picks == [first]
                 and trace.top_atoms[1][0] == second]
        require(found, f"randdict: no cell stops on the norm floor at atoms {first} and {second}")
    require(any(trace.picks[:3] == list(MU_ATOMS) and trace.saturations["mu"] for trace in traces),
            "randdict: no MU saturation on the constructed atoms")


def check_sparse(traces, cells, dictionary):
    require(len(cells) <= SPARSE_CELLS, f"sparse: {len(cells)} cells")
    zero = sum(all(entry == (0, 0) for entry in atom) for atom in dictionary)
    require(zero > model.ATOMS // 2, f"sparse: only {zero} zero atoms")
    require(any(in_norm_window(trace) for trace in traces),
            "sparse: no later basis vector with odd Q entries and a norm in [2^16, 2^18)")
    total = Counter()
    for trace in traces:
        total.update(trace.saturations)
    require(total["solve"] > 0 and total["amplitude"] > 0,
            "sparse: no back-substitution or amplitude saturation")
    scaled = [trace for trace in traces if trace.picks[:2] == list(SCALED_PAIR)]
    require(len(scaled) == len(SCALED_AMPLITUDES), "sparse: scaled pair not picked base first")
    for name, count in SPARSE_SENSITIVE.items():
        solver = perturbed_run_cell(name)
        changed = sum(model.words_from_trace(0, solver(dictionary, samples, 3, 0))
                      != model.words_from_trace(0, trace)
                      for (_, samples), trace in zip(cells, traces))
        require(changed >= count, f"sparse: {name} changes {changed} cells, fewer than {count}")


def check_last127(traces, cells, dictionary):
    for index, trace in enumerate(traces):
        require(LAST_ATOM in trace.picks, f"last127 cell {index}: atom {LAST_ATOM} not picked")
        require(trace.passes > trace.picks.index(LAST_ATOM) + 1,
                f"last127 cell {index}: no pass after the pick of atom {LAST_ATOM}")
    require(traces[0].picks == [LAST_ATOM] and traces[0].stop == "zero_score",
            "last127: exact target does not stop on a zero score")
    four = [trace for trace in traces if trace.stop == "limit"]
    for position in range(3):
        require(any(trace.picks.index(LAST_ATOM) == position for trace in four),
                f"last127: no four-target cell picks atom {LAST_ATOM} at position {position}")

    # a pass that ends on three skipped takes, and one on the last two only
    require(any(trace.picks[:3] == list(LANE_ENDS) for trace in four),
            f"last127: no cell picks atoms {LANE_ENDS} in its first three passes")

CHECKS = {
    "basic": check_basic,
    "edge": check_edge,
    "workload": check_workload,
    "limit": check_limit,
    "randdict": check_randdict,
    "sparse": check_sparse,
    "last127": check_last127,
}


# ============================================================================
# Writing
# ============================================================================

def build_set(name):
    rng = random.Random(SEEDS[name])
    dictionary, limit_register, threshold, cells = BUILDERS[name](rng)
    traces = traces_of(dictionary, limit_register, threshold, cells)
    check_common(name, traces)
    CHECKS[name](traces, cells, dictionary)

    words = []
    for (tag, _), trace in zip(cells, traces):
        words.extend(model.words_from_trace(tag, trace))
    beats = [beat for tag, samples in cells for beat in model.encode_cell(tag, samples)]
    files = {
        "dict": (model.encode_dictionary(dictionary), 4),
        "cfg": ([limit_register, threshold, len(cells), len(words)], 8),
        "cells": (beats, 16),
        "results": (words, 16),
    }
    return files, traces


def render(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def summary(name, files, traces):
    stops = Counter(trace.stop for trace in traces)
    saturations = Counter()
    for trace in traces:
        saturations.update(trace.saturations)
    cells = files["cfg"][0][2]
    words = files["cfg"][0][3]
    stop_text = " ".join(f"{reason}={stops[reason]}" for reason in model.STOP_REASONS)
    saturation_text = " ".join(f"{key}={value}" for key, value in saturations.items() if value)
    return (f"{name:9s} cells {cells:3d} words {words:3d}  {stop_text}"
            f"  saturations: {saturation_text or 'none'}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="gen_cases.py")
    parser.add_argument("--out", type=Path, default=CASES, help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the output folder, write nothing")
    parser.add_argument("sets", nargs="*", default=list(BUILDERS), help="sets to build")
    args = parser.parse_args(argv)

    unknown = [name for name in args.sets if name not in BUILDERS]
    if unknown:
        parser.error(f"unknown set {', '.join(unknown)}")

    # Every set is built and checked before any file is written, so a goal
    # that fails leaves the old vectors in place.
    built = {}
    try:
        for name in args.sets:
            built[name] = build_set(name)
    except CoverageError as error:
        print(f"gen_cases: refused: {error}", file=sys.stderr)
        return 1

    stale = []
    for name, (files, traces) in built.items():
        print(summary(name, files, traces))
        for kind, (values, digits) in files.items():
            path = args.out / f"{name}.{kind}.hex"
            text = render(values, digits)
            if args.check:
                if not path.is_file() or path.read_text() != text:
                    stale.append(str(path))
            else:
                args.out.mkdir(parents=True, exist_ok=True)
                path.write_text(text)

    if stale:
        for path in stale:
            print(f"gen_cases: differs from the generator: {path}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
