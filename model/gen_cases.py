"""Writes the bench's case files, tests/cases/NAME.{prog,hits,words}.hex, from the reference
model in model/dcc_model.py: `make cases`, that is `python3 model/gen_cases.py --out tests/cases`.
The files are generated and must not be edited; tests/test_model.py fails when they are stale.
"""
import argparse
import copy
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dcc_model as dcc  # noqa: E402
from dcc_model import MASK  # noqa: E402

# PROGRAM OPERATIONS (read by tb/dcc_tb.sv)
END = 0x00
HITS = 0x01          # a hits, b words, c flags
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
FILL = 0x11          # a hits, b words, c hits fewer than the last stall took
LOAD = 0x12          # a hits, b seed, c decaying quadrants and shift << 8, d first timestamp
SEED = 0x13          # a bench seed
TEST_MODE = 0x14     # a test_mode
TIMED = 0x15         # a hits, b words, c cycles from the first hit taken to the word of the last decay
TIMED_WRITE = 0x16   # a offset and hits << 16, b data, c cycles, link phase << 8 and ACCEPT check << 16, d words

# FLAGS
MEASURE_DECAY, MEASURE_EVENTS, FROM_CLEAR = 2, 4, 8   # FROM_CLEAR: first hit taken with the first hit_ready
READ_ERROR, READ_EITHER = 1, 2
READY_ALWAYS, READY_RANDOM, READY_LOW = 0, 1, 2
CORE, APB, APB_READ_AFTER, APB_READ_DURING = 1, 2, 4, 8
SWEEP_WRITE, SWEEP_CORE, SWEEP_APB = 1, 2, 4
FIGURE_INSERT, FIGURE_DECAY, FIGURE_LATENCY, FIGURE_EVENTS = 1, 2, 4, 8

CORE_LOW_PS = 75_000         # 3 pclk periods
APB_LOW_PS = 50_000          # 2 pclk periods
LOAD_LATE = 16_384           # us, the late implants of a load
PULSE_PS = 600_000           # resets held released by test_mode, long enough to span a transfer
FULL_SWEEP_CYCLES = (1 << 18) + 2048
FORCED_PENDING = 1024 + 64   # cycles from the end of the power-up clear to the first pending forced sweep
FIRST_GRANT = 6              # cycles from the end of the clear to the grant of a hit waiting at the port
SWEEP_PERIOD = 16            # cycles between two sweeps of a bank that no window entry needs
IDLE_PASS_CYCLES = 256 * SWEEP_PERIOD + 512   # an idle chip's pass over every record, with margin
MICROSECOND_CYCLES = 137     # the fastest that timestamps may advance: 1 us per 137 cycles
LEAP = (1 << 30) - 1         # us, a step of `now` just inside the interface's 2^30 between words
LATENCY_CYCLES = 16          # an uncontended decay, from the edge that takes it to its word
SETTLE_CYCLES = 8            # a new CONTROL, WINDOW or EXPIRY applies to hits taken this many cycles after the write
LINK_PHASES = 4              # beats of the band link's frame, which runs from the core reset


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(f"{name}:{seed}")
        self.chip = dcc.Chip()
        self.program = []
        self.hits = []
        self.gives = []         # bit 0 where the hit gives a data word, bit 1 for an idle port cycle before it
        self.words = []

    def op(self, code, a=0, b=0, c=0, d=0):
        self.program.append((code, a, b, c & MASK, d & MASK))

    @property
    def now(self):
        return self.chip.now

    # TRAFFIC

    def take(self, hits, idle=()):
        words = []
        for index, hit in enumerate(hits):
            given = self.chip.take(hit)
            words += given
            self.gives.append(len(given) | (index in idle) << 1)
        self.hits += hits
        self.words += words
        return words

    def send(self, hits, flags=0, stall=False, idle=()):
        """idle holds the indices of hits that follow one idle cycle at the port."""
        words = self.take(hits, idle)
        self.op(STALL if stall else HITS, len(hits), len(words), flags)
        return words

    def fill(self, hits, margin):
        """The bench sends only the first (hits the last stall took - margin) of these decays."""
        assert all(hit >> 63 for hit in hits), "only decays may be left out, as they change no record"
        assert len({hit & MASK for hit in hits}) == 1, "a common timestamp keeps `now` whatever the count"
        words = self.take(hits)
        assert len(words) == len(hits), "the bench adjusts HITS and EVENTS for decays with a winner only"
        self.op(FILL, len(hits), len(words), margin)
        return words

    def load(self, count, decaying, timestamp, shift):
        """Made by the bench: hit i goes to quadrant i % 4. A quadrant in the mask `decaying` gets
        decays at bank-0 pixels inside it, the others implants to their young pixels (see
        young_pixel). One implant in 32 goes instead, late, to the decaying quadrant (i / 32) % 4,
        where it keeps the stored record but shifts the decays by a few cycles."""
        seed = self.random.randrange(1, 1 << 32)
        for index, state in enumerate(xorshift(seed, count)):
            number = index % 4
            late = not decaying >> number & 1 and index // 4 % 8 == 1 and decaying >> (index // 32 % 4) & 1
            if late:
                number = index // 32 % 4
            base_row, base_column = (number >> 1) << 5, (number & 1) << 5
            local = state & 31
            young = base_row | local, base_column | (local & 30) | state >> 5 & 1
            if late:
                hit = dcc.implant(*young, state >> 6 & 0x3FFF, timestamp - LOAD_LATE)
            elif not decaying >> number & 1:
                hit = dcc.implant(*young, state >> 6 & 0x3FFF, timestamp + (index >> shift))
            else:
                row = base_row | 2 + 2 * ((state & 15) % 15)
                column = base_column | 2 + 2 * ((state >> 4 & 15) % 15)
                hit = dcc.decay(row, column, state >> 8 & 0x3FFF, timestamp + (index >> shift))
            assert not self.chip.take(hit), "load decays find nothing"
        self.op(LOAD, count, seed, decaying | shift << 8, timestamp)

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

    def timed(self, hits, cycles):
        """Hits sent back to back to an idle chip; the word of the last decay, which must be the
        last word, reaches the event port `cycles` after the first hit is taken."""
        words = self.take(hits)
        assert words and hits[-1] >> 63 and words[-1] >> 58 & (1 << 58) - 1 == hits[-1] & (1 << 58) - 1
        self.op(TIMED, len(hits), len(words), cycles)
        return words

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

    def timed_write(self, offset, value, hits=(), cycles=SETTLE_CYCLES, phase=0, check_accept=False):
        """A write with the chip idle, done in the core in a cycle w whose place in the band link's
        frame, (w - the cycle in which hit_ready first rose) mod LINK_PHASES, is `phase`. The first
        of `hits` is taken at the port exactly `cycles` after w and the rest follow back to back.
        check_accept: a write of CONTROL, which hit_ready must follow at its edge."""
        hits = list(hits)
        assert not self.chip.write(offset, value)
        assert len(hits) < 256 and 0 <= phase < LINK_PHASES and (cycles > 0 or not hits)
        assert not (check_accept and (hits or offset != dcc.CONTROL))
        words = self.take(hits)
        self.op(TIMED_WRITE, offset | len(hits) << 16, value, cycles | phase << 8 | check_accept << 16, len(words))
        return words

    def configure(self, offset, value):
        """A configuration change with the chip idle, and the 8-cycle settling time after it."""
        self.drain()
        self.write(offset, value)
        self.wait(8)

    def read(self, offset):
        """The bench also allows an error where a core reset has just met or preceded the transfer."""
        value, error = self.chip.read(offset)
        self.op(READ, offset, value, error * READ_ERROR)

    def counters(self):
        self.drain(64)
        for offset in (dcc.HITS, dcc.MARKERS, dcc.LATE, dcc.EVENTS, dcc.NO_CANDIDATE, dcc.NOW, dcc.STATUS):
            self.read(offset)
        self.read(dcc.PILEUPS)
        self.expired()

    def expired(self, exact=False):
        low, high = self.chip.expired_range()
        assert low == high or not exact, f"EXPIRED is only known to lie in {low} to {high}"
        self.op(READ_RANGE, dcc.EXPIRED, low, high)

    def full_sweep(self):
        self.drain()
        self.wait(FULL_SWEEP_CYCLES)
        self.chip.full_sweep()

    def idle_pass(self):
        """On an idle chip no window entry needs a bank, so every bank sweeps once every
        SWEEP_PERIOD cycles (the plan, Expiry sweep) and visits its 256 records in 4,096 cycles."""
        self.drain()
        self.wait(IDLE_PASS_CYCLES)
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

    def pulse(self, which, hits=(), after=1):
        """Resets pulsed in test mode, which holds them released: the model goes on unchanged."""
        self.op(RESET, which, PULSE_PS if which & CORE else 0, PULSE_PS if which & APB else 0, after if hits else 0)
        if hits:
            self.send(list(hits))

    def test_mode(self, value):
        self.op(TEST_MODE, value)

    def seed(self, value):
        self.op(SEED, value)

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


