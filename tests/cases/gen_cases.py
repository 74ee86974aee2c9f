import math
import random
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES.parent.parent / "model"))

from dmp_model import (  # noqa: E402
    LEVELS, Profile, amplitude, decision_error, demap, derotate, phase_detector, phasor_entry,
    round_half_away, run_loop, sat, statistics_error, subcarrier_half_word, to_unsigned,
)

GENERATOR = "gen_cases.py"


# HEX LINES

def hex_line(fields):
    value = 0
    width = 0
    for field_value, bits in fields:
        value = (value << bits) | to_unsigned(field_value, bits)
        width += bits
    assert width % 4 == 0
    return format(value, "0{}x".format(width // 4))


def write_case(name, header, lines):
    text = "// {} {}: {}\n".format(GENERATOR, name, header) + "\n".join(lines) + "\n"
    (CASES / (name + ".hex")).write_text(text)


def level_fields(values, bits):
    return [(values[k], bits) for k in reversed(LEVELS)]


# PHASOR TABLE

def phasor_case():
    lines = []
    for n in range(256):
        p_i, p_q = phasor_entry(n)
        lines.append(hex_line([(p_i, 8), (p_q, 8)]))
    write_case("phasor", "256 lines, line n is table address n = theta[15:8], "
               "16 bits {pI[7:0], pQ[7:0]}, two's complement", lines)


# DEMAPPER

Y_CORNERS = [-128, -127, -97, -96, -84, -73, -72, -49, -48, -36, -25, -24, -13, -12, -1, 0,
             1, 11, 12, 23, 24, 36, 47, 48, 60, 71, 72, 84, 95, 96, 126, 127]
W_CORNERS = [0, 1, 255]


def prior_set(rng, kind):
    if kind == 0:
        return [0] * 8
    if kind == 1:
        return [255] * 8
    if kind == 2:
        value = rng.getrandbits(8)
        return [value] * 8
    if kind == 3:
        return [rng.getrandbits(4) for _ in LEVELS]
    return [rng.getrandbits(8) for _ in LEVELS]


def demap_case():
    rng = random.Random(5101)
    vectors = []
    for corner in Y_CORNERS:
        for _ in range(8):
            vectors.append((corner, rng.choice(Y_CORNERS)))
            vectors.append((rng.choice(Y_CORNERS), corner))
    while len(vectors) < 1280:
        vectors.append((rng.randrange(-128, 128), rng.randrange(-128, 128)))
    vectors = [(y_i, y_q, rng.choice(W_CORNERS) if rng.random() < 0.2 else rng.getrandbits(8),
                prior_set(rng, rng.randrange(5)), prior_set(rng, rng.randrange(5)))
               for y_i, y_q in vectors]

    lines = []
    for index, (y_i, y_q, w, q_i, q_q) in enumerate(vectors):
        llr_shift = index % 32
        profile = Profile(w=w, q_i=q_i, q_q=q_q, llr_shift=llr_shift)
        constants_i, constants_q = profile.constants()
        d = demap(y_i, y_q, w, constants_i, constants_q, llr_shift)
        fields = [(y_i, 8), (y_q, 8), (w, 8), (llr_shift, 8)]
        fields += level_fields(q_i, 8) + level_fields(q_q, 8)
        fields += [(d.point, 8)]
        fields += [(d.llrs[b], 8) for b in reversed(range(6))]
        fields += level_fields(constants_q, 20) + level_fields(constants_i, 20)
        lines.append(hex_line(fields))
    write_case("demap", "536 bits per line {yI[7:0], yQ[7:0], w[7:0], 3'b0, llr_shift[4:0], "
               "qI[7]..qI[0] (8 bits each), qQ[7]..qQ[0] (8 bits each), 2'b0, kQ[2:0], kI[2:0], "
               "llr[5]..llr[0] (5 bits sign-extended to 8 each), cQ[7]..cQ[0], cI[7]..cI[0] "
               "(19 bits sign-extended to 20 each)}, two's complement", lines)


# DEROTATOR AND DECISION ERROR

X_CORNERS = [-128, -127, -1, 0, 1, 126, 127]
P_CORNERS = [-127, -1, 0, 1, 127]


def derotator_case():
    rng = random.Random(5102)
    vectors = []
    for x_i in X_CORNERS:
        for x_q in X_CORNERS:
            for p_i, p_q in ((127, 0), (-127, 0), (0, 127), (0, -127), (127, 127), (-127, -127),
                             (127, -127), (rng.choice(P_CORNERS), rng.choice(P_CORNERS))):
                vectors.append((x_i, x_q, p_i, p_q))
    n = 0
    while len(vectors) < 1536:
        p_i, p_q = phasor_entry(n % 256)
        n += 1
        vectors.append((rng.randrange(-128, 128), rng.randrange(-128, 128), p_i, p_q))
    while len(vectors) < 2048:
        vectors.append((rng.randrange(-128, 128), rng.randrange(-128, 128),
                        rng.randrange(-127, 128), rng.randrange(-127, 128)))

    lines = []
    for x_i, x_q, p_i, p_q in vectors:
        k_i = rng.getrandbits(3)
        k_q = rng.getrandbits(3)
        y_i, y_q = derotate(x_i, x_q, p_i, p_q)
        err_i, err_q = decision_error(x_i, x_q, k_i, k_q, p_i, p_q)
        lines.append(hex_line([
            (x_i, 8), (x_q, 8), (p_i, 8), (p_q, 8), (8 * k_q + k_i, 8),
            (y_i, 8), (y_q, 8), (err_i, 8), (err_q, 8),
            (statistics_error(y_i, k_i), 8), (statistics_error(y_q, k_q), 8),
            (phase_detector(y_i, y_q, k_i, k_q), 16),
        ]))
    write_case("derot", "104 bits per line {xI[7:0], xQ[7:0], pI[7:0], pQ[7:0], 2'b0, kQ[2:0], "
               "kI[2:0], yI[7:0], yQ[7:0], errI[7:0], errQ[7:0], eI[7:0], eQ[7:0], pd[15:0]}, "
               "the decided point (kI, kQ) is an input, e = sat(y - a, 8), "
               "pd = yQ*m(kI) - yI*m(kQ) sign-extended from 12 bits, two's complement", lines)


# CLOSED LOOP TRAJECTORIES

PRIORS_I = [6, 3, 1, 0, 0, 1, 3, 6]
PRIORS_Q = [5, 2, 1, 0, 0, 1, 2, 5]
SYMBOLS = 1024

# Uniform 64QAM decisions pull in only from about 9 degrees, so the static phase case opens with
# one frame of the four inner points, whose phase error has the right sign up to 45 degrees.
SCENARIOS = {
    "loop_static120": dict(seed=120, phase=120.0, step=0.0, training=256, noise=0.0,
                           kp=0, ki=8, freq=0, llr_shift=9),
    "loop_freq": dict(seed=3, phase=0.0, step=0.03, training=0, noise=1.0,
                      kp=2, ki=8, freq=5, llr_shift=8),
    "loop_ki15": dict(seed=15, phase=97.7, step=0.0, training=0, noise=1.0,
                      kp=2, ki=15, freq=0, llr_shift=8),
}


def scenario(name):
    """Profile, input symbols and the sent points and carrier phase (radians) of each symbol."""
    settings = SCENARIOS[name]
    rng = random.Random(settings["seed"])
    selects = list(range(12))
    rng.shuffle(selects)
    profile = Profile(selects=selects, w=64, q_i=PRIORS_I, q_q=PRIORS_Q,
                      llr_shift=settings["llr_shift"], kp=settings["kp"], ki=settings["ki"],
                      freq=settings["freq"])
    symbols = []
    sent = []
    phases = []
    for n in range(SYMBOLS):
        phase = math.radians(settings["phase"] + settings["step"] * n)
        rotation = complex(math.cos(phase), math.sin(phase))
        lanes = []
        points = []
        for lane in range(2):
            if n < settings["training"]:
                k_i = 3 + rng.getrandbits(1)
                k_q = 3 + rng.getrandbits(1)
            else:
                k_i = rng.getrandbits(3)
                k_q = rng.getrandbits(3)
            x = complex(amplitude(k_i), amplitude(k_q)) * rotation
            if settings["noise"]:
                x += complex(rng.gauss(0.0, settings["noise"]), rng.gauss(0.0, settings["noise"]))
            lanes.append((sat(round_half_away(x.real), 8), sat(round_half_away(x.imag), 8)))
            points.append((k_i, k_q))
        symbols.append(lanes)
        sent.append(points)
        phases.append(phase)
    return profile, symbols, sent, phases


def lane_pair(values):
    (i0, q0), (i1, q1) = values
    return [(q1, 8), (i1, 8), (q0, 8), (i0, 8)]


def loop_case(name):
    profile, symbols, _, _ = scenario(name)
    _, results = run_loop(profile, symbols)
    lines = []
    for symbol, result in zip(symbols, results):
        lane0, lane1 = result.lanes
        fields = lane_pair(symbol)
        fields += lane_pair([(lane0.err_i, lane0.err_q), (lane1.err_i, lane1.err_q)])
        fields += [(lane1.point, 8), (lane0.point, 8), (result.phasor_theta >> 8, 8)]
        fields += [(subcarrier_half_word(result), 64)]
        lines.append(hex_line(fields))
    write_case(name, "{} symbols, one per cycle from the leaf switch that clears the loop at the "
               "frame's first symbol, 152 bits per line {{sym[31:0], err[31:0], point1[7:0], "
               "point0[7:0], phasor[7:0], llr[63:0]}}, sym and err packed as eq_sym_data[31:0] "
               "(lane 1 in 31..16, Q in the upper byte), point = {{2'b0, kQ[2:0], kI[2:0]}}, "
               "phasor = table address that derotated the symbol, llr = the subcarrier's LLR "
               "half-word".format(len(lines)), lines)

    words = ["{:08x}".format(word) for word in profile.stage_words()]
    write_case(name + "_profile", "8 lines STAGE0..STAGE7, line k holds profile bits "
               "32k+31..32k, w={} llr_shift={} kp={} ki={} freq={} selects={}".format(
                   profile.w, profile.llr_shift, profile.kp, profile.ki, profile.freq,
                   ",".join(str(s) for s in profile.selects)), words)


def main():
    phasor_case()
    demap_case()
    derotator_case()
    for name in SCENARIOS:
        loop_case(name)


if __name__ == "__main__":
    main()
