MASK = 0xFFFFFFFF
HALF = 1 << 31
SIZE = 64

# REGISTER OFFSETS
ID = 0x000
CONTROL = 0x004
WINDOW = 0x008
EXPIRY = 0x00C
STATUS = 0x010
NOW = 0x014
HITS = 0x020
MARKERS = 0x024
LATE = 0x028
PILEUPS = 0x02C
EVENTS = 0x030
NO_CANDIDATE = 0x034
EXPIRED = 0x038

ID_VALUE = 0x44434301
COUNTERS = {HITS: "hits", MARKERS: "markers", LATE: "late", PILEUPS: "pileups",
            EVENTS: "events", NO_CANDIDATE: "no_candidate", EXPIRED: "expired"}
DEFAULTS = {CONTROL: 1, WINDOW: 1000, EXPIRY: 100000}
READ_ONLY = {ID, STATUS, NOW, *COUNTERS}

# Neighborhood index order; ties go to the lower index.
NEIGHBORHOOD = ((0, 0), (-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))


class Indeterminate(Exception):
    """The result depends on whether the expiry sweep has reached a record."""


def age(later, earlier):
    return (later - earlier) & MASK


def is_late(timestamp, now):
    return age(timestamp, now) >= HALF


def quadrant(row, column):
    return (row >> 5) << 1 | column >> 5


def implant(row, column, energy, timestamp):
    return row << 52 | column << 46 | energy << 32 | timestamp & MASK


def decay(row, column, energy, timestamp):
    return 1 << 63 | implant(row, column, energy, timestamp)


def marker(timestamp, ignored=0):
    """ignored fills bit 63 and bits 57:32, which a marker does not use."""
    return (ignored >> 26 & 1) << 63 | 1 << 62 | (ignored & 0x3FFFFFF) << 32 | timestamp & MASK


def fields(word):
    return {"kind": word >> 63 & 1, "marker": word >> 62 & 1, "row": word >> 52 & 63,
            "column": word >> 46 & 63, "energy": word >> 32 & 0x3FFF, "timestamp": word & MASK}


def data_word(late, decay_word, row, column, record):
    return (0b10 << 126 | 1 << 125 | int(late) << 124
            | quadrant(decay_word >> 52 & 63, decay_word >> 46 & 63) << 122
            | int(record.pileup) << 116 | (decay_word & (1 << 58) - 1) << 58
            | row << 52 | column << 46 | record.energy << 32 | record.timestamp)


def header_word(round_number):
    return 0b01 << 126 | 1 << 125 | round_number & MASK


def footer_word(count):
    return 0b11 << 126 | 1 << 125 | count


class Record:
    __slots__ = ("valid", "pileup", "energy", "timestamp", "written", "offset", "swept", "unswept")

    def __init__(self):
        self.valid = False
        self.pileup = False
        self.energy = 0
        self.timestamp = 0
        self.written = 0        # total time advance when written
        self.offset = 0         # age against `now` when written
        self.swept = False      # may already have been cleared
        self.unswept = False    # known not to have been cleared before the next hit to it


