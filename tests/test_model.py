import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

from dmp_model import (  # noqa: E402
    LEVELS, Profile, StatisticsEntry, StatisticsWindow, Subcarrier, amplitude, crossbar, decide, decision_error,
    demap, derotate, gray, half_word, level_constants, llr_word, loop_update, metrics,
    odd_level, phasor, phasor_entry, rhu, round_half_away, run_loop, sat, statistics_error,
    subcarrier_half_word, table_sine, to_signed,
)
import gen_cases  # noqa: E402

LOCKED_FROM = 512


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def residual_degrees(result, phase):
    derotation = math.atan2(-result.p_q, result.p_i)
    return (math.degrees(phase - derotation) + 45.0) % 90.0 - 45.0


# NUMBER FORMATS

def test_round_half_up_and_saturate():
    assert [rhu(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert [rhu(v, 2) for v in (-7, -6, -5, -2, 2, 5, 6)] == [-2, -1, -1, 0, 1, 1, 2]
    assert rhu(-5, 0) == -5
    assert rhu(-(1 << 21), 31) == 0
    assert [sat(v, 8) for v in (-300, -129, -128, 127, 128, 300)] == [-128, -128, -128, 127, 127, 127]
    assert [sat(v, 5) for v in (-17, -16, 15, 16)] == [-16, -16, 15, 15]


# PHASOR TABLE

def test_phasor_table_matches_sine_and_is_symmetric():
    for n in range(256):
        exact = 127 * math.sin(math.pi * n / 128)
        assert abs(abs(exact - math.trunc(exact)) - 0.5) > 1e-6
        assert table_sine(n) == round_half_away(exact)
        p_i, p_q = phasor_entry(n)
        assert -127 <= p_i <= 127 and -127 <= p_q <= 127
        assert table_sine(n) == -table_sine((n + 128) % 256)
        assert table_sine(n) == table_sine((128 - n) % 256)
        assert p_i == phasor_entry((256 - n) % 256)[0]
        assert p_q == -phasor_entry((256 - n) % 256)[1]
        angle = math.degrees(math.atan2(-p_q, p_i)) % 360.0
        assert abs((angle - 360.0 * n / 256 + 180.0) % 360.0 - 180.0) < 0.25
        assert 126.5 <= abs(complex(p_i, p_q)) <= 127.7

    assert phasor_entry(0) == (127, 0)
    assert phasor_entry(64) == (0, -127)
    assert phasor_entry(128) == (-127, 0)
    assert phasor_entry(192) == (0, 127)
    assert phasor(0x00FF) == (127, 0)
    assert phasor(0x4000) == (0, -127)


def test_derotator_turns_by_minus_theta():
    for n in (0, 32, 85, 200):
        p_i, p_q = phasor_entry(n)
        x = 100 * cmath.exp(1j * 2 * math.pi * n / 256)
        y_i, y_q = derotate(round(x.real), round(x.imag), p_i, p_q)
        assert abs(complex(y_i, y_q) - 100 * 127 / 128) < 2.0
    assert derotate(-128, -128, -127, 127) == (127, 0)
    assert derotate(-128, 127, 127, 127) == (-128, -1)


# LEVELS AND DEMAPPER

def test_levels_and_gray_labels():
    assert [amplitude(k) for k in LEVELS] == [-84, -60, -36, -12, 12, 36, 60, 84]
    labels = [gray(k) for k in LEVELS]
    assert labels == [0, 1, 3, 2, 6, 7, 5, 4]
    assert sorted(labels) == list(LEVELS)
    for k in range(7):
        assert bin(labels[k] ^ labels[k + 1]).count("1") == 1
    assert abs(complex(84, 84)) < 127


def test_metric_is_the_scaled_expansion():
    rng = random.Random(1)
    for _ in range(2000):
        y = rng.randrange(-128, 128)
        w = rng.randrange(256)
        penalties = [rng.randrange(256) for _ in LEVELS]
        level_metrics = metrics(y, w, level_constants(w, penalties))
        for k in LEVELS:
            full = -256 * penalties[k] - w * (y - amplitude(k)) ** 2 + w * y * y
            assert 8 * level_metrics[k] == full


def test_demapper_widths():
    for w in (0, 1, 255):
        for penalties in ([0] * 8, [255] * 8):
            constants = level_constants(w, penalties)
            assert all(fits(c, 19) for c in constants)
            for y in range(-128, 128):
                assert fits(w * y, 16)
                level_metrics = metrics(y, w, constants)
                assert all(fits(m, 21) for m in level_metrics)
                d = demap(y, y, w, constants, constants, 0)
                assert all(fits(llr, 5) for llr in d.llrs)


def test_decision_is_nearest_level_and_lowest_on_ties():
    constants = level_constants(64, [0] * 8)
    for y in range(-128, 128):
        distances = [abs(y - amplitude(k)) for k in LEVELS]
        assert decide(metrics(y, 64, constants)) == distances.index(min(distances))
    assert decide(metrics(24, 64, constants)) == 4
    assert decide(metrics(-48, 64, constants)) == 1
    assert decide(metrics(100, 0, level_constants(0, [7] * 8))) == 0


def test_llr_signs_follow_the_decision_and_lane_order():
    rng = random.Random(2)
    for _ in range(3000):
        y_i = rng.randrange(-128, 128)
        y_q = rng.randrange(-128, 128)
        w = rng.randrange(256)
        constants_i = level_constants(w, [rng.randrange(256) for _ in LEVELS])
        constants_q = level_constants(w, [rng.randrange(256) for _ in LEVELS])
        shift = rng.randrange(32)
        d = demap(y_i, y_q, w, constants_i, constants_q, shift)
        for j in range(3):
            for llr, k in ((d.llrs[j], d.k_i), (d.llrs[3 + j], d.k_q)):
                if (gray(k) >> j) & 1:
                    assert llr <= 0
                else:
                    assert llr >= 0
        other = demap(y_i, (y_q + 37) % 256 - 128, w, constants_i, constants_q, shift)
        assert other.llrs[:3] == d.llrs[:3]
        assert d.point == 8 * d.k_q + d.k_i


def test_noiseless_points_decided_right_over_a_full_turn():
    w = 64
    constants_i = level_constants(w, gen_cases.PRIORS_I)
    constants_q = level_constants(w, gen_cases.PRIORS_Q)
    for step in range(1024):
        phase = 2 * math.pi * step / 1024
        rotation = cmath.exp(1j * phase)
        p_i, p_q = phasor_entry(round(step / 4) % 256)
        for k_i in LEVELS:
            for k_q in LEVELS:
                x = complex(amplitude(k_i), amplitude(k_q)) * rotation
                assert max(abs(x.real), abs(x.imag)) < 127.5
                y_i, y_q = derotate(round_half_away(x.real), round_half_away(x.imag), p_i, p_q)
                d = demap(y_i, y_q, w, constants_i, constants_q, 0)
                assert (d.k_i, d.k_q) == (k_i, k_q), (step, k_i, k_q)


# POINT STATISTICS

def test_statistics_of_the_worst_window_fit_their_fields():
    negative_prior = [255] * 7 + [0]
    positive_prior = [0] + [255] * 7
    cases = [(-128, negative_prior, 7), (127, positive_prior, 0)]
    for y, penalties, level in cases:
        constants = level_constants(0, penalties)
        entry = StatisticsEntry()
        for _ in range(255):
            d = demap(y, y, 0, constants, constants, 0)
            assert (d.k_i, d.k_q) == (level, level)
            entry.add(y, y, d.k_i, d.k_q)
        assert entry.fits()
        assert entry.count == 255
        assert entry.sum_i == entry.sum_q == 255 * y
        assert entry.sum_e2 == 255 * 2 * statistics_error(y, level) ** 2
        assert StatisticsEntry.unpack(entry.pack()) == entry
    assert statistics_error(-128, 7) == -128
    assert 255 * 2 * 128 ** 2 == 8355840 < 1 << 24
    word = StatisticsEntry(-1, 2, 255, 8355840).pack()
    assert word == (8355840 << 40) | (255 << 32) | (2 << 16) | 0xFFFF


def test_statistics_window_takes_its_length_and_closes():
    window = StatisticsWindow(3)
    for y_i, y_q in ((13, 12), (-60, 85), (11, 10), (12, 12)):
        window.update(y_i, y_q, decide(metrics(y_i, 1, level_constants(1, [0] * 8))),
                      decide(metrics(y_q, 1, level_constants(1, [0] * 8))))
    assert not window.open
    assert StatisticsEntry.unpack(window.word(36)) == StatisticsEntry(24, 22, 2, 1 + 0 + 1 + 4)
    assert StatisticsEntry.unpack(window.word(57)) == StatisticsEntry(-60, 85, 1, 1)
    assert window.word(0) == 0
    window.start(0)
    assert not window.open and window.word(36) == 0


# CROSSBAR AND LLR WORDS

def test_crossbar_selects_and_invalid_halves():
    lane_llrs = [[6 * lane + b - 12 for b in range(6)] for lane in range(4)]
    inputs = [llr for lane in lane_llrs for llr in lane]
    for s in range(32):
        slots = crossbar(lane_llrs, [[s] * 12, [s] * 12], [True, True])
        assert slots[:12] == [inputs[s % 24]] * 12
        assert slots[12:] == [inputs[(s + 12) % 24]] * 12
    reached = {crossbar(lane_llrs, [[s] * 12, [s] * 12], [True, True])[12] for s in range(24)}
    assert reached == set(inputs)
    slots = crossbar(lane_llrs, [list(range(12)), list(range(12))], [True, False])
    assert slots[12:] == [0] * 12
    assert crossbar(lane_llrs[:2], [[13] * 12], [True]) == [inputs[1]] * 12

    word = llr_word([-1] * 24)
    for c in range(2):
        half = (word >> (64 * c)) & ((1 << 64) - 1)
        assert half >> 60 == 0
        assert half == (1 << 60) - 1
    assert half_word([1] + [0] * 11) == 1
    assert half_word([0] * 11 + [-16]) == 16 << 55


# PROFILES

def test_profile_layout():
    assert Profile(freq=-1).pack() == 0xFFFF << 216 | Profile(freq=0).pack()
    assert Profile(ki=15).pack() & (0xF << 212) == 0xF << 212
    assert Profile(kp=9).pack() & (0xF << 208) == 9 << 208
    assert Profile(llr_shift=31).pack() & (0xFF << 200) == 31 << 200
    assert Profile(selects=[0] * 11 + [31]).pack() == 31 << 55
    assert Profile(w=0xA5, selects=[0] * 12).pack() == 0xA5 << 64
    assert Profile(selects=[0] * 12, q_i=[0] * 7 + [0x81]).pack() == 0x81 << 128
    assert Profile(selects=[0] * 12, q_q=[0x7E] + [0] * 7).pack() == 0x7E << 136

    rng = random.Random(3)
    for _ in range(200):
        profile = Profile(selects=[rng.randrange(32) for _ in range(12)], w=rng.randrange(256),
                          q_i=[rng.randrange(256) for _ in LEVELS],
                          q_q=[rng.randrange(256) for _ in LEVELS],
                          llr_shift=rng.randrange(32), kp=rng.randrange(16), ki=rng.randrange(16),
                          freq=rng.randrange(-32768, 32768))
        word = profile.pack()
        assert word >> 232 == 0 and (word >> 205) & 7 == 0 and (word >> 60) & 15 == 0
        assert Profile.unpack(word) == profile
        assert Profile.from_stage_words(profile.stage_words()) == profile


# CARRIER LOOP

def test_loop_update_uses_old_values_and_wraps():
    assert loop_update(0, 0, 100, 2, 4) == (25, 100)
    assert loop_update(25, 100, 0, 2, 4) == (31, 100)
    assert loop_update(0xFFFF, 0, 2, 1, 0) == (0, 2)
    assert loop_update(0, 0x7FFFFFFF, 1, 0, 15) == (1, -(1 << 31))
    assert loop_update(0, -(3 << 14), 0, 0, 15) == (0xFFFF, -(3 << 14))


def symbol_level_loop(profile, symbols, gaps):
    """Symbol n sees every loop update of the symbols sampled at least 9 edges before it."""
    constants_i, constants_q = profile.constants()
    theta = 0
    integrator = to_signed(profile.freq << profile.ki, 32)
    edges = []
    edge = 0
    for gap in gaps:
        edges.append(edge)
        edge += 1 + gap
    errors = []
    thetas = []
    applied = 0
    for n, symbol in enumerate(symbols):
        while applied < n and edges[applied] + 9 <= edges[n]:
            theta, integrator = loop_update(theta, integrator, errors[applied], profile.kp, profile.ki)
            applied += 1
        thetas.append(theta)
        p_i, p_q = phasor(theta)
        error = 0
        for x_i, x_q in symbol:
            y_i, y_q = derotate(x_i, x_q, p_i, p_q)
            d = demap(y_i, y_q, profile.w, constants_i, constants_q, 0)
            error += y_q * odd_level(d.k_i) - y_i * odd_level(d.k_q)
        errors.append(error)
    return thetas, edges


def test_loop_latency_of_nine_symbols():
    profile, symbols, _, _ = gen_cases.scenario("loop_freq")
    symbols = symbols[:400]
    _, results = run_loop(profile, symbols)
    expected, _ = symbol_level_loop(profile, symbols, [0] * len(symbols))
    assert [r.phasor_theta for r in results] == expected

    rng = random.Random(4)
    gaps = [rng.choice((0, 0, 0, 1, 3, 9)) for _ in symbols]
    expected, edges = symbol_level_loop(profile, symbols, gaps)
    subcarrier = Subcarrier()
    thetas = []
    for n, symbol in enumerate(symbols):
        thetas.append(subcarrier.step(symbol, commit=(profile, 1) if n == 0 else None).phasor_theta)
        for _ in range(gaps[n]):
            assert subcarrier.step() is None
    assert thetas == expected

    changed = list(symbols)
    changed[200] = [(127, -127), (127, -127)]
    _, other = run_loop(profile, changed)
    assert [r.phasor_theta for r in other[:209]] == [r.phasor_theta for r in results[:209]]
    assert other[209].phasor_theta != results[209].phasor_theta


def test_leaf_switch_clears_the_loop_and_drops_old_symbols():
    profile, symbols, _, _ = gen_cases.scenario("loop_freq")
    other_leaf = Profile(w=64, kp=1, ki=4, freq=7, llr_shift=8)
    switch = 300

    _, reference = run_loop(profile, symbols[:400])
    assert reference[switch].phasor_theta != 0

    subcarrier = Subcarrier()
    results = []
    for n, symbol in enumerate(symbols[:400]):
        commit = (profile, 1) if n == 0 else (other_leaf, 2) if n == switch else None
        results.append(subcarrier.step(symbol, commit=commit))
    assert results[:switch] == reference[:switch]
    assert all(r.phasor_theta == 0 for r in results[switch:switch + 9])
    assert results[switch].epoch != results[switch - 1].epoch
    first = results[switch].phase_error
    assert results[switch + 9].phasor_theta == (rhu(first, 1) + 7) & 0xFFFF

    subcarrier = Subcarrier()
    refreshed = []
    for n, symbol in enumerate(symbols[:400]):
        commit = (profile, 1) if n in (0, switch) else None
        refreshed.append(subcarrier.step(symbol, commit=commit))
    assert [r.phasor_theta for r in refreshed] == [r.phasor_theta for r in reference]


def test_invalid_profile_holds_the_loop():
    profile, symbols, _, _ = gen_cases.scenario("loop_freq")
    subcarrier = Subcarrier()
    for symbol in symbols[:60]:
        result = subcarrier.step(symbol)
        assert not result.valid and result.phasor_theta == 0
        assert all((lane.err_i, lane.err_q) == (0, 0) for lane in result.lanes)
        assert subcarrier_half_word(result) == 0
    assert subcarrier.integrator == 0
    result = subcarrier.step(symbols[60], commit=(profile, 0))
    assert result.valid and subcarrier.integrator == profile.freq << profile.ki


def locked_residuals(name):
    profile, symbols, sent, phases = gen_cases.scenario(name)
    _, results = run_loop(profile, symbols)
    residuals = [residual_degrees(results[n], phases[n]) for n in range(LOCKED_FROM, len(results))]
    return profile, symbols, sent, phases, results, residuals


def test_residual_phase_at_the_largest_ki(capsys):
    profile, _, _, _, _, residuals = locked_residuals("loop_ki15")
    assert profile.ki == 15
    mean = sum(residuals) / len(residuals)
    with capsys.disabled():
        print("\nloop_ki15: mean residual phase {:+.3f} deg, range {:+.3f} to {:+.3f} deg "
              "over symbols {} to 1023".format(mean, min(residuals), max(residuals), LOCKED_FROM))
    assert abs(mean) < 1.0
    assert max(abs(r) for r in residuals) < 1.5


def test_other_trajectories_lock(capsys):
    for name in ("loop_static120", "loop_freq"):
        _, _, _, _, _, residuals = locked_residuals(name)
        mean = sum(residuals) / len(residuals)
        with capsys.disabled():
            print("\n{}: mean residual phase {:+.3f} deg, range {:+.3f} to {:+.3f} deg".format(
                name, mean, min(residuals), max(residuals)))
        assert abs(mean) < 1.0


def test_decision_error_in_the_equalizer_frame():
    _, symbols, sent, phases, results, _ = locked_residuals("loop_static120")
    quadrants = set()
    for n in range(LOCKED_FROM, len(results)):
        result = results[n]
        conjugate = complex(result.p_i, -result.p_q) / 128
        for lane, (x_i, x_q), (k_i, k_q) in zip(result.lanes, symbols[n], sent[n]):
            decided = complex(amplitude(lane.k_i), amplitude(lane.k_q))
            err = complex(lane.err_i, lane.err_q)
            exact = complex(x_i, x_q) - decided * conjugate
            assert abs(err.real - exact.real) <= 0.5 and abs(err.imag - exact.imag) <= 0.5

            rotated = (complex(lane.y_i, lane.y_q) - decided) * conjugate
            assert abs(err.real - rotated.real) <= 3 and abs(err.imag - rotated.imag) <= 3

            truth = complex(x_i, x_q) - complex(amplitude(k_i), amplitude(k_q)) * cmath.exp(1j * phases[n])
            assert abs(err - truth) < 2.5
            quadrants.add(round(math.degrees(cmath.phase(decided / complex(amplitude(k_i), amplitude(k_q))))))
    assert quadrants == {90}
    assert decision_error(100, 0, 7, 3, 0, -127) == (88, -83)
    assert decision_error(-128, -128, 7, 7, 127, 0) == (-128, -128)
    assert decision_error(127, 127, 0, 0, 127, 0) == (127, 127)
    assert decision_error(-128, -128, 7, 7, -127, 0) == (-45, -45)
