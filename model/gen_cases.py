import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dcc_model as dcc  # noqa: E402
from dcc_model import MASK  # noqa: E402

# PROGRAM OPERATIONS (read by tb/dcc_tb.sv)
END = 0x00
HITS = 0x01          # a hits, b words, c measurement flags
DRAIN = 0x02         # a idle cycles
WAIT = 0x03          # a cycles
WRITE = 0x04         # a offset, b data, c pslverr
READ = 0x05          # a offset, b data, c flags, d second allowed value
READ_RANGE = 0x06    # a offset, b lowest, c highest
MODE = 0x07          # a gap percent, b ready mode, c ready percent
RESET = 0x08         # a resets, b core low ps, c apb low ps, d hits taken before it fires
SWEEP = 0x09         # a offset, b value, c flags, d step ps
LATENCY = 0x0A       # one decay and its word
STALL = 0x0B         # a hits, b words
HOLD = 0x0C          # a cycles
BACKGROUND = 0x0D    # a on
FIGURES = 0x0E       # a figures to print
WAIT_READY = 0x0F
IMPLANTS = 0x10      # a implants, b seed, c quadrant, shift << 8 and measurement << 16, d first timestamp

# FLAGS
MEASURE_DECAY, MEASURE_EVENTS = 2, 4
READ_ERROR, READ_EITHER = 1, 2
READY_ALWAYS, READY_RANDOM, READY_LOW = 0, 1, 2
CORE, APB, APB_READ_AFTER = 1, 2, 4
SWEEP_WRITE, SWEEP_CORE, SWEEP_APB = 1, 2, 4
FIGURE_INSERT, FIGURE_DECAY, FIGURE_LATENCY, FIGURE_EVENTS = 1, 2, 4, 8

