#!/usr/bin/env python3
"""Stimulus and checker of the rls_engine bench, against the reference model."""

import argparse
import math
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.dont_write_bytecode = True

import hamal_model as model  # noqa: E402

ONE = model.ONE
HALF = 1 << 18
MODULUS = 1 << 19
MAX24 = (1 << 23) - 1
MIN24 = -(1 << 23)
MASK24 = (1 << 24) - 1
FLOOR = model.DIVISOR_MIN
TAPS = model.read_taps()
WORDS = 256

COMPLEX = ("pi1", "pi2", "k1", "k2", "e", "w1", "w2", "T12", "P12", "p")
POINTS = (
    "pi1.re", "pi1.im", "pi2.re", "pi2.im", "alpha", "k1.re", "k1.im", "k2.re", "k2.im",
    "e.re", "e.im", "w1.re", "w1.im", "w2.re", "w2.im", "T11", "T22", "T12.re", "T12.im",
    "P11", "P22", "P12.re", "P12.im", "p.re", "p.im",
)
PREDICTION = ("p16.re", "p16.im")
EXTRAPOLATION = ("2z-a.re", "2z-a.im")

# Saturation that no state reaches
UNREACHABLE = {
    ("sat", "T11", "high"): "Re(k1*conj(pi1)) >= 0, so T11 <= P11 <= 2^23 - 1",
    ("sat", "T22", "high"): "Re(k2*conj(pi2)) >= 0, so T22 <= P22 <= 2^23 - 1",
}

DIVIDER_BINS = ("alpha < 0", "0 <= alpha < 2^17", "alpha = 2^17")
SEQUENCE_BINS = (
    "new slots",
    "continuing on preloaded state",
    "continuing on engine-written state",
    "slot indices used",
    "back-to-back offers",
    "continuing right after new, same index",
    "engine history reads",
    "history dumps compared",
)


# Model with every exact sum

class Recording(model.Narrowing):
    """Narrowing that also keeps each exact sum it is given."""

    sums = None

    def q(self, v, name):
        if Recording.sums is not None:
            Recording.sums.append((name, v))
        return super().q(v, name)


# rls_update builds its own Narrowing, so the recording one takes its place in
# the model module. The results are unchanged.
model.Narrowing = Recording


class Update:
    def __init__(self, state, z, m):
        Recording.sums = []
        self.new, self.p16, self.steps = model.rls_update(state, z, m, Counter())
        self.sums = {}
        for name, value in Recording.sums:
            if name in COMPLEX:
                name += ".im" if name + ".re" in self.sums else ".re"
            self.sums[name] = value
        Recording.sums = None
        assert len(self.sums) == len(POINTS)


def sign_name(value):
    return "positive" if value > 0 else "negative"


def update_bins(update):
    found = set()
    for point, value in update.sums.items():
        rounded = model.rnd(value, 19)
        if rounded > MAX24:
            found.add(("sat", point, "high"))
        elif rounded < MIN24:
            found.add(("sat", point, "low"))
        elif value % MODULUS == HALF:
            found.add(("tie", point, sign_name(value)))
    for point, value in zip(PREDICTION, update.steps["p"]):
        rounded = model.rnd(value, 4)
        if rounded > 32767:
            found.add(("sat", point, "high"))
        elif rounded < -32768:
            found.add(("sat", point, "low"))
        elif value % 16 == 8:
            found.add(("tie", point, sign_name(value)))
    alpha = update.steps["alpha"]
    if alpha < 0:
        found.add(("divider", "alpha < 0", ""))
    elif alpha < FLOOR:
        found.add(("divider", "0 <= alpha < 2^17", ""))
    elif alpha == FLOOR:
        found.add(("divider", "alpha = 2^17", ""))
    return found


def new_bins(z, a):
    found = set()
    for point, zp, ap in zip(EXTRAPOLATION, z, a):
        raw = 2 * zp - ap
        if raw > 32767:
            found.add(("sat", point, "high"))
        elif raw < -32768:
            found.add(("sat", point, "low"))
    return found


def all_bins():
    bins = []
    for point in POINTS + PREDICTION:
        bins += [("sat", point, "high"), ("sat", point, "low")]
    for point in EXTRAPOLATION:
        bins += [("sat", point, "high"), ("sat", point, "low")]
    for point in POINTS + PREDICTION:
        bins += [("tie", point, "positive"), ("tie", point, "negative")]
    bins += [("divider", name, "") for name in DIVIDER_BINS]
    return bins


# History words

def signed24(value):
    value &= MASK24
    return value - (1 << 24) if value & (1 << 23) else value