# STIMULUS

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


def distinct_pixels(rng, count, draw, spacing=1):
    """count pixels from draw(), at least `spacing` rows or columns apart."""
    chosen = []
    while len(chosen) < count:
        pixel = draw()
        if all(max(abs(pixel[0] - row), abs(pixel[1] - column)) >= spacing for row, column in chosen):
            chosen.append(pixel)
    return chosen


def or_all(values):
    total = 0
    for value in values:
        total |= value
    return total


def grid(number, step=2, start=0):
    """Pixels of one quadrant at every `step` rows and columns."""
    base_row, base_column = 32 * (number >> 1), 32 * (number & 1)
    return [(base_row + r, base_column + c) for r in range(start, 32, step) for c in range(start, 32, step)]


def bank_pixel(rng, number, bank, margin=1):
    """A pixel of one quadrant in one bank, at least `margin` pixels from the quadrant's edges."""
    row = rng.randrange((margin + 1 - (bank >> 1)) // 2, (32 - margin - (bank >> 1)) // 2) * 2 + (bank >> 1)
    column = rng.randrange((margin + 1 - (bank & 1)) // 2, (32 - margin - (bank & 1)) // 2) * 2 + (bank & 1)
    return row + 32 * (number >> 1), column + 32 * (number & 1)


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

    every_bank(case)
    issue_window(case)
    backlog(case)
    window_positions(case)
    case.counters()
    full_range(case)
    case.counters()
    edge_slots(case)
    case.counters()
    seam_beside_plain(case)
    case.counters()


def every_bank(case):
    """Same-pixel pairs, equal timestamps and a decay followed by an implant, in every bank of every quadrant."""
    rng = case.random
    for number in range(4):
        for bank in range(4):
            t = case.now + 1500
            first, second, third, fourth = distinct_pixels(rng, 4, lambda: bank_pixel(rng, number, bank, 2))
            hits, idle = [], set()

            # two implants on consecutive port cycles, then two with one idle cycle between
            hits += [dcc.implant(*first, energy(rng), t), dcc.implant(*first, energy(rng), t + 1),
                     dcc.decay(*first, energy(rng), t + 2)]
            idle.add(len(hits) + 1)
            hits += [dcc.implant(*second, energy(rng), t + 2), dcc.implant(*second, energy(rng), t + 3),
                     dcc.decay(*second, energy(rng), t + 3)]

            # equal timestamps: the second implant is stored
            hits += [dcc.implant(*third, energy(rng), t + 4), dcc.implant(*third, energy(rng), t + 4),
                     dcc.decay(*third, energy(rng), t + 4)]

            # a decay held by the one before it, then an implant with its timestamp that it must not see
            down, right = rng.choice(dcc.NEIGHBORHOOD[1:])
            center = fourth[0] - down, fourth[1] - right
            if rng.random() < 0.5:
                older = rng.choice(list(neighbors(*center)))
                hits.append(dcc.implant(*older, energy(rng), t))
            hits += [dcc.decay(*first, energy(rng), t + 5), dcc.decay(*center, energy(rng), t + 5),
                     dcc.implant(*fourth, energy(rng), t + 5), dcc.decay(*center, energy(rng), t + 5)]

            # the same at the decay's own pixel
            hits += [dcc.decay(*second, energy(rng), t + 6), dcc.implant(*second, energy(rng), t + 6),
                     dcc.decay(*second, energy(rng), t + 6)]
            case.send(hits, idle=idle)


def edge_slots(case):
    """Bank slots of a seam decay on the edge rows of quadrant 0, timed at the event port.

    Decay D1 on row 31 of quadrant 0 reads row 32 in quadrant 2, and in quadrant 0 it reads
    bank {~row[0], column[0]} once, at g+1 (the plan, Bank slots). Decay D1 on row 32 reads
    row 31 in quadrant 0, bank {~row[0], column[0]} once. An implant I to that bank, taken
    next, is granted at g+1 and writes at g+4. Decay D2, taken after I, reads every bank from
    g+5 once the four-cycle spacing lets it go at g+4, two cycles later than an uncontended
    decay, so its word leaves 2 + 16 + 2 = 20 cycles after D1 was taken. D1 has no candidate
    and gives no word. A bank slot held longer than D1's reads would delay I and D2.

    The pixels of I and D2 hold no record yet, so that the implants' results do not depend on
    the sweep.
    """
    rng = case.random

    def fresh(bank, away=None):
        while True:
            pixel = bank_pixel(rng, 0, bank, 2)
            if not case.chip.records[pixel[0]][pixel[1]].valid and (
                    away is None or max(abs(pixel[0] - away[0]), abs(pixel[1] - away[1])) > 2):
                return pixel

    for row in (31, 32, 31, 32):
        t = case.now + 1_500
        column = rng.randrange(2, 30) | 1
        implanted = fresh((row & 1 ^ 1) << 1 | 1)
        target = fresh(rng.randrange(4), implanted)
        case.send([dcc.implant(*target, energy(rng), t - rng.randrange(1, 20))])
        hits = [dcc.decay(row, column, energy(rng), t), dcc.implant(*implanted, energy(rng), t),
                dcc.decay(*target, energy(rng), t)]
        case.timed(hits, 20)


def seam_beside_plain(case):
    """Seam decays joined in the cycle in which a plain word of a lower quadrant moves, for every
    pair of a plain quadrant and a higher home quadrant, timed at the event port.

    Decay E in quadrant q has no candidate and holds decay D, inside q, to the grant four cycles
    after its own (the plan, Bank slots). Seam decay S, taken right after D, is homed in a higher
    quadrant and reads no record of q. D and S each find one implant sent before them. D and both
    parts of S are granted in the same cycle, so D's plain word and S's parts reach the heads of
    their top streams together. The plain word moves while S joins (the plan, Top: Seam
    combiner), so one round holds both, D's word first, and S's word leaves one cycle later than
    an uncontended decay: 4 + 16 + 1 cycles after E was taken.
    """
    rng = case.random
    pairs = [(0, (31, rng.randrange(33, 63))), (0, (rng.randrange(33, 63), 31)), (0, (32, rng.randrange(33, 63))),
             (1, (rng.randrange(33, 63), 31)), (1, (rng.randrange(33, 63), 32)), (2, (32, rng.randrange(33, 63)))]
    for number, seam in pairs:
        assert dcc.quadrant(*seam) > number and all(dcc.quadrant(*pixel) != number for pixel in neighbors(*seam))
        t = case.now + 1_500
        held, plain = distinct_pixels(rng, 2, lambda: in_quadrant(rng, number, 1), spacing=3)
        linked = rng.choice(list(neighbors(*plain)))
        case.send([dcc.implant(*linked, energy(rng), t - rng.randrange(1, 20)),
                   dcc.implant(*rng.choice(list(neighbors(*seam))), energy(rng), t - rng.randrange(1, 20))])
        hits = [dcc.decay(*held, energy(rng), t), dcc.marker(t), dcc.marker(t), dcc.decay(*plain, energy(rng), t),
                dcc.decay(*seam, energy(rng), t)]
        words = case.timed(hits, 21)
        assert len(words) == 2


def issue_window(case):
    """Dense bursts that put same-pixel implants, and decays with implants of their own timestamp, in the window."""
    rng = case.random
    for number in range(4):
        t = case.now + 1500
        pixels = distinct_pixels(rng, 6, lambda: in_quadrant(rng, number, 1), spacing=3)
        hits = []
        for index in range(90):
            timestamp = t + index // 12
            row, column = rng.choice(pixels)
            if rng.random() < 0.25:
                down, right = rng.choice(dcc.NEIGHBORHOOD)
                hits += [dcc.decay(row, column, energy(rng), timestamp),
                         dcc.implant(row + down, column + right, energy(rng), timestamp)]
            else:
                hits.append(dcc.implant(row, column, energy(rng), timestamp))
        hits += [dcc.decay(row, column, energy(rng), t + 8) for row, column in pixels]
        case.send(hits)


def backlog(case):
    """Implants that queue up in one bank while a pair to one pixel of another bank passes them."""
    rng = case.random
    for number in range(4):
        t = case.now + 1500
        hits = []
        for group, waiting in enumerate(rng.sample(range(14), 14)):
            blocked, free = rng.sample(range(4), 2)
            at = t + group
            queued = distinct_pixels(rng, waiting, lambda: bank_pixel(rng, number, blocked))
            pair = bank_pixel(rng, number, free)
            hits += [dcc.implant(*pixel, energy(rng), at) for pixel in queued]
            hits += [dcc.implant(*pair, energy(rng), at), dcc.implant(*pair, energy(rng), at + rng.randrange(2)),
                     dcc.decay(*pair, energy(rng), at + 1)]
            hits += [dcc.decay(*pixel, energy(rng), at + 1) for pixel in queued[:2]]
        case.send(hits)


def window_positions(case):
    """Two decays hold the queue while implants gather behind them. The second decay reads the
    bank of the queued implants four times, so they stay blocked while an implant pair to one
    pixel of another bank passes them. With `before` of them ahead of the pair and `between` of
    them inside it, the second of the pair meets the first in flight at window position
    before + between."""
    rng = case.random
    for number in range(4):
        t = case.now + 1500
        hits = []
        for group, (before, between) in enumerate((b, i) for b in range(4) for i in range(3)):
            blocked, free = rng.sample(range(4), 2)
            at = t + group
            center = bank_pixel(rng, number, blocked ^ 3, 1)
            queued = distinct_pixels(rng, before + between, lambda: bank_pixel(rng, number, blocked))
            pair = bank_pixel(rng, number, free)
            hits += [dcc.decay(*in_quadrant(rng, number, 1), energy(rng), at) for _ in range(2)]
            hits.append(dcc.decay(*center, energy(rng), at))
            hits += [dcc.implant(*pixel, energy(rng), at) for pixel in queued[:before]]
            hits.append(dcc.implant(*pair, energy(rng), at))
            hits += [dcc.implant(*pixel, energy(rng), at) for pixel in queued[before:]]
            hits += [dcc.implant(*pair, energy(rng), at + rng.randrange(2)), dcc.decay(*pair, energy(rng), at + 1)]
            hits += [dcc.decay(*pixel, energy(rng), at + 1) for pixel in queued[:1]]
        case.send(hits)


def full_range(case):
    """Records whose timestamps take every bit as 0 and as 1 in every bank of every quadrant.

    `now` goes once nearly around the 2^32 range in steps under 2^30, so no earlier record
    comes back into the window, and each record is found by a decay before `now` moves on.
    """
    rng = case.random
    while True:
        steps = [rng.randrange(4096, 1 << 25) for _ in range(208)]
        delays = [rng.randrange(case.chip.window) for _ in steps]
        slots = [(number, bank) for number in range(4) for bank in range(4)] * 13
        rng.shuffle(slots)
        t, stamps, plan = case.now, {}, []
        for step, delay, slot in zip(steps, delays, slots):
            t += step
            stamps.setdefault(slot, []).append(t & MASK)
            plan.append((t & MASK, delay, slot))
            t += delay
        covered = all(or_all(values) == MASK and or_all(~value & MASK for value in values) == MASK
                      for values in stamps.values())
        if covered and t - case.now < (1 << 32) - (1 << 28):
            break
    hits, used = [], set()
    for t, delay, (number, bank) in plan:
        while True:
            pixel = bank_pixel(rng, number, bank, 1)
            if pixel not in used and not case.chip.records[pixel[0]][pixel[1]].valid:
                break
        used.add(pixel)
        target = rng.choice([pixel] + list(neighbors(*pixel)))
        hits += [dcc.implant(*pixel, energy(rng), t), dcc.decay(*target, energy(rng), t + delay & MASK)]
    words = case.send(hits)
    assert len(words) == len(plan)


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

    # records and late hits at the age limit of 2^31
    case.core_reset()
    longest_expiry(case)
    bank_past_half(case)
    case.core_reset()
    late_past_half(case)
    case.core_reset()
    decay_past_half(case)
    case.core_reset()
    decay_below_half(case)
    case.core_reset()
    held_time(case)
    case.core_reset()
    idle_jumps(case)
    case.core_reset()
    buffered_steps(case)
    case.core_reset()
    held_window_edge(case)
    case.core_reset()
    held_window_bound(case)
    case.core_reset()
    held_long_step(case)


def leaps(case, target):
    """Markers up to `target` in steps of at most LEAP, each after an idle pass that stands for the
    real time of its step. An idle quadrant's sweep reads every record once in each pass."""
    while case.now != target & MASK:
        case.idle_pass()
        case.send([dcc.marker(case.now + min(LEAP, target - case.now & MASK))])
    case.idle_pass()


def bank_past_half(case):
    """Every record of one bank at an age of 2^31 - 2, then 2^31, with WINDOW = 100 and
    EXPIRY = 2^30 - 1.

    The idle sweep clears the records of a few addresses at 2^31 - 2 before `now` moves on
    by 2 us. The rest reach 2^31, where a serial compare would read them as later than `now`:
    new implants at half of them must replace them, and the sweep must clear the other half
    before `now` has come round to 50 us past their timestamp.
    """
    rng = case.random
    case.configure(dcc.WINDOW, 100)
    case.configure(dcc.EXPIRY, LEAP)
    t = case.now + 1_000
    pixels = grid(1, 2, 1)
    case.send([dcc.implant(*pixel, energy(rng), t) for pixel in pixels])

    # age equal to EXPIRY is kept
    case.send([dcc.marker(t + LEAP)])
    for _ in range(3):
        case.idle_pass()
    case.expired(exact=True)

    # 2^31 - 2, then 2^31 a few sweep addresses later
    case.send([dcc.marker(t + 2 * LEAP)])
    case.wait(2 * MICROSECOND_CYCLES)
    case.send([dcc.marker(t + 2 * LEAP + 2)])
    renewed = rng.sample(pixels, 128)
    rest = [pixel for pixel in pixels if pixel not in renewed]
    case.send([dcc.implant(*pixel, 77, case.now) for pixel in renewed])
    case.wait(10 * MICROSECOND_CYCLES)
    words = case.send([dcc.decay(*pixel, energy(rng), case.now + 10) for pixel in renewed])
    assert len(words) == len(renewed) and all(word >> 32 & 0x3FFF == 77 for word in words)

    leaps(case, t + (1 << 32) + 50)
    words = case.send([dcc.decay(*pixel, energy(rng), case.now) for pixel in rest])
    assert not words
    case.configure(dcc.EXPIRY, 100_000)
    case.configure(dcc.WINDOW, 1_000)
    case.counters()


def longest_expiry(case):
    """A record with EXPIRY = 2^31 - 1, which no age below 2^31 exceeds, is cleared once its age
    reaches 2^31 and is not found when `now` has come round to 50 us past it."""
    rng = case.random
    case.configure(dcc.WINDOW, 100)
    case.configure(dcc.EXPIRY, (1 << 31) - 1)
    pixel = in_quadrant(rng, 3, 1)
    t = case.now + 1_000
    case.send([dcc.implant(*pixel, energy(rng), t)])
    leaps(case, t + 2 * LEAP)
    case.send([dcc.marker(t + (1 << 31))])
    leaps(case, t + (1 << 32) + 50)
    assert not case.send([dcc.decay(*pixel, energy(rng), case.now)])
    case.expired(exact=True)
    case.counters()


def late_past_half(case):
    """A late implant of age 2^31 - 1, stored just after the idle sweep has passed its address, is
    past 2^31 when the sweep comes back, and must be cleared then, timed from the end of the
    power-up clear.

    Every bank sweeps address k SWEEP_PERIOD * k cycles after the clear while it is idle, and a
    hit taken i cycles after hit_ready rose is granted FIRST_GRANT + i cycles after it. The
    implant to address 20 is granted 8 cycles after that address was swept, and `now` moves on
    by 5 us every 685 cycles until the sweep has come round again.
    """
    rng = case.random
    pixel = (3, 41)
    address = (pixel[0] & 31) >> 1 << 4 | (pixel[1] & 31) >> 1
    assert address == 20
    now = 2_000_000_000
    late = now - (1 << 31) + 1
    hits = [dcc.marker(now)] * (SWEEP_PERIOD * address + 8 - FIRST_GRANT)
    hits.append(dcc.implant(*pixel, energy(rng), late))
    case.send(hits, FROM_CLEAR)
    for _ in range(IDLE_PASS_CYCLES // (5 * MICROSECOND_CYCLES) + 1):
        case.wait(5 * MICROSECOND_CYCLES)
        case.send([dcc.marker(case.now + 5)])
    leaps(case, late + (1 << 32) + 50)
    assert not case.send([dcc.decay(*pixel, energy(rng), case.now)])
    case.expired(exact=True)
    case.counters()


def decay_past_half(case):
    """Decays exactly 2^31 before `now`, one in every quadrant, whose window holds a record that
    would read as live once `now` has moved on, with WINDOW = EXPIRY = 2^31 - 1.

    Right after the core reset, implant R goes to address 255 of one bank in each quadrant, and
    markers sent back to back move `now` on to 8 us short of 2^32 past R before the idle sweep
    reaches that address. Each decay D beside R, 2^31 - 8 us after R, is late, and the marker
    taken right after it moves `now` on by 16 us before D reads R. R's age against `now` has then
    wrapped past 2^32 to 8 us, and D's own age is past 2^31, so D must find no candidate.
    """
    rng = case.random
    limit = (1 << 31) - 1
    case.configure(dcc.EXPIRY, limit)
    case.configure(dcc.WINDOW, limit)
    step = 16
    t = 1_000_000_000
    records = [(32 * (number >> 1) + 30 + (number >> 1), 32 * (number & 1) + 30 + (number & 1)) for number in range(4)]
    assert all((row & 31) >> 1 << 4 | (column & 31) >> 1 == 255 for row, column in records)
    hits = [dcc.implant(*pixel, energy(rng), t + step * number) for number, pixel in enumerate(records)]
    now = t + step * 3
    target = t + (1 << 32) - step // 2
    while now != target:
        now += min(LEAP, target - now)
        hits.append(dcc.marker(now & MASK))
    for row, column in records:
        hits += [dcc.decay(row - 1, column - 1, energy(rng), now - (1 << 31) & MASK), dcc.marker(now + step & MASK)]
        now += step
    assert not case.send(hits)
    assert case.chip.counters["no_candidate"] == len(records)
    case.counters()
    case.configure(dcc.WINDOW, 1_000)
    case.configure(dcc.EXPIRY, 100_000)


def decay_below_half(case):
    """Late implants and decays 2^31 - 1 us before `now`, in every bank of every quadrant, with
    EXPIRY = 2^31 - 1 so that the sweep keeps the implants.

    `now` is 0x60000000, with bits 28:0 zero. Each decay finds the implant of its own timestamp
    beside it, whose age against `now` is 2^31 - 1, and gives a late data word. A decay age read
    one us or more too high reaches 2^31, and the decay would find no candidate.
    """
    rng = case.random
    case.configure(dcc.EXPIRY, (1 << 31) - 1)
    now = 0x6000_0000
    t = now - (1 << 31) + 1 & MASK
    hits = [dcc.marker(now)]
    for number in range(4):
        chosen = []
        for bank in range(4):
            while True:
                pixel = bank_pixel(rng, number, bank, 2)
                if all(max(abs(pixel[0] - row), abs(pixel[1] - column)) >= 3 for row, column in chosen):
                    break
            chosen.append(pixel)
            down, right = rng.choice(dcc.NEIGHBORHOOD)
            hits += [dcc.implant(*pixel, energy(rng), t), dcc.decay(pixel[0] - down, pixel[1] - right, energy(rng), t)]
    words = case.send(hits)
    assert len(words) == 16 and all(word >> 124 & 1 for word in words)
    assert case.now == now
    case.counters()
    case.configure(dcc.EXPIRY, 100_000)


def held_time(case):
    """Markers that would move `now` on by 3 (2^30 - 1) while decays with a winner wait in quadrant 0
    for the stalled event port.

    A first stall counts the decays that the chip takes before hit_ready falls, and the same
    decays are then sent 6 short of that, so that a few wait for credit with room behind them.
    The markers are offered with the event port still stalled, each step followed by markers of
    its own time that give the time hold its cycles to act. The hold stops them at the port until
    the waiting decays have gone on, and those decays still find their implants, 50 us before
    them. An implant of the first time in the same quadrant must then be cleared before `now`
    has come round to 50 us past it.
    """
    rng = case.random
    t = 10_000
    home, pixel = (10, 12), (20, 6)
    case.send([dcc.implant(*home, energy(rng), t), dcc.implant(*pixel, energy(rng), t)])

    def pattern(count):
        return [dcc.decay(*home, energy(rng), t + 50) for _ in range(count)]

    case.send(pattern(800), stall=True)
    case.mode(ready=READY_LOW)
    case.fill(pattern(800), 6)

    # three leaps at the stalled chip
    case.mode()
    markers = [dcc.marker(case.now + step * LEAP) for step in (1, 2, 3) for _ in range(16)]
    case.send(markers, stall=True)
    case.counters()

    # the first implant, 2^32 + 50 us on
    leaps(case, t + (1 << 32) + 50)
    assert not case.send([dcc.decay(*pixel, energy(rng), case.now)])
    case.counters()


def idle_jumps(case):
    """Jumps of `now` by 2^29 us or more with no hit waiting, each followed at once by hits to
    every quadrant, timed at the event port.

    With no hit waiting, ref follows `now` one cycle later, so a jump of `now` alone raises no
    time hold (the plan, Expiry sweep). The first word after the core reset loads `now` with
    3,000,000,000; after an idle pass, a marker moves it on by 2^30 - 1. Each burst writes a
    winner in quadrant 3, then implants to the other quadrants, then a decay beside the winner.
    The winner is written four cycles before the decay's grant, and no other hit goes to
    quadrant 3 (the plan, Bank slots). The hits go back to back, so the decay is taken
    len(hits) - 1 cycles after the first hit, and with nothing ahead of it its word leaves
    LATENCY_CYCLES later (the plan, Pipeline and latency). A hold raised by the jump alone
    would lose a cycle at the port.
    """
    rng = case.random

    def burst(t, lead=()):
        winner = in_quadrant(rng, 3, 2)
        hits = list(lead) + [dcc.implant(*winner, energy(rng), t)]
        hits += [dcc.implant(*in_quadrant(rng, number), energy(rng), t) for _ in range(2) for number in range(3)]
        hits.append(dcc.decay(*rng.choice(list(neighbors(*winner))), energy(rng), t))
        [word] = case.timed(hits, len(hits) - 1 + LATENCY_CYCLES)
        assert word & (1 << 58) - 1 == hits[len(lead)] & (1 << 58) - 1

    # the first word after the core reset
    burst(3_000_000_000)
    case.counters()

    # a marker after an idle pass
    case.idle_pass()
    t = case.now + LEAP & MASK
    burst(t, [dcc.marker(t)])
    case.counters()


def winners(words):
    """(row, column, timestamp) of the implant in each data word."""
    return [(word >> 52 & 63, word >> 46 & 63, word & MASK) for word in words]


def buffered_steps(case):
    """Two markers, each 2^30 us on from the last, that reach the chip while decays with a winner
    wait in quadrant 2 for the stalled event port, with WINDOW = 100 and EXPIRY = 1,000.

    Implants at every pixel of the lower half of quadrant 2 load `now` with 5,000, and decays at
    that time go to the same pixels. A first stall counts the decays that the chip takes before
    hit_ready falls, and the same decays are then sent one short of that: the distributor holds
    a decay that the full quadrant does not take, and the last decay waits in the input buffer
    behind it, so HITS, read once the quadrant has settled, is one less than the port took.
    Marker X at 5,000 + 2^30 then fills the input buffer, and marker Y at 5,000 + 2^31 waits at
    the port, with NOW still at 5,000. Once the event port is released, X moves `now` on, and
    the time hold must stop Y until the decays in the quadrant have gone on. Every decay gives
    the word of the implant at its own pixel.
    """
    rng = case.random
    case.configure(dcc.WINDOW, 100)
    case.configure(dcc.EXPIRY, 1_000)
    t = 5_000
    half = [(row, column) for row in range(48, 64) for column in range(32)]
    case.send([dcc.implant(*pixel, energy(rng), t) for pixel in half])
    homes = [pixel for pixel in half if pixel[1] != 31]

    def pattern(count):
        return [dcc.decay(*homes[index % len(homes)], energy(rng), t) for index in range(count)]

    case.send(pattern(800), stall=True)
    case.mode(ready=READY_LOW)
    decays = pattern(800)
    words = case.fill(decays, 1)
    assert winners(words) == [(hit >> 52 & 63, hit >> 46 & 63, t) for hit in decays]
    case.wait(64)
    case.op(READ, dcc.HITS, case.chip.counters["hits"] - 1)

    # X into the input buffer, Y at the port
    assert not case.send([dcc.marker(t + (1 << 30))])
    case.op(READ, dcc.NOW, t)
    case.mode()
    assert not case.send([dcc.marker(t + (1 << 31))], stall=True)
    assert case.now == t + (1 << 31)
    case.counters()
    case.configure(dcc.EXPIRY, 100_000)
    case.configure(dcc.WINDOW, 1_000)


def window_edge_wait(case, t, pixel, old, home):
    """With WINDOW = EXPIRY = 2^29, an implant at `old` 2^29 us before t and one at `home` at t,
    then decays at `home` that fill the quadrant with event_ready held low, 6 short of what the
    last stall took, and a decay at `pixel`, whose only candidate is the implant at `old`. It is
    taken into the quadrant and waits there for credit with the distributor free. The implant
    at `old` is then exactly EXPIRY old against the sweep's reference, so it is kept."""
    rng = case.random
    edge = 1 << 29
    case.configure(dcc.WINDOW, edge)
    case.configure(dcc.EXPIRY, edge)
    assert old in neighbors(*pixel) and max(abs(home[0] - pixel[0]), abs(home[1] - pixel[1])) > 2
    case.send([dcc.implant(*old, energy(rng), t - edge)])
    case.send([dcc.implant(*home, energy(rng), t)])
    assert case.chip.record_age(case.chip.records[old[0]][old[1]]) == case.chip.expiry

    def pattern(count):
        return [dcc.decay(*home, energy(rng), t) for _ in range(count)]

    case.send(pattern(800), stall=True)
    case.mode(ready=READY_LOW)
    words = case.fill(pattern(800), 6)
    assert set(winners(words)) == {(*home, t)}
    words = case.send([dcc.decay(*pixel, energy(rng), t)])
    assert winners(words) == [(*old, t - edge)]


def held_window_edge(case):
    """A decay whose only candidate is exactly WINDOW old waits in quadrant 3 for the stalled event
    port while markers would move `now` on by 2^29 - 1, 2^30 and 1, with WINDOW = EXPIRY = 2^29.

    The implant at (43, 44) goes 2^29 us before `now` = T, which the implant at (54, 56) sets.
    Its age against the sweep's reference is then EXPIRY, so it is kept. A first stall counts the
    decays at (54, 56) that the chip takes before hit_ready falls, and the same decays are then
    sent 6 short of that, so that the decay at (44, 44), sent after them, is taken into the
    quadrant and waits there with the distributor free. The quadrant takes the last decays only
    as it grants those before them, so NOW is read 64 cycles after the first marker, which must
    have passed and raised the time hold. The other two are offered back to back after it, with
    markers of the last time behind them, and must wait at the port until the decays have gone
    on. The decay at (44, 44) then gives the word of the implant at (43, 44), 2^29 us old.
    """
    edge = 1 << 29
    t = 1_500_000_000
    window_edge_wait(case, t, (44, 44), (43, 44), (54, 56))

    # 2^29 - 1 on, then 2^30 and 1 more
    case.send([dcc.marker(t + edge - 1)])
    case.wait(64)
    case.read(dcc.NOW)
    case.mode()
    markers = [dcc.marker(t + edge - 1 + (1 << 30))] + [dcc.marker(t + edge + (1 << 30))] * 5
    case.send(markers, stall=True)
    case.counters()
    case.configure(dcc.EXPIRY, 100_000)
    case.configure(dcc.WINDOW, 1_000)


def held_window_bound(case):
    """A decay whose only candidate is exactly WINDOW old waits in quadrant 1 for the stalled event
    port while markers move `now` on by 2^29 - 2^24 - 1, 2^30 and 2^24 - 1, with WINDOW = EXPIRY =
    2^29. That is the most that `now` can move past the sweep's reference while a hit waits (the
    plan, Time hold).

    The implant at (11, 45) goes 2^29 us before `now` = T = 3,000,000,000, which the implant at
    (22, 56) sets, so the long step of the markers crosses 2^32. The decays at (22, 56) fill the
    quadrant as in held_window_edge, and the decay at (12, 44), sent after them, waits there with
    the distributor free. The first marker stays just below the time hold. The second waits one
    cycle, as `now` has just moved, and is then taken, since the hold sees only the first; the
    third, a short step, is taken at once, before the hold has seen the second, and 64 cycles
    later NOW must read T + 2^29 + 2^30 - 2. Markers 1 us on must then wait at the port until the
    decays have gone on, and the decay at (12, 44) gives the word of the implant at (11, 45),
    2^31 - 2 us old against `now` by then.
    """
    edge = 1 << 29
    t = 3_000_000_000
    window_edge_wait(case, t, (12, 44), (11, 45), (22, 56))

    # just below the hold, then a long step and a short one
    first = t + edge - (1 << 24) - 1
    times = [first, first + (1 << 30), t + edge + (1 << 30) - 2]
    assert not case.send([dcc.marker(time & MASK) for time in times])
    assert case.now == t + edge + (1 << 30) - 2 & MASK
    case.wait(64)
    case.read(dcc.NOW)
    case.mode()
    case.send([dcc.marker(t + edge + (1 << 30) - 1 & MASK)] * 5, stall=True)
    case.counters()
    case.configure(dcc.EXPIRY, 100_000)
    case.configure(dcc.WINDOW, 1_000)


def held_long_step(case):
    """A decay whose only candidate is exactly WINDOW old waits in quadrant 2 for the stalled event
    port while markers move `now` on by 2^29 - 2^24 - 1 and 2^30, and a third would move it on by
    exactly 2^24, with WINDOW = EXPIRY = 2^29. A step of 2^24 is long, so the third may not follow
    the second at once, and one cycle later the time hold sees the second (the plan, Time hold).

    The implant at (45, 11) goes 2^29 us before `now` = T = 2,690,000,000, which the implant at
    (56, 22) sets, so that only the third step crosses 2^32. The decays at (56, 22) fill the
    quadrant as in held_window_edge, and the decay at (44, 12), sent after them, waits there with
    the distributor free. The three markers go back to back, and the port takes all of them, the
    third into the input buffer. The first stays just below the time hold, and the second waits one
    cycle, as `now` has just moved, and is then taken. The third must wait, and 64 cycles later NOW
    must read T + 2^29 + 2^30 - 2^24 - 1. Markers of the third time must then wait at the port until
    the decays have gone on, and the decay at (44, 12) gives the word of the implant at (45, 11),
    2^31 - 1 us old against `now` by then.
    """
    edge = 1 << 29
    t = 2_690_000_000
    window_edge_wait(case, t, (44, 12), (45, 11), (56, 22))

    # just below the hold, then a long step and one of exactly 2^24
    first = t + edge - (1 << 24) - 1
    second = first + (1 << 30)
    third = second + (1 << 24)
    assert second < 1 << 32 <= third
    assert not case.send([dcc.marker(time & MASK) for time in (first, second, third)])
    case.wait(64)
    # The model has taken the third marker as well, as it takes every word in port order, so
    # the read expects the second marker's time.
    case.op(READ, dcc.NOW, second)
    case.mode()
    case.send([dcc.marker(third & MASK)] * 5, stall=True)
    assert case.now == third & MASK
    case.counters()
    case.configure(dcc.EXPIRY, 100_000)
    case.configure(dcc.WINDOW, 1_000)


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

    case.core_reset()
    sweep_pass(case)

    case.core_reset()
    waiting_implant(case)

    case.core_reset()
    sweep_races(case)
    expiry_edge(case)


def waiting_implant(case):
    """A forced sweep meets implant I2, which waits for implant J at the same pixel while the
    younger H to another pixel passes it. ref must stay at J's timestamp, so that the sweep
    keeps J's record and I2 finds it close.

    The case is timed from the end of the power-up clear, with no view inside the chip. Every
    bank sweeps in the first cycle after the clear, which leaves each pointer at address 1.
    From then on, center decays at bank-0 pixels need every bank, so no yielding sweep goes
    and the forced sweep falls pending in all four banks. Decays go every 4 cycles, and the
    markers ahead of them set J's grant to 3 cycles before that point. I2 waits for J's
    write slot, H is granted, and the sweep reads P before I2 does.
    """
    rng = case.random
    case.write(dcc.WINDOW, 100)
    case.write(dcc.EXPIRY, 100)
    case.read(dcc.WINDOW)
    case.read(dcc.EXPIRY)

    last_decay = FORCED_PENDING - 4
    markers = (last_decay - FIRST_GRANT) % 4
    decays = (last_decay - FIRST_GRANT - markers) // 4 + 1
    t = 5_000
    pixel = (0, 2)
    other = (10, 11)
    hits = [dcc.marker(t - 100) for _ in range(markers)]
    hits += [dcc.decay(*bank_pixel(rng, 0, 0), energy(rng), t - 100) for _ in range(decays)]
    hits += [dcc.implant(*pixel, energy(rng), t - 100), dcc.implant(*pixel, energy(rng), t),
             dcc.implant(*other, energy(rng), t + 1)]
    case.send(hits, FROM_CLEAR)
    case.drain()

    [word] = case.send([dcc.decay(*pixel, energy(rng), t + 1)])
    assert word >> 116 & 1 and case.chip.counters["pileups"] == 1
    assert case.chip.expired_range() == (0, 0)
    case.counters()


def young_pixel(row, column):
    """Pixels kept young in the sweep pass: 16 addresses of every bank, one on each address row."""
    return (row & 31) >> 1 == (column & 31) >> 1


def sweep_pass(case):
    """Expired records at 240 addresses of every bank of every quadrant, counted exactly after one
    pass bound. Meanwhile quadrants 0, 2 and 3 decay at bank-0 pixels, so that their bank 3 is
    read in nearly every cycle and only forced sweeps reach them, and quadrant 1 rewrites its
    young records, which drops some of its sweep writes."""
    rng = case.random
    expiry = 20_000
    case.configure(dcc.EXPIRY, expiry)
    pixels = [(row, column) for row in range(64) for column in range(64)]
    old = [pixel for pixel in pixels if not young_pixel(*pixel)]
    young = [pixel for pixel in pixels if young_pixel(*pixel)]
    t = 50_000
    case.send(preload(case, old, t, 20))
    t += expiry + 5_000
    case.send(preload(case, young, t, 20))
    case.expired()

    # one pass bound of load, at half the real-time rate of the timestamps
    t += 2_000
    count = 4 * ((FULL_SWEEP_CYCLES + 3) // 4)
    case.load(count, 0b1101, t, 8)
    case.chip.full_sweep()
    assert all(case.chip.record_age(case.chip.records[r][c]) < expiry - 5_000 for r, c in young)
    case.expired(exact=True)
    case.counters()

    # young records are still found, expired ones no longer by late decays
    case.configure(dcc.WINDOW, expiry)
    t = case.now + 1
    hits = [dcc.decay(*pixel, energy(rng), t) for pixel in rng.sample(young, 64)]
    hits += [dcc.decay(*pixel, energy(rng), 50_010) for pixel in rng.sample(old, 64)]
    words = case.send(hits)
    assert len(words) == 64
    case.configure(dcc.WINDOW, 1000)
    case.counters()


def sweep_races(case):
    """Two races of a sweep and an implant at its address, in bank 0 of quadrant 0, timed from
    the end of the power-up clear with no view inside the chip.

    Every bank sweeps in the first cycle after the clear and then, while no window entry needs
    it, once every SWEEP_PERIOD cycles, so address k is swept SWEEP_PERIOD * k cycles after the
    clear. A hit taken i cycles after hit_ready rose is granted FIRST_GRANT + i cycles after it;
    markers fill the port cycles in between, as they stop at the distributor.

    Yield. Record P at address 4 has expired against ref when implant I to P is granted one
    cycle after the sweep of address 4, while the sweep is in stage R. The sweep yields: it
    gives its write up, keeps its pointer (the plan, Expiry sweep; YIELD of the protocol
    models) and reads I's young record at its next turn. EXPIRED stays 0 and I finds P's old
    record, not close. A sweep that wrote would clear P between I's read and I's write and
    count a record that I then writes over.

    Pointer hold. After the yield bank 0 is one sweep behind, so it reaches address 128 at
    SWEEP_PERIOD * 129 cycles. Implant J to Q at address 128 is granted one cycle before, so
    it is in flight at the sweep's pointer and the sweep waits until J has written (the plan,
    In-flight compare, sweeps included). A sweep that went would read Q's old record before
    J's write and write it back after it, and J would be lost.
    """
    rng = case.random
    t = 1_000
    expired = t + case.chip.expiry + 50
    pixel, other = (0, 8), (16, 0)
    assert ((pixel[0] & 31) >> 1 << 4 | (pixel[1] & 31) >> 1, (other[0] & 31) >> 1 << 4 | (other[1] & 31) >> 1) == (4, 128)
    first = [dcc.implant(*pixel, energy(rng), t), dcc.marker(expired)]
    first += [dcc.marker(expired)] * (SWEEP_PERIOD * 4 + 1 - FIRST_GRANT - len(first))
    words = case.take(first)
    case.chip.sweep_known(*pixel, cleared=False)
    second = [dcc.implant(*pixel, energy(rng), expired + 1)]
    second += [dcc.marker(expired + 1)] * (SWEEP_PERIOD * 129 - 1 - FIRST_GRANT - len(first) - len(second))
    second.append(dcc.implant(*other, energy(rng), expired + 2))
    words += case.take(second)
    case.op(HITS, len(first) + len(second), len(words), FROM_CLEAR)
    case.drain()
    words = case.send([dcc.decay(*pixel, energy(rng), expired + 3), dcc.decay(*other, energy(rng), expired + 3)])
    assert len(words) == 2 and not words[0] >> 116 & 1
    case.counters()
    case.expired(exact=True)


def expiry_edge(case):
    """Records at the edge of an EXPIRY with bit 3 set, and every record of one bank expired,
    over one idle pass.

    With WINDOW = EXPIRY = 20,008, records of every bank of quadrant 0 and of the other
    quadrants stand at an age of exactly EXPIRY, or 7 less, against the final `now`; all of
    bank 3 of quadrant 0, and a few other records, are older. After an idle pass every expired
    record is cleared and counted, and on-time decays still find the records at the edge.
    """
    rng = case.random
    limit = 20_008
    assert limit >> 3 & 1
    case.configure(dcc.WINDOW, limit)
    case.configure(dcc.EXPIRY, limit)
    base = case.now + 100
    end = base + limit + 2_000
    old = [(row, column) for row in range(1, 32, 2) for column in range(1, 32, 2)]
    old += [(0, 0), (0, 30), (30, 0), (0, 40), (40, 0), (40, 40)]
    edge = [bank_pixel(rng, 0, bank, 1) for bank in range(3) for _ in range(4)]
    edge += [in_quadrant(rng, number, 1) for number in range(1, 4) for _ in range(2)]
    edge = [pixel for pixel in dict.fromkeys(edge) if pixel not in old]
    hits = [dcc.implant(*pixel, energy(rng), base + rng.randrange(1_000)) for pixel in old]
    hits += [dcc.implant(*pixel, energy(rng), end - limit + 7 * (index % 2)) for index, pixel in enumerate(edge)]
    case.send(hits + [dcc.marker(end)])
    case.idle_pass()
    case.expired(exact=True)
    hits = [dcc.decay(*pixel, energy(rng), end) for pixel in edge]
    hits += [dcc.decay(*pixel, energy(rng), base + 1_000) for pixel in rng.sample(old, 16)]
    words = case.send(hits)
    assert len(words) == len(edge)
    case.configure(dcc.EXPIRY, 100_000)
    case.configure(dcc.WINDOW, 1_000)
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

    seams_behind_events(case)
    case.core_reset()
    held_decays(case)


def seams_behind_events(case):
    """Groups B1 B2 S1 S2 A under a stall: B in quadrant 1, A in quadrant 0 and the seam decays S on
    both, so that at the release stream 0 holds S1 S2 A and stream 1 holds B1 B2 S1 S2."""
    rng = case.random
    t = case.now + 100
    seam = [(row, column) for row in range(1, 31) for column in range(29, 35)]
    case.send([dcc.implant(*pixel, energy(rng), t + rng.randrange(40)) for pixel in rng.sample(seam, 60)])
    t += 40
    for ready, percent in ((READY_ALWAYS, 100), (READY_RANDOM, 25)):
        case.mode(ready=ready, ready_percent=percent)
        hits = []
        for index in range(150):
            at = t + index // 30
            hits += [dcc.decay(*in_quadrant(rng, 1, 1), energy(rng), at), dcc.decay(*in_quadrant(rng, 1, 1), energy(rng), at),
                     dcc.decay(rng.randrange(1, 31), rng.choice((31, 32)), energy(rng), at),
                     dcc.decay(rng.randrange(1, 31), rng.choice((31, 32)), energy(rng), at),
                     dcc.decay(*in_quadrant(rng, 0, 1), energy(rng), at)]
        case.send(hits, stall=True)
        t += 10
    case.mode()
    case.counters()


def held_decays(case):
    """Decays that wait for credit in every quadrant, one at P in quadrant 0, while implants to the
    other quadrants move `now` 1450 us on, with WINDOW = EXPIRY = 100 and a full forced-sweep pass.

    A first stall counts the decays that the stalled chip takes before hit_ready falls. The same
    pattern is then sent 16 decays short of that, so that a few wait in every hit queue with room
    behind them, and the implants still reach the quadrants.
    """
    rng = case.random
    case.configure(dcc.WINDOW, 100)
    case.configure(dcc.EXPIRY, 100)
    homes = [(10, 12), (12, 44), (44, 12), (44, 44)]
    case.send([dcc.implant(*pixel, energy(rng), 1000) for pixel in homes])

    def pattern(count):
        return [dcc.decay(*homes[index % 4], energy(rng), 1050) for index in range(count)]

    case.send(pattern(800), stall=True)
    case.mode(ready=READY_LOW)
    case.fill(pattern(800), 16)
    case.send([dcc.implant(*pixel, energy(rng), 2500) for pixel in ((20, 52), (52, 20), (52, 52))])
    case.read(dcc.NOW)
    case.wait(FULL_SWEEP_CYCLES)
    case.mode()
    case.counters()


def random_case(case):
    """Two rounds of the same mix, the second with the bench's port timing from another seed."""
    start(case)
    random_round(case)
    case.seed(2)
    random_round(case)


def random_round(case):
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

    settled_window(case)


def settled_window(case):
    """WINDOW written with the chip idle, with a hit taken at the port exactly SETTLE_CYCLES after
    the write is done in the core, at each of the four places of the write in the band link's
    frame and in every bank. Banks b0 and b1 take WINDOW over the link (the plan, RMW pipeline);
    b2 and b3 take the quadrant's copy. An implant whose step from the stored record at its pixel
    lies between the old and the new WINDOW is compared in its bank's RMW pipeline and shows in the
    pile-up flag of the next decay's word. A decay whose only candidate has an age between the two
    is compared in the evaluator and gives a word or none. Each hit takes the new value, once for
    a WINDOW that grows and once for one that shrinks; the generator checks that the old value
    gives another result. Writes of CONTROL show the bench's cycle of the write at hit_ready.
    """
    rng = case.random
    narrow, wide = 100, 300
    for phase in range(LINK_PHASES):
        case.timed_write(dcc.CONTROL, 0, phase=phase, check_accept=True)
        case.timed_write(dcc.CONTROL, 1, phase=phase, check_accept=True)
    case.configure(dcc.WINDOW, narrow)

    def settled(value, hits, phase):
        before = copy.deepcopy(case.chip)
        old = [word for hit in hits for word in before.take(hit)]
        words = case.timed_write(dcc.WINDOW, value, hits, SETTLE_CYCLES, phase)
        assert words != old, "the old WINDOW must give another result"
        return words

    t = case.now + 10_000
    for phase in range(LINK_PHASES):
        for bank in range(4):
            number = (bank + phase) % 4
            pixels = distinct_pixels(rng, 4, lambda: bank_pixel(rng, number, bank, 2), spacing=2)
            case.send([dcc.implant(*pixel, energy(rng), t) for pixel in pixels])
            grown, shrunk, found, missed = pixels
            step = (narrow + wide) // 2
            [word] = settled(wide, [dcc.implant(*grown, energy(rng), t + step),
                                    dcc.decay(*grown, energy(rng), t + step + 1)], phase)
            assert word >> 116 & 1, "an implant within the new WINDOW is close"
            [word] = settled(narrow, [dcc.implant(*shrunk, energy(rng), t + step + 2),
                                      dcc.decay(*shrunk, energy(rng), t + step + 3)], phase)
            assert not word >> 116 & 1, "an implant outside the new WINDOW is not close"
            assert settled(wide, [dcc.decay(*found, energy(rng), t + step + 4)], phase)
            assert not settled(narrow, [dcc.decay(*missed, energy(rng), t + step + 5)], phase)
            t += 1_000
    case.configure(dcc.WINDOW, 1000)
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


def capture(case):
    """Capture mode (test_mode = 1, scan_en = 0): every register runs on scan_clk, and test_mode
    holds both resets released."""
    rng = case.random
    start(case)
    case.mode(gap=20, ready=READY_RANDOM, ready_percent=70)
    case.send(random_traffic(case, 300))
    case.configure(dcc.WINDOW, 700)
    case.configure(dcc.EXPIRY, 50_000)
    case.counters()

    case.test_mode(1)
    case.send(random_traffic(case, 400))
    case.counters()

    # records written before the pulses are found after them
    t = case.now + 1000
    kept = [in_quadrant(rng, number, 1) for number in range(4) for _ in range(6)]
    case.send([dcc.implant(*pixel, energy(rng), t) for pixel in kept])
    case.pulse(APB | APB_READ_DURING)
    case.pulse(CORE)
    case.pulse(CORE | APB_READ_DURING)
    case.pulse(CORE | APB, random_traffic(case, 300), after=100)
    case.pulse(CORE | APB | APB_READ_AFTER)
    case.counters()
    for offset in (dcc.CONTROL, dcc.WINDOW, dcc.EXPIRY):
        case.read(offset)
    words = case.send([dcc.decay(*pixel, energy(rng), t + 5) for pixel in kept])
    assert len(words) == len(kept)

    case.mode(gap=10, ready=READY_RANDOM, ready_percent=50)
    case.send(random_traffic(case, 300))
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

    # implants to random pixels of each quadrant in turn
    for number in range(4):
        case.implants(8000, number, case.now + 10, shift=1, measure=True)
    case.counters()

    # decays into each quadrant in turn, implants to the other three in between
    for number in range(4):
        t = case.now + 2000
        case.send(preload(case, grid(number, 3), t))
        hits = []
        for index in range(300):
            hits.append(dcc.decay(*in_quadrant(rng, number, 1), energy(rng), t + 1 + index // 2))
            for other in range(4):
                if other != number:
                    hits.append(dcc.implant(*in_quadrant(rng, other), energy(rng), t + 1 + index // 2))
        case.send(hits, MEASURE_DECAY | number << 8)
    case.counters()

    # uncontended decays, inside quadrants, at the detector's corners, over both seams and at the center
    places = [in_quadrant(rng, q, 2) for q in range(4) for _ in range(5)]
    places += [(0, 0), (0, 63), (63, 0), (63, 63)]
    places += [(10, 31), (10, 32), (31, 10), (32, 10), (50, 31), (50, 32), (31, 50), (32, 50),
               (31, rng.randrange(1, 31)), (32, rng.randrange(33, 63)), (rng.randrange(33, 63), 31),
               (rng.randrange(1, 31), 32), (31, 31), (31, 32), (32, 31), (32, 32)]
    for row, column in places:
        t = case.now + 1500
        area = list(neighbors(row, column))
        chosen = area if rng.random() < 0.5 else rng.sample(area, 3)
        case.send([dcc.implant(r, c, energy(rng), t - rng.randrange(3)) for r, c in chosen])
        case.drain(rng.randrange(32, 200))
        case.latency(dcc.decay(row, column, energy(rng), t))
    case.op(FIGURES, FIGURE_INSERT | FIGURE_DECAY | FIGURE_LATENCY)
    case.counters()


CASES = {"directed": directed, "wrap": wrap, "sweep": sweep, "stall": stall, "random": random_case,
         "apb": apb, "reset_core": reset_core, "reset_apb": reset_apb, "reset_both": reset_both,
         "full_rate": full_rate, "workload": workload, "capture": capture}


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