CORE_LOW_PS = 75_000         # 3 pclk periods
APB_LOW_PS = 50_000          # 2 pclk periods
FULL_SWEEP_CYCLES = (1 << 18) + 2048


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(f"{name}:{seed}")
        self.chip = dcc.Chip()
        self.program = []
        self.hits = []
        self.gives = []         # 1 where the hit gives a data word
        self.words = []

    def op(self, code, a=0, b=0, c=0, d=0):
        self.program.append((code, a, b, c & MASK, d & MASK))

    @property
    def now(self):
        return self.chip.now

    # TRAFFIC

    def send(self, hits, flags=0, stall=False):
        words = []
        for hit in hits:
            given = self.chip.take(hit)
            words += given
            self.gives.append(len(given))
        self.hits += hits
        self.words += words
        self.op(STALL if stall else HITS, len(hits), len(words), flags)
        return words

    def implants(self, count, quadrant, timestamp, shift=0, measure=False):
        """Implants to random pixels of one quadrant, made by the bench from the same sequence as here."""
        seed = self.random.randrange(1, 1 << 32)
        for index, state in enumerate(xorshift(seed, count)):
            row = (quadrant >> 1) << 5 | state & 31
            column = (quadrant & 1) << 5 | state >> 5 & 31
            assert not self.chip.take(dcc.implant(row, column, state >> 10 & 0x3FFF, timestamp + (index >> shift)))
        self.op(IMPLANTS, count, seed, quadrant | shift << 8 | measure << 16, timestamp)

    def latency(self, hit):
        words = self.chip.take(hit)
        assert len(words) == 1, "a latency decay needs a winner"
        self.hits.append(hit)
        self.gives.append(1)
        self.words += words
        self.op(LATENCY)

    def hold(self, hit, cycles):
        assert not self.chip.take(hit)
        self.hits.append(hit)
        self.gives.append(0)
        self.op(HOLD, cycles)

    def drain(self, idle=32):
        self.op(DRAIN, idle)

    def wait(self, cycles):
        self.op(WAIT, cycles)

    def mode(self, gap=0, ready=READY_ALWAYS, ready_percent=100):
        self.op(MODE, gap, ready, ready_percent)

    # REGISTERS

    def write(self, offset, value):
        error = self.chip.write(offset, value)
        self.op(WRITE, offset, value, error)

    def configure(self, offset, value):
        """A configuration change with the chip idle, and the 8-cycle settling time after it."""
        self.drain()
        self.write(offset, value)
        self.wait(16)

    def read(self, offset):
        """The bench also allows an error where a core reset has just met or preceded the transfer."""
        value, error = self.chip.read(offset)
        self.op(READ, offset, value, error * READ_ERROR)

    def counters(self):
        self.drain(64)
        for offset in (dcc.HITS, dcc.MARKERS, dcc.LATE, dcc.EVENTS, dcc.NO_CANDIDATE, dcc.NOW, dcc.STATUS):
            self.read(offset)
        counted, first_only = self.chip.pileup_values()
        self.op(READ, dcc.PILEUPS, counted, READ_EITHER, first_only)
        low, high = self.chip.expired_range()
        self.op(READ_RANGE, dcc.EXPIRED, low, high)

    def full_sweep(self):
        self.drain()
        self.wait(FULL_SWEEP_CYCLES)
        self.chip.full_sweep()

    # RESETS

    def reset(self, which=CORE, after=0, read_after=False):
        self.op(RESET, which | APB_READ_AFTER * read_after, CORE_LOW_PS if which & CORE else 0,
                APB_LOW_PS if which & APB else 0, after)

    def reset_during(self, hits, which=CORE, after=1):
        """Traffic cut by a reset once `after` of its hits are taken. A core reset loses the rest."""
        self.reset(which, after, read_after=bool(which & APB))
        self.send(hits)
        if which & CORE:
            self.chip.reset()

    def sweep(self, offset, value, flags, step_ps):
        """APB transfers to one register with a reset at every offset; the register is left at its default."""
        self.op(SWEEP, offset, value, flags, step_ps)
        if flags & SWEEP_CORE:
            self.chip.reset()
        elif offset in dcc.DEFAULTS:
            self.chip.write(offset, dcc.DEFAULTS[offset])

    def core_reset(self):
        self.reset(CORE)
        self.chip.reset()
        self.read(dcc.ID)

    # FILES

    def save(self, folder):
        self.op(END)
        title = f"// generated by model/gen_cases.py from model/dcc_model.py ({self.name}); do not edit\n"
        lines = {
            "prog": [f"{code:02x}{a:06x}{b:08x}{c:08x}{d:08x}" for code, a, b, c, d in self.program],
            "hits": [f"{gives:x}{hit:016x}" for hit, gives in zip(self.hits, self.gives)],
            "words": [f"{result(word):016x}" for word in self.words],
        }
        for kind, rows in lines.items():
            (folder / f"{self.name}.{kind}.hex").write_text(title + "".join(row + "\n" for row in rows))


def result(word):
    """The part of a data word that the bench does not take from the decay: late, pile-up and the winner."""
    return (word >> 124 & 1) << 63 | (word >> 116 & 1) << 62 | word & (1 << 58) - 1


# STIMULUS HELPERS

def xorshift(state, count):
    for _ in range(count):
        state ^= state << 13 & MASK
        state ^= state >> 17
        state ^= state << 5 & MASK
        yield state


def energy(rng):
    return rng.randrange(1 << 14)


def in_quadrant(rng, number, margin=0):
    """A pixel of one quadrant, at least `margin` pixels from its edges."""
    row = rng.randrange(margin, 32 - margin) + 32 * (number >> 1)
    column = rng.randrange(margin, 32 - margin) + 32 * (number & 1)
    return row, column


def grid(number, step=2, start=0):
    """Pixels of one quadrant at every `step` rows and columns."""
    base_row, base_column = 32 * (number >> 1), 32 * (number & 1)
    return [(base_row + r, base_column + c) for r in range(start, 32, step) for c in range(start, 32, step)]


def neighbors(row, column):
    for down, right in dcc.NEIGHBORHOOD:
        if 0 <= row + down < 64 and 0 <= column + right < 64:
            yield row + down, column + right