class Chip:
    """Port-level behaviour, taken one hit at a time in port order.

    The expiry sweep runs at times that are not specified. A record is counted as possibly
    cleared once its age has exceeded EXPIRY, measured against the latest `now`. Any result
    that would change if such a record were missing raises Indeterminate.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.records = [[Record() for _ in range(SIZE)] for _ in range(SIZE)]
        self.now = 0
        self.time_valid = False
        self.advance = 0
        self.config = dict(DEFAULTS)
        self.counters = dict.fromkeys(COUNTERS.values(), 0)
        self.expired_certain = 0
        self.expired_uncertain = 0

    @property
    def window(self):
        return self.config[WINDOW]

    @property
    def expiry(self):
        return self.config[EXPIRY]

    def record_age(self, record):
        return self.advance - record.written + record.offset

    def live(self, record):
        """Valid and younger than 2^31 against `now`. An older record is never read as valid."""
        return record.valid and self.record_age(record) < HALF

    def maybe_swept(self, record):
        return record.valid and not record.unswept and (record.swept or self.record_age(record) > self.expiry)

    def sweep_known(self, row, column, cleared):
        """The sweep's timing, which the port does not show, is known for one expired record
        until the next hit to it, from a case timed against the plan. cleared: the sweep has
        cleared it; else it has not (a yielding sweep in stage R gives its write up to an implant
        granted to its address, the plan's Expiry sweep and the protocol models' YIELD)."""
        record = self.records[row][column]
        assert self.maybe_swept(record), f"the record at ({row}, {column}) cannot have expired"
        if cleared:
            record.valid = False
            record.swept = False
            self.expired_certain += 1
        else:
            record.unswept = True

    # REGISTERS

    def write(self, offset, value):
        """Returns the pslverr of the write."""
        offset &= 0xFFC
        if offset not in DEFAULTS:
            return True
        if offset == EXPIRY:
            for line in self.records:
                for record in line:
                    record.swept = self.maybe_swept(record)
        self.config[offset] = value & (1 if offset == CONTROL else 0x7FFFFFFF)
        return False

    def read(self, offset):
        """Returns (value, pslverr). EXPIRED is given by expired_range."""
        offset &= 0xFFC
        if offset == ID:
            return ID_VALUE, False
        if offset in DEFAULTS:
            return self.config[offset], False
        if offset == STATUS:
            return 1 | int(self.time_valid) << 1, False
        if offset == NOW:
            return self.now, False
        if offset in COUNTERS:
            return self.counters[COUNTERS[offset]] & MASK, False
        return 0, True

    def expired_range(self):
        standing = sum(self.maybe_swept(record) for line in self.records for record in line)
        low = self.expired_certain
        return low, low + self.expired_uncertain + standing

    def full_sweep(self):
        """Every record has been visited since the last hit: possibly cleared ones are cleared."""
        for line in self.records:
            for record in line:
                if self.maybe_swept(record):
                    record.valid = False
                    record.swept = False
                    self.expired_certain += 1

    # HITS

    def take(self, word):
        """One word taken at the hit port. Returns the data words it gives (none or one)."""
        timestamp = word & MASK
        late = self.time_valid and is_late(timestamp, self.now)
        if not self.time_valid:
            self.now, self.time_valid = timestamp, True
        elif not late:
            self.advance += age(timestamp, self.now)
            self.now = timestamp
        self.counters["late"] += late
        if word >> 62 & 1:
            self.counters["markers"] += 1
            return []
        self.counters["hits"] += 1
        row, column = word >> 52 & 63, word >> 46 & 63
        if word >> 63:
            return self._decay(word, row, column, timestamp, late)
        self._implant(row, column, word >> 32 & 0x3FFF, timestamp)
        return []

    def _implant_result(self, record, timestamp, valid):
        d = age(timestamp, record.timestamp)
        close = valid and min(d, (1 << 32) - d) <= self.window
        if not valid or d < HALF:
            return "store", close
        return "keep", close

    def _implant(self, row, column, energy, timestamp):
        record = self.records[row][column]
        if age(self.now, timestamp) >= HALF:
            record.unswept = False
            return
        result = self._implant_result(record, timestamp, self.live(record))
        swept = self.maybe_swept(record)
        record.unswept = False
        if swept and self._implant_result(record, timestamp, False) != result:
            raise Indeterminate(f"implant at ({row}, {column}) meets a record that the sweep may have cleared")
        action, close = result
        self.counters["pileups"] += close
        if action == "keep":
            record.pileup = record.pileup or close
            return
        self.expired_uncertain += swept
        record.valid, record.pileup, record.energy, record.timestamp = True, close, energy, timestamp
        record.written, record.offset, record.swept = self.advance, age(self.now, timestamp), False

    def candidates(self, row, column, timestamp):
        """(age, index, row, column, record) of every candidate of a decay."""
        found = []
        if age(self.now, timestamp) >= HALF:
            return found
        for index, (down, right) in enumerate(NEIGHBORHOOD):
            r, c = row + down, column + right
            if 0 <= r < SIZE and 0 <= c < SIZE:
                record = self.records[r][c]
                if self.live(record) and age(timestamp, record.timestamp) <= self.window:
                    found.append((age(timestamp, record.timestamp), index, r, c, record))
        return sorted(found, key=lambda entry: entry[:2])

    def _decay(self, word, row, column, timestamp, late):
        found = self.candidates(row, column, timestamp)
        if found and self.maybe_swept(found[0][4]):
            raise Indeterminate(f"decay at ({row}, {column}) has a winner that the sweep may have cleared")
        if not found:
            self.counters["no_candidate"] += 1
            return []
        self.counters["events"] += 1
        _, _, r, c, record = found[0]
        return [data_word(late, word, r, c, record)]