def pack(low, high):
    return (low & MASK24) | ((high & MASK24) << 24)


def state_words(state):
    return [
        pack(*state["w1"]),
        pack(*state["w2"]),
        pack(state["P11"], state["P22"]),
        pack(*state["P12"]),
        pack(*state["u1"]),
        pack(*state["u2"]),
        0,
        0,
    ]


def words_state(words):
    pairs = [(signed24(word), signed24(word >> 24)) for word in words[:6]]
    return {
        "w1": pairs[0],
        "w2": pairs[1],
        "P11": pairs[2][0],
        "P22": pairs[2][1],
        "P12": pairs[3],
        "u1": pairs[4],
        "u2": pairs[5],
    }


def to16(value):
    return value & 0xFFFF


def from16(value):
    return value - 0x10000 if value & 0x8000 else value


# Random states

class Source:
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def uniform24(self):
        return self.rng.randint(MIN24, MAX24)

    def scaled24(self, top=23.0):
        magnitude = min(int(2 ** self.rng.uniform(0, top)), MAX24)
        return magnitude if self.rng.random() < 0.5 else -magnitude

    def extreme24(self):
        return self.rng.choice((MIN24, MAX24, MIN24 + 1, 0, 1, -1, ONE, -ONE, HALF, -HALF))

    def snapshot(self):
        if self.rng.random() < 0.5:
            return (self.rng.randint(-32768, 32767), self.rng.randint(-32768, 32767))
        return (self.scaled16(), self.scaled16())

    def scaled16(self):
        magnitude = int(2 ** self.rng.uniform(0, 15))
        return magnitude if self.rng.random() < 0.5 else -magnitude - 1

    def state(self):
        style = self.rng.choice(("uniform", "scaled", "scaled", "tracking", "extreme"))
        if style == "tracking":
            return self.tracking_state()
        draw = {"uniform": self.uniform24, "scaled": self.scaled24, "extreme": self.extreme24}[style]
        return {
            "w1": (draw(), draw()),
            "w2": (draw(), draw()),
            "P11": draw(),
            "P22": draw(),
            "P12": (draw(), draw()),
            "u1": (draw(), draw()),
            "u2": (draw(), draw()),
        }

    def tracking_state(self):
        def small():
            return self.scaled24(18.0)

        def diagonal():
            return int(ONE * 2 ** self.rng.uniform(-8, 3))

        return {
            "w1": (ONE + small(), small()),
            "w2": (small(), small()),
            "P11": diagonal(),
            "P22": diagonal(),
            "P12": (small(), small()),
            "u1": model.x_of(self.snapshot()),
            "u2": model.x_of(self.snapshot()),
        }

    def odd(self, limit):
        return self.rng.randrange(-limit, limit, 2) | 1

    def m(self, low=1):
        return self.rng.randint(low, 15)

    def delay(self):
        return self.rng.randint(0, 511)


# Targeted states

def with_value(state, variable, value):
    changed = dict(state)
    if isinstance(variable, tuple):
        name, part = variable
        pair = list(changed[name])
        pair[part] = value
        changed[name] = tuple(pair)
    else:
        changed[variable] = value
    return changed


def value_of(state, variable):
    if isinstance(variable, tuple):
        return state[variable[0]][variable[1]]
    return state[variable]