def hot_pixel(rng):
    """Pixels that favour candidates, seams, the center and the detector edges."""
    spots = [(31.5, 31.5), (31.5, 10), (31.5, 50), (10, 31.5), (50, 31.5), (0, 0), (63, 63), (0, 63), (63, 0),
             (16, 16), (16, 48), (48, 16), (48, 48)]
    spot_row, spot_column = rng.choice(spots)
    row = min(63, max(0, round(spot_row + rng.gauss(0, 2.5))))
    column = min(63, max(0, round(spot_column + rng.gauss(0, 2.5))))
    return row, column


def random_traffic(case, count, late_share=0.05, marker_share=0.08, decay_share=0.4, step=6):
    """Mixed hits around the hot spots, with some late words; returns the hit words."""
    rng, hits, now = case.random, [], case.now if case.chip.time_valid else 5_000
    for _ in range(count):
        now = now + rng.randrange(step) & MASK
        draw = rng.random()
        if draw < late_share:
            timestamp = now - rng.randrange(1, 3 * case.chip.window) & MASK
        else:
            timestamp = now
        if rng.random() < marker_share:
            hits.append(dcc.marker(timestamp, rng.randrange(1 << 27)))
            continue
        row, column = hot_pixel(rng)
        make = dcc.decay if rng.random() < decay_share else dcc.implant
        hits.append(make(row, column, energy(rng), timestamp))
    return hits


def preload(case, pixels, timestamp, spread=0):
    rng = case.random
    return [dcc.implant(r, c, energy(rng), timestamp + rng.randrange(spread + 1) & MASK) for r, c in pixels]


def start(case):
    case.op(WAIT_READY)
    case.mode()


# CASES

