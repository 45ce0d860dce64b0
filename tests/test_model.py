# ============================================================================
# test_model.py   Unit tests of the omp reference model
# ============================================================================

import cmath
import random
import shutil
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import omp_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
SETS = ("basic", "edge", "workload", "limit", "randdict", "sparse")
STEERING = gen_cases.steering_dictionary()
ZERO_ATOM = [(0, 0)] * model.CHANNELS


def sparse_dictionary(atoms):
    return [atoms.get(index, ZERO_ATOM) for index in range(model.ATOMS)]


# ============================================================================
# Rounding and saturation
# ============================================================================

def test_rne_ties_to_even():
    assert [model.rne(value, 4) for value in (8, 24, 40, -8, -24, -40)] == [0, 2, 2, 0, -2, -2]
    assert [model.rne(value, 4) for value in (7, 9, -7, -9)] == [0, 1, 0, -1]


def test_rna_ties_away_from_zero():
    assert [model.rna(value, 4) for value in (8, 24, 40, -8, -24, -40)] == [1, 2, 3, -1, -2, -3]
    assert [model.rna(value, 4) for value in (7, 9, -7, -9)] == [0, 1, 0, -1]


@pytest.mark.parametrize("shift", [1, 2, 4, 8, 14, 34])
def test_rounding_against_fractions(shift):
    rng = random.Random(shift)
    values = list(range(-600, 600)) + [rng.randrange(-1 << 60, 1 << 60) for _ in range(2000)]
    for value in values:
        exact = Fraction(value, 1 << shift)
        assert model.rne(value, shift) == round(exact)
        away = int(abs(exact) + Fraction(1, 2))
        assert model.rna(value, shift) == (away if value >= 0 else -away)


def test_saturation_and_leading_one():
    assert model.sat(2048, 12) == 2047
    assert model.sat(-2049, 12) == -2048
    assert model.sat(-2048, 12) == -2048
    assert model.sat_u(-1, 18) == 0
    assert model.sat_u(1 << 18, 18) == (1 << 18) - 1
    assert [model.lz(value) for value in (1, 2, 3, 65535, 65536)] == [0, 1, 1, 15, 16]
    with pytest.raises(ValueError):
        model.lz(0)


def test_broadcast_rounds_then_saturates():
    cases = {32767: 2047, 32760: 2047, 32759: 2047, -32768: -2048,
             -32760: -2048, 8: 1, -8: -1, 7: 0, -7: 0, 24: 2, -24: -2}
    for sample, expected in cases.items():
        assert model.broadcast_sample(sample) == expected


# ============================================================================
# Reciprocal
# ============================================================================

def test_table_entries_never_tie():
    for index, entry in enumerate(model.RECIPROCAL_TABLE):
        divisor = (1 << 17) + (index << 11) + (1 << 10)
        exact = Fraction(1 << 34, divisor)
        assert exact - int(exact) != Fraction(1, 2)
        assert entry == round(exact)
        assert 1 << 16 < entry < 1 << 17


def reciprocal_error_ok(norm):
    # Newton leaves at most 2^-14 from the table, and the rounding of X and
    # the truncation of the mantissa add under 2^-16, so 1.25 * 2^-14 holds.
    scale, exponent = model.reciprocal(norm)
    return abs(scale * norm - (1 << (exponent + 17))) * (1 << 16) < 5 * (1 << (exponent + 17))


def test_reciprocal_every_mantissa():
    for norm in range(1 << 16, 1 << 18):
        assert reciprocal_error_ok(norm), norm


def test_reciprocal_wide_norms():
    rng = random.Random(7)
    for _ in range(50000):
        width = rng.randint(18, 40)
        norm = rng.randrange(1 << (width - 1), 1 << width)
        assert reciprocal_error_ok(norm), norm


def test_reciprocal_refuses_norm_below_floor():
    with pytest.raises(ValueError):
        model.reciprocal((1 << 16) - 1)


# ============================================================================
# Stop rules
# ============================================================================

def test_exact_target_stops_without_repeat():
    samples = [(200 * i, 200 * q) for i, q in STEERING[17]]
    trace = model.run_cell(STEERING, samples, 3, 0)
    assert trace.picks == [17]
    assert trace.stop in ("zero_score", "norm_floor")
    words = model.result_words(STEERING, (5, samples), 3, 0)
    assert words == [model.pack_word(5, 1, 1, 0, 17, (200, 0))]


def test_zero_cell_gives_one_miss_word():
    cell = (model.TAG_MASK, [(0, 0)] * model.CHANNELS)
    assert model.passes_and_picks(STEERING, cell, 3, 0) == (1, [], "zero_score")
    assert model.result_words(STEERING, cell, 3, 0) == [model.pack_word(model.TAG_MASK, 1, 0, 0, 0, (0, 0))]


def test_tie_goes_to_lower_atom():
    atom = STEERING[40]
    dictionary = sparse_dictionary({5: atom, 9: atom})
    trace = model.run_cell(dictionary, [(100 * i, 100 * q) for i, q in atom], 3, 0)
    assert trace.top_atoms[0] == [5, 9]
    assert trace.picks == [5]