class Search:
    """States that reach given bins, solved or searched with the model."""

    def __init__(self, source):
        self.source = source
        self.rng = source.rng
        self.evaluations = 0

    def run(self, state, z, m):
        self.evaluations += 1
        return Update(state, z, m)

    def tune(self, state, z, m, variable, quantity, modulus, residue, goal):
        """Move one state value so that quantity = residue (mod modulus).

        The quantity must be affine in that value near the start, which holds
        when nothing upstream of it reads the value.
        """
        base = value_of(state, variable)
        if base > MAX24 - 2:
            base = MAX24 - 2
        samples = [quantity(self.run(with_value(state, variable, base + k), z, m)) for k in range(3)]
        slope = samples[1] - samples[0]
        if slope == 0 or samples[2] - samples[1] != slope:
            return None
        common = math.gcd(slope, modulus)
        need = (residue - samples[0]) % modulus
        if need % common:
            return None
        period = modulus // common
        first = (need // common) * pow(slope // common, -1, period) % period
        low = math.ceil((MIN24 - base - first) / period)
        high = math.floor((MAX24 - base - first) / period)
        if low > high:
            return None
        choices = sorted({0, -1} & set(range(low, high + 1)))
        choices += [self.rng.randint(low, high) for _ in range(4)]
        for k in choices:
            trial = with_value(state, variable, base + first + k * period)
            if goal in update_bins(self.run(trial, z, m)):
                return trial
        return None

    def solve(self, goal, attempts=400):
        for _ in range(attempts):
            found = self.attempt(goal)
            if found is not None:
                return found
        return None

    def attempt(self, goal):
        kind, point, _ = goal
        source = self.source
        state = source.state()
        z = source.snapshot()
        m = source.m()

        def reached(state, z, m):
            if goal in update_bins(self.run(state, z, m)):
                return state, z, m
            return None

        def sum_at(name):
            return lambda update: update.sums[name]

        def tie(state, z, m, variable, name=point):
            tuned = self.tune(state, z, m, variable, sum_at(name), MODULUS, HALF, goal)
            return (tuned, z, m) if tuned is not None else None

        part = 1 if point.endswith(".im") else 0
        base = point.split(".")[0]

        if kind == "divider":
            target = {
                "alpha < 0": -self.rng.randint(1, MAX24),
                "0 <= alpha < 2^17": self.rng.randint(0, FLOOR - 1),
                "alpha = 2^17": FLOOR,
            }[point]
            state["P12"] = (0, 0)
            state["u2"] = (ONE, 0)
            tuned = self.tune(state, z, m, "P22", lambda u: u.steps["alpha"], 1 << 26, target % (1 << 26), goal)
            return (tuned, z, m) if tuned is not None else None

        if base in ("pi1", "pi2"):
            return tie(state, z, m, "P11" if base == "pi1" else "P22")

        if base == "e":
            return tie(state, z, m, ("w2", self.rng.randint(0, 1)))

        if base == "alpha":
            # With P a multiple of 2^19 and one u part at 2^9 times odd, every
            # other part a multiple of 2^10, the sum is 2^18 modulo 2^19.
            scale1 = source.odd(16)
            scale2 = self.rng.randint(-15, 15)
            if goal[2] == "negative" and scale1 > 0:
                scale1 = -scale1
            state["P11"] = scale1 * ONE
            state["P22"] = scale2 * ONE
            state["P12"] = (self.rng.randint(-3, 3) * ONE, self.rng.randint(-3, 3) * ONE)
            span = self.rng.randint(1, 12)
            parts = [1024 * self.rng.randint(-(1 << span), 1 << span) for _ in range(4)]
            parts[self.rng.randint(0, 1)] = 512 * source.odd(1 << span)
            state["u1"] = (parts[0], parts[1])
            state["u2"] = (parts[2], parts[3])
            return reached(state, z, m)

        if base in ("k1", "k2"):
            # pi = u exactly, and a u part at 2^18 times odd ties whenever r is odd
            own = "1" if base == "k1" else "2"
            state["P" + own * 2] = ONE
            state["P12"] = (0, 0)
            pair = list(state["u" + own])
            pair[part] = HALF * source.odd(8)
            if (goal[2] == "negative") != (pair[part] < 0):
                pair[part] = -pair[part]
            state["u" + own] = tuple(pair)
            return reached(state, z, m)

        if base in ("w1", "w2"):
            # A unit u of the other coefficient makes e affine in that
            # coefficient's old value, which k does not read.
            other = "2" if base == "w1" else "1"
            state["u" + other] = (self.rng.choice((ONE, -ONE)), 0)
            return tie(state, z, m, ("w" + other, self.rng.randint(0, 1)))

        if point in ("T11", "T22"):
            # pi = (2^19 a, 2^18 b): the sum is 2^18 b rnd(b r / 2) modulo 2^19
            own = "1" if point == "T11" else "2"
            other = "2" if own == "1" else "1"
            sign = 1 if goal[2] == "positive" else -1
            state["P" + own * 2] = sign * ONE
            state["P" + other * 2] = int(ONE * 2 ** self.rng.uniform(-2, 3))
            state["P12"] = (0, 0)
            state["u" + own] = (sign * ONE * self.rng.randint(-3, 3), sign * HALF * source.odd(8))
            state["u" + other] = (ONE * self.rng.randint(-4, 4) + source.scaled24(18.0), source.scaled24(20.0))
            return reached(state, z, m)

        if base == "T12":
            # pi1 = u1, pi2 = u2, one of the two products ties on r or rnd(b r / 2)
            state["P11"] = ONE
            state["P22"] = ONE
            state["P12"] = (0, 0)
            state["u1"] = (ONE * source.odd(4), HALF * source.odd(8))
            if part == 0:
                state["u2"] = (ONE * self.rng.randint(-3, 3), HALF * source.odd(8))
            else:
                state["u2"] = (HALF * source.odd(8), ONE * self.rng.randint(-3, 3))
            return reached(state, z, m)

        if base in ("P11", "P22", "P12"):
            # No pi reads the old value when the u it multiplies is zero, so
            # T is that value plus a constant.
            m = source.m(2)
            if base == "P11":
                state["u1"] = (0, 0)
                variable = "P11"
            elif base == "P22":
                state["u2"] = (0, 0)
                variable = "P22"
            else:
                state["u1"] = (0, 0)
                state["u2"] = (0, 0)
                variable = ("P12", part)
            return tie(state, z, m, variable)

        if base == "p":
            state["u2"] = (0, 0)
            return tie(state, z, m, ("w2", self.rng.randint(0, 1)))

        if base == "p16":
            # A unit u1 and a zero u2 make p affine in the old w2, step 1
            state["u1"] = (ONE, 0)
            state["u2"] = (0, 0)
            tuned = self.tune(state, z, m, ("w2", part), lambda u: u.steps["p"][part], 16, 8, goal)
            return (tuned, z, m) if tuned is not None else None

        return None

    def saturating(self, wanted, limit=20000):
        """Random states, kept when they reach a saturation bin not yet reached."""
        chosen = []
        missing = set(wanted)
        for _ in range(limit):
            if not missing:
                break
            state = self.source.state()
            z = self.source.snapshot()
            m = self.source.m()
            reached = update_bins(self.run(state, z, m)) & missing
            if reached:
                chosen.append((state, z, m))
                missing -= reached
        return chosen, missing


# Stimulus

class Stimulus:
    def __init__(self, source):
        self.source = source
        self.rng = source.rng
        self.lines = []
        self.recent = []
        self.batches = 0

    def memory(self, address, data):
        self.lines.append(f"memory {address:02x} {data:016x}")

    def batch(self, m):
        self.lines.append(f"batch {m}")
        self.batches += 1
        self.recent = []

    def dump(self):
        self.lines.append("dump")

    def gap(self):
        roll = self.rng.random()
        if roll < 0.65:
            return 0
        if roll < 0.95:
            return self.rng.choice((1, 2, 3, 4, 7, 12, 30, 90))
        return -1

    def index(self):
        # Preloads go to an index that no slot still in the engine can touch.
        choices = [i for i in range(TAPS) if i not in self.recent[-2:]]
        return self.rng.choice(choices)

    def slot(self, index, new, z, a, gap=None, delay=None):
        gap = self.gap() if gap is None else gap
        delay = self.source.delay() if delay is None else delay
        if gap < 0:
            self.lines.append("idle")
            gap = 0
        self.lines.append(
            f"slot {gap} {index} {int(new)} {delay:03x} "
            f"{to16(z[0]):04x} {to16(z[1]):04x} {to16(a[0]):04x} {to16(a[1]):04x}"
        )
        self.recent.append(index)

    def preloaded(self, state, z):
        index = self.index()
        for word, data in enumerate(state_words(state)):
            self.memory(8 * index + word, data)
        self.slot(index, False, z, self.source.snapshot())

    def new_then_continuing(self):
        index = self.index()
        first = self.source.snapshot()
        self.slot(index, True, first, self.source.snapshot())
        self.slot(index, False, self.source.snapshot(), first, gap=0)


def tracking_run(stimulus, source, headers):
    """Tap slots followed over several headers, state kept by the engine only."""
    rng = source.rng
    taps = []
    for index in range(TAPS):
        amplitude = rng.uniform(500, 28000)
        taps.append({
            "index": index,
            "amplitude": amplitude,
            "phase": rng.uniform(0, 2 * math.pi),
            "step": rng.uniform(-0.6, 0.6),
            "drift": rng.uniform(0.9, 1.1),
            "live": False,
            "last": (0, 0),
        })
    for header in range(headers):
        stimulus.batch(source.m())
        for tap in taps:
            if header > 0 and rng.random() < 0.1:
                tap["live"] = False
            if not tap["live"] and header > 0 and rng.random() < 0.2:
                continue
            tap["amplitude"] = min(tap["amplitude"] * tap["drift"], 32000)
            angle = tap["phase"] + tap["step"] * header
            noise = tap["amplitude"] * 0.02
            z = tuple(
                max(-32768, min(32767, int(round(value + rng.gauss(0, noise)))))
                for value in (tap["amplitude"] * math.cos(angle), tap["amplitude"] * math.sin(angle))
            )
            stimulus.slot(tap["index"], not tap["live"], z, tap["last"], gap=0 if rng.random() < 0.8 else None)
            tap["live"] = True
            tap["last"] = z
        stimulus.dump()


def generate(arguments):
    source = Source(arguments.seed)
    rng = source.rng
    search = Search(source)
    stimulus = Stimulus(source)
    cases = []

    # Random states, every m
    for count in range(arguments.random):
        state = source.state()
        cases.append(("random", state, source.snapshot(), 1 + count % 15))

    # Saturation by search
    targets = [b for b in all_bins() if b[0] == "sat" and b[1] not in EXTRAPOLATION and b not in UNREACHABLE]
    chosen, missing = search.saturating(targets)
    for state, z, m in chosen:
        cases.append(("searched", state, z, m))
    unsolved = sorted(missing)

    # Ties and the divider by solving
    for goal in all_bins():
        if goal[0] == "tie" or goal[0] == "divider":
            for _ in range(arguments.repeat):
                found = search.solve(goal)
                if found is None:
                    unsolved.append(goal)
                    break
                state, z, m = found
                cases.append(("solved", state, z, m))

    # Batches by m, two or more per m
    rng.shuffle(cases)
    by_m = defaultdict(list)
    for case in cases:
        by_m[case[3]].append(case)
    for address in range(WORDS):
        stimulus.memory(address, 0 if address % 8 >= 6 else rng.getrandbits(48))
    extrapolations = [
        ((32767, 32767), (-32768, -32768)),
        ((-32768, -32768), (32767, 32767)),
        ((20000, -20000), (-5000, 5000)),
        ((-17000, 16500), (1000, -1000)),
    ]
    for m in sorted(by_m):
        group = by_m[m]
        size = max(4, (len(group) + 1) // 2)
        for start in range(0, len(group), size):
            stimulus.batch(m)
            for _, state, z, _ in group[start:start + size]:
                roll = rng.random()
                if extrapolations:
                    z_new, a_new = extrapolations.pop()
                    stimulus.slot(stimulus.index(), True, z_new, a_new)
                elif roll < 0.12:
                    stimulus.new_then_continuing()
                elif roll < 0.25:
                    stimulus.slot(stimulus.index(), True, source.snapshot(), source.snapshot())
                stimulus.preloaded(state, z)
            stimulus.dump()
    tracking_run(stimulus, source, arguments.headers)
    stimulus.lines.append("end")

    Path(arguments.out).write_text("\n".join(stimulus.lines) + "\n")
    slots = sum(1 for line in stimulus.lines if line.startswith("slot "))
    origins = Counter(case[0] for case in cases)
    print(f"rls_bench: {slots} slots in {stimulus.batches} batches, "
          f"{origins['random']} random states, {origins['searched']} searched for saturation, "
          f"{origins['solved']} solved for ties and the divider, {search.evaluations} model evaluations")
    for goal in unsolved:
        print(f"rls_bench: no state found for {' '.join(goal).strip()}")
    return 0


# Checker

class Failure(Exception):
    pass


def read_stimulus(path):
    commands = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "memory" and len(fields) == 3:
                commands.append(("memory", int(fields[1], 16), int(fields[2], 16)))
            elif fields[0] == "batch" and len(fields) == 2:
                commands.append(("batch", int(fields[1])))
            elif fields[0] == "slot" and len(fields) == 9:
                values = [int(f, 16) for f in fields[4:]]
                commands.append(("slot", int(fields[1]), int(fields[2]), fields[3] == "1",
                                 int(fields[4], 16), (from16(values[1]), from16(values[2])),
                                 (from16(values[3]), from16(values[4]))))
            elif fields[0] in ("dump", "idle", "end") and len(fields) == 1:
                commands.append((fields[0],))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"stimulus line {number} unreadable: {line}")
    return commands


HEX = r"([0-9a-fA-FxXzZ]+)"
NUMBER = r"(\d+)"
LOG_LINES = {
    "reset": re.compile(rf"reset {NUMBER}$"),
    "memory": re.compile(rf"memory {NUMBER} {HEX} {HEX}$"),
    "batch": re.compile(rf"batch {NUMBER} {NUMBER}$"),
    "offer": re.compile(rf"offer {NUMBER}$"),
    "accept": re.compile(rf"accept {NUMBER} {NUMBER} ([01])$"),
    "read": re.compile(rf"read {NUMBER} {HEX}$"),
    "write": re.compile(rf"write {NUMBER} {HEX} {HEX}$"),
    "load": re.compile(rf"load {NUMBER}" + rf" {HEX}" * 8 + "$"),
    "idle": re.compile(rf"idle {NUMBER} ([01])$"),
    "dump": re.compile(rf"dump {HEX} {HEX}$"),
    "end": re.compile(rf"end {NUMBER}$"),
}


def hex_value(text):
    """The value, or the text itself when it holds x or z, which matches nothing."""
    try:
        return int(text, 16)
    except ValueError:
        return text.lower()


def shown(value, digits):
    return value if isinstance(value, str) else f"{value:0{digits}x}"


def read_log(path):
    events = []
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind = line.split(" ", 1)[0]
        pattern = LOG_LINES.get(kind)
        found = pattern.match(line) if pattern else None
        if not found:
            problems.append(f"log line {number}: {line}")
            continue
        groups = found.groups()
        if kind in ("read", "write", "load", "memory"):
            values = [int(groups[0])] + [hex_value(g) for g in groups[1:]]
        elif kind == "dump":
            values = [hex_value(g) for g in groups]
        else:
            values = [int(g) for g in groups]
        events.append((kind, values))
    return events, problems


class Slot:
    def __init__(self, sequence, command, m, origin):
        _, gap, index, new, delay, z, a = command
        self.sequence = sequence
        self.index = index
        self.new = new
        self.delay = delay
        self.z = z
        self.a = a
        self.m = m
        self.origin = origin
        self.offer = None
        self.accept = None
        self.load = None
        self.writes = {}
        self.closed = False
        self.update = None
        self.words = {}
        self.p16 = None

    def finished(self):
        return self.load is not None and not (set(self.words) - set(self.writes))

    def last_event(self):
        cycles = [self.load] + [cycle for cycle, _ in self.writes.values()]
        return max(c for c in cycles if c is not None)


def replay(commands):
    """Expected slots and memory images, in stimulus order."""
    image = [None] * WORDS
    m = None
    preloaded = set()
    slots = []
    dumps = []
    for command in commands:
        kind = command[0]
        if kind == "memory":
            image[command[1]] = command[2]
            preloaded.add(command[1] // 8)
        elif kind == "batch":
            m = command[1]
        elif kind == "slot":
            index = command[2]
            origin = "new" if command[3] else ("preloaded" if index in preloaded else "chained")
            slot = Slot(len(slots), command, m, origin)
            preloaded.discard(index)
            words = image[8 * index:8 * index + 8]
            if slot.new:
                state = model.new_state(slot.z, slot.a)
                slot.p16 = model.new_prediction(slot.z, slot.a, Counter())
            else:
                if None in words[:6] or m is None:
                    raise Failure(f"slot {slot.sequence} reads history that was never written")
                slot.update = Update(words_state(words), slot.z, m)
                state = slot.update.new
                slot.p16 = slot.update.p16
            expected = state_words(state)
            slot.words = {8 * index + w: expected[w] for w in range(6)}
            for w in range(6):
                image[8 * index + w] = expected[w]
            slots.append(slot)
        elif kind == "dump":
            dumps.append(list(image))
    return slots, dumps


def check(arguments):
    errors = []

    def error(text):
        errors.append(text)

    try:
        commands = read_stimulus(arguments.stimulus)
        slots, dumps = replay(commands)
    except Failure as failure:
        print(f"rls_bench: FAIL, {failure}")
        return 1

    events, problems = read_log(arguments.log)
    for problem in problems:
        error(f"unparsed {problem}")
    kinds = Counter(kind for kind, _ in events)
    if kinds["reset"] != 1:
        error("no reset line in the log")
    if kinds["end"] != 1:
        error("the simulation did not reach the end of the stimulus")

    # Hand-shake order
    accepts = [values for kind, values in events if kind == "accept"]
    offers = [values for kind, values in events if kind == "offer"]
    if len(accepts) != len(slots) or len(offers) != len(slots):
        error(f"{len(slots)} slots in the stimulus, {len(offers)} offered, {len(accepts)} accepted")
    for slot, offer, accept in zip(slots, offers, accepts):
        slot.offer = offer[0]
        slot.accept = accept[0]
        if (accept[1], accept[2] == 1) != (slot.index, slot.new):
            error(f"slot {slot.sequence} accepted as index {accept[1]} new {accept[2]}")

    # Loads in slot order
    loads = [values for kind, values in events if kind == "load"]
    if len(loads) != len(slots):
        error(f"{len(loads)} loads for {len(slots)} slots")
    fields = ("index", "delay", "a_i", "a_q", "z_i", "z_q", "p_i", "p_q")
    for slot, values in zip(slots, loads):
        slot.load = values[0]
        expected = (slot.index, slot.delay, to16(slot.a[0]), to16(slot.a[1]),
                    to16(slot.z[0]), to16(slot.z[1]), to16(slot.p16[0]), to16(slot.p16[1]))
        if slot.accept is None or slot.load <= slot.accept:
            error(f"slot {slot.sequence} load in cycle {slot.load} before its acceptance")
        for name, want, got in zip(fields, expected, values[1:]):
            if want != got:
                error(f"slot {slot.sequence} ({slot.origin}, m {slot.m}) load {name} "
                      f"expected {want:04x} got {shown(got, 4)}")

    # History traffic
    accepted = []
    next_accept = 0
    reads = 0
    read_cycles = set()
    write_cycles = set()
    idle_since = None
    for kind, values in events:
        if kind == "accept":
            if next_accept < len(slots):
                accepted.append(slots[next_accept])
            next_accept += 1
            idle_since = None
        elif kind == "idle":
            if values[1] == 1:
                idle_since = values[0]
                for slot in accepted:
                    if not slot.finished():
                        error(f"rls_idle in cycle {values[0]} before slot {slot.sequence} finished")
            else:
                idle_since = None
        elif kind in ("read", "write", "load"):
            cycle = values[0]
            if idle_since is not None and cycle > idle_since:
                error(f"{kind} in cycle {cycle} after rls_idle rose in cycle {idle_since}")
            if kind == "read":
                reads += 1
                read_cycles.add(cycle)
                address = values[1]
                if isinstance(address, str):
                    error(f"read of word {address} in cycle {cycle}")
                    continue
                owner = [s for s in accepted if s.index == address // 8 and not s.finished()]
                if address >= 8 * TAPS or not owner:
                    error(f"read of word {address:02x} in cycle {cycle} by no running slot")
            elif kind == "write":
                write_cycles.add(cycle)
                address, data = values[1], values[2]
                if isinstance(address, str):
                    error(f"write of word {address} in cycle {cycle}")
                    continue
                # Words 6 and 7 are not needed for a slot to finish, so they go to
                # the oldest slot on their index that no later slot has written after.
                if address % 8 >= 6:
                    owner = [s for s in accepted
                             if s.index == address // 8 and address not in s.writes and not s.closed]
                else:
                    owner = [s for s in accepted
                             if s.index == address // 8 and address not in s.writes and not s.finished()]
                    for earlier in accepted:
                        if owner and earlier.index == owner[0].index and earlier.sequence < owner[0].sequence:
                            earlier.closed = True
                if address >= 8 * TAPS or not owner:
                    twice = [s for s in accepted if s.index == address // 8 and address in s.writes][-1:]
                    if twice:
                        error(f"slot {twice[0].sequence} wrote word {address % 8} again in cycle {cycle}")
                    else:
                        error(f"write of word {address:02x} = {shown(data, 16)} in cycle {cycle} by no running slot")
                    continue
                slot = owner[0]
                slot.writes[address] = (cycle, data)
                want = slot.words.get(address, 0)
                if data != want:
                    error(f"slot {slot.sequence} ({slot.origin}, m {slot.m}) word {address % 8} "
                          f"expected {want:016x} got {shown(data, 16)}")
    for cycle in sorted(read_cycles & write_cycles):
        error(f"read and write together in cycle {cycle}")
    for slot in slots:
        for address in sorted(set(slot.words) - set(slot.writes)):
            error(f"slot {slot.sequence} never wrote word {address % 8}")

    # History dumps
    images = []
    current = {}
    for kind, values in events:
        if kind == "dump":
            current[values[0]] = values[1]
            if len(current) == WORDS:
                images.append(current)
                current = {}
    if len(images) != len(dumps):
        error(f"{len(dumps)} history dumps in the stimulus, {len(images)} in the log")
    for number, (expected, observed) in enumerate(zip(dumps, images)):
        for address in range(WORDS):
            if expected[address] != observed[address]:
                error(f"dump {number} word {address:02x} expected {expected[address]:016x} "
                      f"got {shown(observed[address], 16)}")

    # Coverage, of the slots that ran
    hits = Counter()
    sequence = Counter()
    per_m = Counter()
    previous = None
    for slot in slots:
        if slot.accept is None or slot.load is None:
            continue
        if slot.new:
            sequence["new slots"] += 1
            for found in new_bins(slot.z, slot.a):
                hits[found] += 1
        else:
            per_m[slot.m] += 1
            sequence["continuing on " + ("preloaded" if slot.origin == "preloaded" else "engine-written")
                     + " state"] += 1
            for found in update_bins(slot.update):
                hits[found] += 1
        if previous is not None and previous.load is not None and slot.offer is not None:
            if slot.offer <= previous.last_event():
                sequence["back-to-back offers"] += 1
                if previous.new and not slot.new and previous.index == slot.index:
                    sequence["continuing right after new, same index"] += 1
        previous = slot
    sequence["slot indices used"] = len({slot.index for slot in slots if slot.accept is not None})
    sequence["engine history reads"] = reads
    sequence["history dumps compared"] = len(images)

    print("rls_bench: item 1, random continuing-slot states")
    random_slots = sum(1 for s in slots if s.origin == "preloaded" and s.load is not None)
    compared_writes = sum(len(s.writes) for s in slots)
    print(f"  {random_slots} continuing slots on preloaded states, "
          f"{compared_writes} history writes and {sum(1 for s in slots if s.load is not None)} loads compared")
    unhit = []
    if random_slots == 0:
        unhit.append("item 1")

    for item, kind in (("2, saturation", "sat"), ("3, rounding ties", "tie")):
        print(f"rls_bench: item {item}")
        points = POINTS + PREDICTION + (EXTRAPOLATION if kind == "sat" else ())
        first, second = ("high", "low") if kind == "sat" else ("positive", "negative")
        print(f"  {'point':10} {first:>9} {second:>9}")
        for point in points:
            row = []
            for side in (first, second):
                goal = (kind, point, side)
                if goal in UNREACHABLE:
                    row.append("n/a")
                    if hits[goal]:
                        error(f"{' '.join(goal)} was reached, which should not be possible")
                    continue
                row.append(str(hits[goal]))
                if not hits[goal]:
                    unhit.append(" ".join(goal))
            print(f"  {point:10} {row[0]:>9} {row[1]:>9}")
    for goal, reason in sorted(UNREACHABLE.items()):
        print(f"  not reachable: {goal[0]} {goal[1]} {goal[2]}, {reason}")
    print("  P11, P22 and P12 cannot tie at m 1, where g = 2^20 makes T*g a multiple of 2^19")

    print("rls_bench: item 4, continuing slots per m")
    print("  " + " ".join(f"{m}:{per_m[m]}" for m in range(1, 16)))
    unhit += [f"m {m}" for m in range(1, 16) if not per_m[m]]

    print("rls_bench: item 5, divider")
    for name in DIVIDER_BINS:
        count = hits[("divider", name, "")]
        print(f"  {name:20} {count}")
        if not count:
            unhit.append(name)

    print("rls_bench: item 6, slot sequences")
    for name in SEQUENCE_BINS:
        print(f"  {name:40} {sequence[name]}")
        if not sequence[name]:
            unhit.append(name)
    if sequence["slot indices used"] < 4:
        unhit.append("fewer than four slot indices")

    # Cycle figures
    print("rls_bench: cycles from acceptance")
    for label, chosen in (("continuing", [s for s in slots if not s.new]), ("new", [s for s in slots if s.new])):
        done = [s for s in chosen if s.accept is not None and s.load is not None and s.writes]
        if not done:
            continue
        to_load = Counter(s.load - s.accept for s in done)
        to_write = Counter(max(c for c, _ in s.writes.values()) - s.accept for s in done)
        print(f"  {label:10} to load_valid {spread(to_load)}, to last history write {spread(to_write)}")
    intervals = defaultdict(Counter)
    for before, after in zip(slots, slots[1:]):
        if None not in (before.accept, after.accept, after.offer) and after.offer <= before.accept + 1:
            intervals[before.new][after.accept - before.accept] += 1
    for new in (False, True):
        if intervals[new]:
            label = "new" if new else "continuing"
            print(f"  {label:10} with the next slot offered behind it, next acceptance after "
                  f"{spread(intervals[new])}")

    for text in errors[:arguments.show]:
        print(f"rls_bench: MISMATCH {text}")
    if len(errors) > arguments.show:
        print(f"rls_bench: {len(errors) - arguments.show} more mismatches not shown")
    for name in unhit:
        print(f"rls_bench: NOT HIT {name}")
    if errors or unhit:
        print(f"rls_bench: FAIL, {len(errors)} mismatches, {len(unhit)} items not hit, {len(slots)} slots")
        return 1
    print(f"rls_bench: PASS, {len(slots)} slots")
    return 0


def spread(counts):
    low = min(counts)
    high = max(counts)
    return f"{low}" if low == high else f"{low} to {high}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--random", type=int, default=120)
    make.add_argument("--repeat", type=int, default=1)
    make.add_argument("--headers", type=int, default=6)
    make.add_argument("--out", required=True)
    verify = commands.add_parser("check")
    verify.add_argument("--stimulus", required=True)
    verify.add_argument("--log", required=True)
    verify.add_argument("--show", type=int, default=20)
    arguments = parser.parse_args()
    return generate(arguments) if arguments.command == "generate" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