def directed(case):
    rng = case.random
    start(case)
    t = 10_000

    # pile-up and late implants
    hits = [
        dcc.implant(5, 5, 100, t), dcc.implant(5, 5, 101, t + 10), dcc.decay(5, 5, 1, t + 20),
        dcc.implant(8, 8, 200, t + 30), dcc.implant(8, 8, 201, t + 25), dcc.decay(8, 8, 2, t + 31),
        dcc.implant(8, 8, 202, t + 29), dcc.decay(8, 9, 3, t + 32),
        dcc.implant(12, 12, 300, t + 40), dcc.implant(12, 12, 301, t + 40 - 1500), dcc.decay(12, 12, 4, t + 41),
        dcc.implant(14, 14, 400, t + 45 - 200), dcc.decay(14, 14, 5, t + 46), dcc.decay(14, 15, 6, t + 46 - 100),
        dcc.implant(16, 16, 500, t + 50), dcc.implant(16, 16, 501, t + 50 - 1000),
        dcc.implant(16, 16, 502, t + 50 - 1001), dcc.decay(16, 16, 7, t + 51),
        dcc.implant(18, 18, 600, t + 52), dcc.implant(18, 18, 601, t + 52 + 1000),
        dcc.implant(18, 18, 602, t + 52 + 2001), dcc.decay(18, 18, 8, t + 52 + 2001),
    ]
    case.send(hits)
    t = case.now

    # back to back at one pixel, one bank and one neighborhood
    hits = []
    for row, column in ((3, 3), (20, 7), (40, 40), (45, 12), (9, 50)):
        t += 3
        hits += [dcc.implant(row, column, energy(rng), t), dcc.implant(row, column, energy(rng), t),
                 dcc.decay(row, column, energy(rng), t), dcc.implant(row + 1, column, energy(rng), t + 1),
                 dcc.decay(row, column, energy(rng), t + 1), dcc.decay(row + 1, column + 1, energy(rng), t + 2),
                 dcc.implant(row + 1, column + 1, energy(rng), t + 2), dcc.implant(row, column + 2, energy(rng), t + 2),
                 dcc.implant(row + 2, column, energy(rng), t + 2), dcc.implant(row + 2, column + 2, energy(rng), t + 2),
                 dcc.decay(row + 1, column + 1, energy(rng), t + 3)]
    for _ in range(40):
        row, column = in_quadrant(rng, rng.randrange(4))
        hits += [dcc.implant(row, column, energy(rng), t), dcc.implant(row ^ 2, column, energy(rng), t),
                 dcc.implant(row, column ^ 2, energy(rng), t), dcc.decay(row, column, energy(rng), t)]
    case.send(hits)
    case.drain()

    # window edges with WINDOW = 100
    case.configure(dcc.WINDOW, 100)
    t = case.now + 5000
    hits = [
        dcc.implant(24, 2, 1, t), dcc.implant(24, 2, 2, t + 100), dcc.implant(24, 2, 3, t + 201),
        dcc.implant(24, 4, 4, t + 300), dcc.implant(24, 4, 5, t + 200), dcc.implant(24, 4, 6, t + 199),
        dcc.implant(24, 6, 7, t + 400), dcc.implant(24, 6, 8, t + 299),
        dcc.decay(24, 2, 9, t + 301), dcc.decay(24, 2, 10, t + 302),
        dcc.decay(24, 4, 11, t + 400), dcc.decay(24, 4, 12, t + 401),
        dcc.decay(24, 6, 13, t + 500), dcc.decay(24, 6, 14, t + 501),
    ]
    case.send(hits)
    case.configure(dcc.WINDOW, 0)
    t = case.now + 200
    case.send([dcc.implant(26, 2, 1, t), dcc.decay(26, 3, 2, t), dcc.decay(26, 2, 3, t + 1)])
    case.configure(dcc.WINDOW, 1000)

    # ties and ages over every neighborhood position, inside quadrants and over seams
    decays = [in_quadrant(rng, q, 1) for q in range(4) for _ in range(3)]
    decays += [(31, 31), (31, 32), (32, 31), (32, 32), (30, 31), (33, 32), (31, 30), (32, 33)]
    decays += [(31, rng.randrange(1, 63)) for _ in range(4)] + [(32, rng.randrange(1, 63)) for _ in range(4)]
    decays += [(rng.randrange(1, 63), 31) for _ in range(4)] + [(rng.randrange(1, 63), 32) for _ in range(4)]
    decays += [(0, 0), (0, 63), (63, 0), (63, 63), (0, 31), (0, 32), (63, 31), (31, 0), (32, 63)]
    for row, column in decays:
        area = list(neighbors(row, column))
        for pattern in range(3):
            t = case.now + 1500
            chosen = rng.sample(area, rng.randrange(1, len(area) + 1))
            ages = [0] * len(chosen) if pattern == 0 else [rng.choice((3, 3, 7)) for _ in chosen]
            hits = [dcc.implant(r, c, energy(rng), t - spread) for (r, c), spread in zip(chosen, ages)]
            hits.append(dcc.decay(row, column, energy(rng), t + (pattern == 1)))
            case.send(hits)

    # decoys where a wrong clip at the detector edge or a wrap inside a quadrant would look
    for row, column in ((0, 10), (63, 20), (10, 0), (20, 63), (10, 31), (10, 32), (31, 10), (32, 10)):
        t = case.now + 1500
        wrap_row = {0: 63, 63: 0, 31: 0, 32: 63}.get(row, row)
        wrap_column = {0: 63, 63: 0, 31: 0, 32: 63}.get(column, column)
        hits = [dcc.implant(wrap_row, wrap_column, 1, t), dcc.implant((row + 16) % 64, column, 2, t - 1),
                dcc.decay(row, column, 3, t + 1)]
        case.send(hits)

    # seam decays without candidates, and with the winner in the other quadrant only
    t = case.now + 1500
    hits = [dcc.decay(31, 31, 1, t), dcc.decay(32, 40, 2, t), dcc.decay(20, 32, 3, t),
            dcc.implant(32, 33, 4, t), dcc.decay(31, 32, 5, t + 1), dcc.decay(31, 33, 6, t + 1),
            dcc.implant(33, 31, 7, t + 2), dcc.decay(32, 32, 8, t + 2), dcc.decay(32, 31, 9, t + 2)]
    case.send(hits)

    # markers, with the bits they ignore set
    t = case.now
    hits = [dcc.marker(t + 10, rng.randrange(1 << 27)), dcc.implant(50, 50, 1, t + 11),
            dcc.marker(t + 5, rng.randrange(1 << 27)), dcc.decay(50, 50, 2, t + 12),
            dcc.marker(t + 12, (1 << 27) - 1), dcc.decay(50, 51, 3, t + 13)]
    case.send(hits)
    case.counters()