def test_norm_floor_stops_near_copy():
    atom = STEERING[40]
    near = [(atom[0][0] - 3, atom[0][1])] + atom[1:]
    dictionary = sparse_dictionary({5: atom, 9: near})
    samples = [(100 * i, 100 * q) for i, q in atom]
    samples[0] = (samples[0][0] + 5000, samples[0][1])
    trace = model.run_cell(dictionary, samples, 3, 0)
    assert trace.stop == "norm_floor"
    assert trace.passes == 2
    assert len(trace.picks) == 1
    assert trace.norms[1] < model.NORM_FLOOR
    assert len(model.words_from_trace(1, trace)) == 1


def test_energy_compare_is_strict():
    samples = [(4, 0)] + [(0, 0)] * 15
    assert model.run_cell(STEERING, samples, 3, 1).stop == "zero_score"
    assert model.run_cell(STEERING, samples, 3, 2).stop == "energy0"


def test_limit_counts_targets():
    samples = gen_cases.target_cell(STEERING, [(10, (40, 0)), (60, (0, 40)), (100, (30, 30))],
                                    random.Random(1), 0)[0]
    traces = [model.run_cell(STEERING, samples, register, 0) for register in range(4)]
    for register, trace in enumerate(traces[:3]):
        assert (trace.passes, len(trace.picks), trace.stop) == (register + 1, register + 1, "limit")
        assert trace.picks == traces[2].picks[:register + 1]
    assert traces[3].picks[:3] == traces[2].picks


# ============================================================================
# Saturation
# ============================================================================

def test_full_scale_broadcast_keeps_sign():
    samples = [(32767, -32768)] * model.CHANNELS
    trace = model.run_cell(STEERING, samples, 0, 0)
    assert trace.saturations["broadcast"] == 16
    assert trace.picks == [64]


def test_residual_update_saturates():
    rng = random.Random(3)
    samples = [(rng.choice((32767, -32768)), rng.choice((32767, -32768)))
               for _ in range(model.CHANNELS)]
    trace = model.run_cell(STEERING, samples, 0, 0)
    coefficient = trace.coefficients[0]
    unclamped = []
    for sample, entry in zip(samples, trace.basis[0]):
        product = model.mul(coefficient, entry)
        unclamped.append((sample[0] - model.rne(product[0], 8), sample[1] - model.rne(product[1], 8)))
    assert trace.residual == [(model.sat(i, 16), model.sat(q, 16)) for i, q in unclamped]
    assert trace.residual != unclamped
    assert trace.saturations["residual"] > 0


# ============================================================================
# Amplitudes
# ============================================================================

def fourier_dictionary(skew):
    # Atoms 0 to 3 lean on their neighbour by the skew, so the
    # back-substitution has real work. Atoms 4 to 15 stay orthogonal.
    fourier = [[cmath.exp(-2j * cmath.pi * j * n / 16) for n in range(16)] for j in range(16)]
    atoms = {}
    for j in range(16):
        if j < 4:
            values = [100 * (a + skew * b) for a, b in zip(fourier[j], fourier[(j + 1) % 4])]
        else:
            values = [127 * a for a in fourier[j]]
        atoms[j] = [(gen_cases.round_half_away(v.real), gen_cases.round_half_away(v.imag))
                    for v in values]
    return sparse_dictionary(atoms)


@pytest.mark.parametrize("skew", [0.0, 0.25])
def test_back_substitution_recovers_amplitudes(skew):
    dictionary = fourier_dictionary(skew)
    rng = random.Random(11)
    largest_mu = 0
    for _ in range(40):
        amplitudes = {j: (rng.randint(-30, 30), rng.randint(-30, 30)) for j in range(4)}
        samples = []
        for n in range(16):
            total_i = sum(a[0] * dictionary[j][n][0] - a[1] * dictionary[j][n][1]
                          for j, a in amplitudes.items())
            total_q = sum(a[0] * dictionary[j][n][1] + a[1] * dictionary[j][n][0]
                          for j, a in amplitudes.items())
            samples.append((total_i, total_q))
        trace = model.run_cell(dictionary, samples, 3, 0)
        assert sorted(trace.picks) == [0, 1, 2, 3]
        for atom, found in zip(trace.picks, trace.amplitudes):
            assert abs(found[0] - amplitudes[atom][0]) <= 1
            assert abs(found[1] - amplitudes[atom][1]) <= 1
        for column in trace.mu:
            for mu in column:
                largest_mu = max(largest_mu, abs(mu[0]), abs(mu[1]))
    if skew:
        assert largest_mu > 1 << 11


# ============================================================================
# Word and beat layout
# ============================================================================

def test_result_word_layout():
    assert model.pack_word(model.TAG_MASK, 1, 1, 3, 127, (-1, -32768)) == 0xFFFFFFFFFFFF8000
    assert model.pack_word(1, 0, 1, 2, 5, (3, -2)) == 0x00000B050003FFFE
    fields = model.unpack_word(0x00000B050003FFFE)
    assert fields == {"tag": 1, "final": 0, "hit": 1, "target": 2, "atom": 5,
                      "amp_i": 3, "amp_q": -2}