def wrap(case):
    rng = case.random
    start(case)

    # the first word after reset loads `now`, however far from 0
    big = 3_000_000_000
    case.send([dcc.implant(4, 4, 1, big)])
    case.counters()
    case.send([dcc.decay(4, 5, 2, big + 3), dcc.implant(4, 6, 3, big + 3), dcc.marker(big - 10),
               dcc.decay(4, 6, 4, big - 5), dcc.marker(big + 50)])
    case.counters()

    # compare and candidates across 2^32 with WINDOW = 100
    case.configure(dcc.WINDOW, 100)
    old = (1 << 32) - 50
    pixels = [(9, 9), (9, 40), (40, 9), (40, 40), (31, 31), (32, 32)]
    hits = [dcc.marker(old - 1000)]
    hits += [dcc.implant(r, c, energy(rng), old) for r, c in pixels]
    hits += [dcc.decay(r, c + 1, energy(rng), old + 20) for r, c in pixels]
    hits += [dcc.marker(10), dcc.decay(9, 10, 5, 40), dcc.decay(9, 41, 6, 51), dcc.implant(9, 9, 7, 40),
             dcc.implant(40, 9, 8, 51), dcc.decay(9, 9, 9, 40), dcc.decay(40, 10, 10, 51),
             dcc.decay(40, 41, 11, 40), dcc.decay(32, 31, 12, 49)]
    case.send(hits)
    case.send([dcc.implant(r, c, energy(rng), 45) for r, c in ((40, 40), (31, 31))])
    case.send([dcc.decay(40, 40, 1, 46), dcc.decay(31, 31, 2, 46)])

    # late words against `now` = 60
    hits = [dcc.marker(60),
            dcc.implant(20, 20, 1, old + 30), dcc.decay(20, 21, 2, old + 31), dcc.marker(old),
            dcc.implant(40, 40, 3, old + 10), dcc.decay(40, 41, 4, old + 15), dcc.decay(9, 9, 5, 58),
            dcc.implant(9, 40, 6, 59), dcc.decay(9, 40, 7, 60), dcc.decay(31, 32, 8, 20)]
    case.send(hits)
    case.counters()

    # exactly half the range away is late, one less is not
    now = case.now
    hits = [dcc.marker(now + (1 << 31)), dcc.decay(9, 9, 1, now + (1 << 31)),
            dcc.marker(now + (1 << 31) - 1), dcc.implant(60, 60, 2, now + (1 << 31) - 1),
            dcc.decay(60, 61, 3, now + (1 << 31) - 1), dcc.decay(60, 60, 4, now)]
    case.send(hits)
    case.counters()

    # after a core reset, a marker and then a decay load `now`
    case.core_reset()
    case.send([dcc.marker(0xFFFFFFF0, rng.randrange(1 << 27)), dcc.implant(1, 1, 1, 0xFFFFFFF8),
               dcc.decay(1, 2, 2, 5), dcc.decay(1, 1, 3, 0xFFFFFF00)])
    case.counters()
    case.core_reset()
    case.send([dcc.decay(7, 7, 1, big), dcc.implant(7, 8, 2, big - 5), dcc.decay(7, 7, 3, big + 1)])
    case.counters()


def sweep(case):
    """Expired records in every bank of quadrants 0 and 3, written again and searched while the sweep runs."""
    rng = case.random
    start(case)
    case.configure(dcc.EXPIRY, 40_000)
    t = 1_000
    case.send(preload(case, grid(0, 1), t, 20))
    case.send(preload(case, grid(3, 2), t + 60_000, 20))
    case.counters()

    # Quadrant 0 is 100,000 us old and quadrant 3 40,500 us, both past EXPIRY but only 3 past its default
    case.mode(gap=30)
    t += 100_500
    hits = [dcc.marker(t)]
    fresh = grid(0, 1)
    rng.shuffle(fresh)
    for index, (row, column) in enumerate(fresh[:500]):
        t += rng.randrange(2)
        hits.append(dcc.implant(row, column, energy(rng), t))
        if index % 3 == 0:
            hits.append(dcc.implant(row, column, energy(rng), t))
        if index % 2 == 1:
            r, c = fresh[rng.randrange(max(0, index - 6), index + 1)]
            hits.append(dcc.decay(r, c, energy(rng), t))
        if index % 5 == 0:
            r, c = in_quadrant(rng, 3)
            hits.append(dcc.decay(r, c, energy(rng), t))
    case.send(hits)
    case.counters()

    # every record has been visited: the expired ones are counted, and late decays no longer find them
    case.full_sweep()
    case.counters()
    case.mode()
    hits = [dcc.decay(r, c, energy(rng), 1_015) for r, c in fresh[500:540]]
    hits += [dcc.decay(*in_quadrant(rng, 3), energy(rng), 61_015) for _ in range(40)]
    t = case.now + 10
    for row, column in fresh[540:650]:
        hits += [dcc.decay(row, column, energy(rng), t), dcc.implant(row, column, energy(rng), t)]
    case.send(hits)
    case.counters()