def test_cell_beat_layout():
    samples = [(n, -n - 1) for n in range(16)]
    beats = model.encode_cell(0x1ABCDE, samples)
    assert beats[0] == 0x1ABCDE
    assert beats[1] == 0x0001FFFE_0000FFFF
    assert beats[8] == 0x000FFFF0_000EFFF1
    assert model.decode_cells(beats) == [(0x1ABCDE, samples)]


def test_dictionary_entry_layout():
    dictionary = [[(-128, 127)] * 16] * 128
    assert model.encode_dictionary(dictionary)[0] == 0x807F
    assert model.decode_dictionary(model.encode_dictionary(dictionary)) == dictionary


# ============================================================================
# Vector files
# ============================================================================

@pytest.mark.parametrize("name", SETS)
def test_vectors_match_model(name):
    assert model.check_case(CASES / name) == []


def test_vectors_match_generator():
    assert gen_cases.main(["--check"]) == 0


def copy_case(name, folder):
    for path in CASES.glob(f"{name}.*.hex"):
        shutil.copy(path, folder / path.name)
    return folder / name


def test_checker_flags_tampered_results(tmp_path):
    prefix = copy_case("basic", tmp_path)
    results = Path(f"{prefix}.results.hex")
    lines = results.read_text().splitlines()
    lines[7] = f"{int(lines[7], 16) ^ 1:016x}"
    results.write_text("\n".join(lines) + "\n")
    messages = model.check_case(prefix)
    assert len(messages) == 1 and "line 7" in messages[0]
    assert model.main(["check", str(prefix)]) == 1


def test_checker_fails_on_bad_lines(tmp_path):
    prefix = copy_case("edge", tmp_path)
    results = Path(f"{prefix}.results.hex")
    lines = results.read_text().splitlines()
    results.write_text("\n".join(lines[:-1]) + "\n")
    assert model.main(["check", str(prefix)]) == 1
    results.write_text("\n".join(lines[:-1] + ["// end"]) + "\n")
    assert model.main(["check", str(prefix)]) == 1
    Path(f"{prefix}.cfg.hex").unlink()
    assert model.main(["check", str(prefix)]) == 1


def test_generator_refuses_missed_goal(tmp_path, monkeypatch):
    def short_workload(rng):
        dictionary, _, threshold, cells = gen_cases.build_workload(rng)
        return dictionary, 2, threshold, cells

    monkeypatch.setitem(gen_cases.BUILDERS, "workload", short_workload)
    assert gen_cases.main(["--out", str(tmp_path), "basic", "workload"]) == 1
    assert list(tmp_path.iterdir()) == []


# ============================================================================
# Refit perturbations of the sparse goals
# ============================================================================

def test_blind_rounding_differs_only_above_a_tie():
    for value in range(-(1 << 17), 1 << 17, 7):
        differs = gen_cases.rne_blind_to_bit12(value, 14) != model.rne(value, 14)
        assert differs == (value % (1 << 15) == 0x3000)
    assert gen_cases.rne_blind_to_bit12(0x3000, 14) == 0
    assert model.rne(0x3000, 14) == 1


def test_norm_without_odd_lsb():
    vector = [(3, 5), (-3, 4), (2, -7)] + [(0, 0)] * 13
    exact = sum(i * i + q * q for i, q in vector)
    assert gen_cases.norm_without_odd_lsb(vector, 0) == exact - 2
    assert gen_cases.norm_without_odd_lsb(vector, 1) == exact - 2


def test_flipped_projection_keeps_even_terms():
    rng = random.Random(9)
    residual = [(rng.randint(-999, 999), rng.randint(-999, 999)) for _ in range(16)]
    even = [(64 * rng.randint(-2, 2), 64 * rng.randint(-2, 2)) for _ in range(16)]
    assert gen_cases.flipped_lsb_projection(even, residual, 0) == model.conj_dot(even, residual)
    odd = [(2 * rng.randint(-99, 99) + 1, 2 * rng.randint(-99, 99) + 1) for _ in range(16)]
    flipped = gen_cases.flipped_lsb_projection(odd, residual, 0)
    exact = model.conj_dot(odd, residual)
    assert flipped[0] != exact[0] and abs(flipped[0] - exact[0]) <= 17
    assert flipped[1] == exact[1]


def test_sparse_goals_refuse_insensitive_cells():
    case = model.load_case(CASES / "sparse")
    cells = case.cells[:2]
    traces = gen_cases.traces_of(case.dictionary, 3, 0, cells)
    with pytest.raises(gen_cases.CoverageError):
        gen_cases.check_sparse(traces, cells, case.dictionary)


def test_perturbation_needs_its_model_line(monkeypatch):
    monkeypatch.setitem(gen_cases.PERTURBATIONS, "norm_q_lsb", ("norm = no such line", "norm = 0"))
    monkeypatch.setattr(gen_cases, "_perturbed_solvers", {})
    with pytest.raises(gen_cases.CoverageError):
        gen_cases.perturbed_run_cell("norm_q_lsb")