def stall(case):
    rng = case.random
    start(case)
    t = 2_000
    pixels = [pixel for q in range(4) for pixel in grid(q, 3)]
    case.send(preload(case, pixels, t))
    decays = [dcc.decay(*in_quadrant(rng, index % 4), energy(rng), t + 1 + index // 4) for index in range(800)]
    case.send(decays, stall=True)
    case.counters()

    case.mode(ready=READY_RANDOM, ready_percent=20)
    decays = [dcc.decay(*in_quadrant(rng, rng.randrange(4)), energy(rng), t + 300) for _ in range(450)]
    case.send(decays, stall=True)
    case.mode()
    case.counters()


def random_case(case):
    start(case)
    case.mode(gap=30, ready=READY_RANDOM, ready_percent=60)
    case.send(random_traffic(case, 1000))
    case.configure(dcc.WINDOW, 300)
    case.mode(gap=10, ready=READY_RANDOM, ready_percent=40)
    case.send(random_traffic(case, 900, step=3))
    case.counters()
    case.configure(dcc.WINDOW, 1000)
    case.mode(gap=50, ready=READY_RANDOM, ready_percent=85)
    case.send(random_traffic(case, 500, late_share=0.15))
    case.counters()


def apb(case):
    rng = case.random
    # STATUS before the power-up clear is done
    case.op(READ, dcc.STATUS, 0)
    case.op(READ, dcc.STATUS, 0)
    case.op(WAIT_READY)
    case.mode()
    case.wait(64)
    for offset in (dcc.ID, dcc.CONTROL, dcc.WINDOW, dcc.EXPIRY, dcc.STATUS, dcc.NOW, *dcc.COUNTERS):
        case.read(offset)
    unmapped = [0x018, 0x01C, 0x03C, 0x040, 0x044, 0x080, 0x100, 0x200, 0x400, 0x7FC, 0x800, 0xFFC]
    for offset in unmapped:
        case.read(offset)
        case.read(offset | 3)
        case.write(offset, rng.randrange(1 << 32))
    for offset in (dcc.ID, dcc.STATUS, dcc.NOW, *dcc.COUNTERS):
        case.write(offset, rng.randrange(1 << 32))
    for offset in (dcc.ID, dcc.CONTROL, dcc.WINDOW, dcc.EXPIRY, dcc.STATUS, dcc.NOW, *dcc.COUNTERS):
        case.read(offset)

    # writable bits, and the two low address bits ignored
    for offset, value in ((dcc.WINDOW, 0xFFFFFFFF), (dcc.EXPIRY, 0xFFFFFFFF), (dcc.WINDOW, 0x80000005),
                          (dcc.EXPIRY, 0x80000007), (dcc.CONTROL, 0xFFFFFFFF), (dcc.CONTROL, 0xFFFFFFFE)):
        case.write(offset, value)
        case.read(offset)
        case.read(offset | 2)
    case.write(dcc.CONTROL | 1, 1)
    case.write(dcc.WINDOW | 3, 1000)
    case.write(dcc.EXPIRY | 2, 100000)
    for offset in (dcc.ID | 1, dcc.ID | 2, dcc.ID | 3, dcc.CONTROL | 3, dcc.WINDOW | 1, dcc.EXPIRY | 3):
        case.read(offset)

    # ACCEPT = 0 holds hit_ready low
    case.write(dcc.CONTROL, 0)
    case.wait(8)
    case.hold(dcc.implant(3, 3, 1, 77), 300)
    case.write(dcc.CONTROL, 1)
    case.send([dcc.decay(3, 4, 2, 78)])
    case.counters()

    # a new WINDOW and EXPIRY apply to later hits
    case.configure(dcc.WINDOW, 50)
    case.configure(dcc.EXPIRY, 60)
    case.send([dcc.implant(40, 40, 1, 1000), dcc.decay(40, 41, 2, 1050), dcc.decay(40, 41, 3, 1051),
               dcc.implant(41, 41, 4, 1052), dcc.implant(41, 41, 5, 1102), dcc.implant(41, 41, 6, 1153)])
    case.configure(dcc.WINDOW, 1000)
    case.configure(dcc.EXPIRY, 100000)
    case.send([dcc.decay(41, 42, 7, 1160)])
    case.counters()

    # traffic with reads in between
    case.op(BACKGROUND, 1)
    case.mode(gap=20, ready=READY_RANDOM, ready_percent=70)
    case.send(random_traffic(case, 400))
    case.op(BACKGROUND, 0)
    case.mode()
    case.counters()


def reset_core(case):
    start(case)
    case.configure(dcc.WINDOW, 500)
    case.mode(gap=20, ready=READY_RANDOM, ready_percent=70)
    case.op(BACKGROUND, 1)
    case.reset_during(random_traffic(case, 500), CORE, after=300)
    case.send(random_traffic(case, 300))
    case.op(BACKGROUND, 0)
    case.counters()
    case.read(dcc.WINDOW)

    # a core reset with the event port stalled and the queues full
    case.mode(ready=READY_LOW)
    case.reset_during(random_traffic(case, 600, decay_share=0.6), CORE, after=200)
    case.mode()
    case.send(random_traffic(case, 200))
    case.counters()

    # APB transfers against the core reset, at every offset
    case.drain()
    case.sweep(dcc.WINDOW, 1234, SWEEP_CORE, 8_333)
    case.sweep(dcc.WINDOW, 4321, SWEEP_CORE | SWEEP_WRITE, 8_333)
    case.sweep(dcc.ID, dcc.ID_VALUE, SWEEP_CORE, 12_500)
    case.op(WAIT_READY)
    case.send(random_traffic(case, 200))
    case.counters()


def reset_apb(case):
    start(case)
    case.configure(dcc.WINDOW, 700)
    case.mode(gap=20, ready=READY_RANDOM, ready_percent=70)
    case.op(BACKGROUND, 1)
    case.reset_during(random_traffic(case, 500), APB, after=150)
    case.reset_during(random_traffic(case, 300), APB, after=100)
    case.op(BACKGROUND, 0)
    case.counters()
    case.read(dcc.WINDOW)
    case.sweep(dcc.WINDOW, 2222, SWEEP_APB, 8_333)
    case.sweep(dcc.WINDOW, 3333, SWEEP_APB | SWEEP_WRITE, 8_333)
    case.sweep(dcc.CONTROL, 0, SWEEP_APB | SWEEP_WRITE, 12_500)
    case.read(dcc.WINDOW)
    case.send(random_traffic(case, 200))
    case.counters()


def reset_both(case):
    start(case)
    case.configure(dcc.EXPIRY, 90000)
    case.mode(gap=25, ready=READY_RANDOM, ready_percent=50)
    case.op(BACKGROUND, 1)
    case.reset_during(random_traffic(case, 500), CORE | APB, after=250)
    case.send(random_traffic(case, 300))
    case.op(BACKGROUND, 0)
    case.counters()
    case.read(dcc.EXPIRY)

    # both from idle, then from a stalled event port
    case.reset(CORE | APB, read_after=True)
    case.chip.reset()
    case.send(random_traffic(case, 200))
    case.counters()
    case.mode(ready=READY_LOW)
    case.reset_during(random_traffic(case, 400, decay_share=0.7), CORE | APB, after=150)
    case.mode(gap=10, ready=READY_RANDOM, ready_percent=80)
    case.send(random_traffic(case, 300))
    case.counters()
    case.drain()
    case.sweep(dcc.WINDOW, 5555, SWEEP_CORE | SWEEP_APB | SWEEP_WRITE, 12_500)
    case.sweep(dcc.WINDOW, 6666, SWEEP_CORE | SWEEP_APB, 12_500)
    case.op(WAIT_READY)
    case.send(random_traffic(case, 100))
    case.counters()


def full_rate(case):
    rng = case.random
    start(case)
    t = 3_000
    case.send(preload(case, [pixel for q in range(4) for pixel in grid(q, 3)], t))
    decays = [dcc.decay(*in_quadrant(rng, index % 4, 1), energy(rng), t + 1 + index // 8) for index in range(1200)]
    case.send(decays, MEASURE_EVENTS)
    case.op(FIGURES, FIGURE_EVENTS)
    case.counters()


def workload(case):
    rng = case.random
    start(case)

    # implants to random pixels of quadrant 0
    case.implants(8000, 0, 1_000, shift=1, measure=True)
    case.counters()

    # decays into quadrant 0, implants to the other three in between
    t = case.now + 2000
    case.send(preload(case, grid(0, 3), t))
    hits = []
    for index in range(300):
        hits.append(dcc.decay(*in_quadrant(rng, 0, 1), energy(rng), t + 1 + index // 2))
        for q in (1, 2, 3):
            hits.append(dcc.implant(*in_quadrant(rng, q), energy(rng), t + 1 + index // 2))
    case.send(hits, MEASURE_DECAY)
    case.counters()

    # uncontended decays, inside quadrants, over seams and at the center
    places = [in_quadrant(rng, q, 2) for q in range(4)]
    places += [(10, 31), (10, 32), (31, 10), (32, 10), (50, 31), (50, 32), (31, 50), (32, 50),
               (31, 31), (31, 32), (32, 31), (32, 32)]
    for row, column in places:
        t = case.now + 1500
        area = list(neighbors(row, column))
        chosen = area if rng.random() < 0.5 else rng.sample(area, 3)
        case.send([dcc.implant(r, c, energy(rng), t - rng.randrange(3)) for r, c in chosen])
        case.drain()
        case.latency(dcc.decay(row, column, energy(rng), t))
    case.op(FIGURES, FIGURE_INSERT | FIGURE_DECAY | FIGURE_LATENCY)
    case.counters()


CASES = {"directed": directed, "wrap": wrap, "sweep": sweep, "stall": stall, "random": random_case,
         "apb": apb, "reset_core": reset_core, "reset_apb": reset_apb, "reset_both": reset_both,
         "full_rate": full_rate, "workload": workload}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's case files from the reference model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases")
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names:
        case = Case(name, arguments.seed)
        CASES[name](case)
        case.save(arguments.out)
        print(f"{name}: {len(case.program)} steps, {len(case.hits)} hits, {len(case.words)} words")


if __name__ == "__main__":
    main()
