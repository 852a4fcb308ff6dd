# =============================================================================
# rpd_model.py : Parana-RPD reference model
# =============================================================================

import dataclasses

PITCH_BINS = 32
ROLL_BINS = 8
HEIGHT_BINS = 64
PARTITIONS = 4
WINDOW_PITCH_BINS = 8
BIN_COUNT = PITCH_BINS * ROLL_BINS * HEIGHT_BINS
COUNTER_MAX = 0xFFFF
FRAME_MODULUS = 32
REGISTER_MASK = 0xFFFFFFFF

# Node 0 registers
REGISTER_CONTROL = 0x01
REGISTER_MIN_COUNT = 0x02
REGISTER_ROW_WINDOW = 0x03
REGISTER_COLUMN_WINDOW = 0x04
REGISTER_DISPARITY_WINDOW = 0x05
REGISTER_CENTER = 0x06
REGISTER_PITCH_SLOPE = 0x07
REGISTER_ROLL_SLOPE = 0x08
REGISTER_HEIGHT = 0x09
REGISTER_FRAME_COUNT = 0x11
REGISTER_NO_PLANE_COUNT = 0x12
REGISTER_RESULT_HIGH = 0x13
REGISTER_RESULT_LOW = 0x14

# Partition registers (nodes 1 to 4)
REGISTER_VOTE_COUNT = 0x10
REGISTER_RANGE_COUNT = 0x12

RESET_VALUES = {
    REGISTER_CONTROL:          0x00000431,
    REGISTER_MIN_COUNT:        0x00000008,
    REGISTER_ROW_WINDOW:       0x03FF0000,
    REGISTER_COLUMN_WINDOW:    0x07FF0000,
    REGISTER_DISPARITY_WINDOW: 0x07FF0001,
    REGISTER_CENTER:           0x04000200,
    REGISTER_PITCH_SLOPE:      0x00080080,
    REGISTER_ROLL_SLOPE:       0x00020FF8,
    REGISTER_HEIGHT:           0x00000008,
}

# Configuration fields: register, name, high bit, low bit, signed
CONFIG_FIELDS = [
    (REGISTER_CONTROL,          "track_enable",  0,  0, False),
    (REGISTER_CONTROL,          "filter_shift",  6,  4, False),
    (REGISTER_CONTROL,          "lost_limit",   11,  8, False),
    (REGISTER_MIN_COUNT,        "min_count",    15,  0, False),
    (REGISTER_ROW_WINDOW,       "row_min",       9,  0, False),
    (REGISTER_ROW_WINDOW,       "row_max",      25, 16, False),
    (REGISTER_COLUMN_WINDOW,    "col_min",      10,  0, False),
    (REGISTER_COLUMN_WINDOW,    "col_max",      26, 16, False),
    (REGISTER_DISPARITY_WINDOW, "disp_min",     10,  0, False),
    (REGISTER_DISPARITY_WINDOW, "disp_max",     26, 16, False),
    (REGISTER_CENTER,           "row_center",    9,  0, False),
    (REGISTER_CENTER,           "col_center",   26, 16, False),
    (REGISTER_PITCH_SLOPE,      "pitch_base",   11,  0, True),
    (REGISTER_PITCH_SLOPE,      "pitch_step",   27, 16, True),
    (REGISTER_ROLL_SLOPE,       "roll_base",    11,  0, True),
    (REGISTER_ROLL_SLOPE,       "roll_step",    27, 16, True),
    (REGISTER_HEIGHT,           "height_shift",  3,  0, False),
    (REGISTER_HEIGHT,           "height_base",  31, 16, True),
]


# -----------------------------------------------------------------------------
# Bit fields
# -----------------------------------------------------------------------------

def extract(word, high, low, signed=False):
    width = high - low + 1
    value = (word >> low) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def insert(value, high, low, signed=False):
    width = high - low + 1
    if signed:
        lowest, highest = -(1 << (width - 1)), (1 << (width - 1)) - 1
    else:
        lowest, highest = 0, (1 << width) - 1
    if not lowest <= value <= highest:
        raise ValueError(f"{value} does not fit bits {high}:{low}")
    return (value & ((1 << width) - 1)) << low


def clamp(value, lowest, highest):
    return max(lowest, min(highest, value))


def sat12(value):
    return clamp(value, -2048, 2047)


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

class Config:
    def __init__(self, **fields):
        for register, name, high, low, signed in CONFIG_FIELDS:
            setattr(self, name, extract(RESET_VALUES[register], high, low, signed))
        for name, value in fields.items():
            if name not in self.field_names():
                raise KeyError(name)
            setattr(self, name, value)

        # Range check
        self.registers()

    @staticmethod
    def field_names():
        return [name for _, name, _, _, _ in CONFIG_FIELDS]

    @classmethod
    def from_registers(cls, values):
        merged = dict(RESET_VALUES)
        merged.update(values)
        fields = {name: extract(merged[register], high, low, signed)
                  for register, name, high, low, signed in CONFIG_FIELDS}
        return cls(**fields)

    def registers(self):
        values = {register: 0 for register in RESET_VALUES}
        for register, name, high, low, signed in CONFIG_FIELDS:
            values[register] |= insert(getattr(self, name), high, low, signed)
        return values

    def writes(self):
        """Register writes that turn the reset values into this set."""
        values = self.registers()
        return [(register, values[register]) for register in sorted(values)
                if values[register] != RESET_VALUES[register]]

    def __eq__(self, other):
        return self.registers() == other.registers()

    def __repr__(self):
        fields = ", ".join(f"{name}={getattr(self, name)}" for name in self.field_names())
        return f"Config({fields})"


# -----------------------------------------------------------------------------
# Beats and bins
# -----------------------------------------------------------------------------

def encode_sample(col, row, disp):
    return insert(col, 31, 21) | insert(row, 20, 11) | insert(disp, 10, 0)


def decode_sample(data):
    return extract(data, 31, 21), extract(data, 20, 11), extract(data, 10, 0)


def in_window(config, col, row, disp):
    return (disp != 0
            and config.row_min <= row <= config.row_max
            and config.col_min <= col <= config.col_max
            and config.disp_min <= disp <= config.disp_max)


def bin_index(g, r, h):
    return g * ROLL_BINS * HEIGHT_BINS + r * HEIGHT_BINS + h


def bin_coordinates(index):
    return index // (ROLL_BINS * HEIGHT_BINS), (index // HEIGHT_BINS) % ROLL_BINS, index % HEIGHT_BINS


def pitch_slope(config, g):
    return sat12(config.pitch_base + g * config.pitch_step)


def roll_slope(config, r):
    return sat12(config.roll_base + r * config.roll_step)


def height(config, g, r, col, row, disp):
    dy = row - config.row_center
    dx = col - config.col_center
    term = disp * 256 - pitch_slope(config, g) * dy - roll_slope(config, r) * dx
    return (term >> config.height_shift) - config.height_base


def window_pitch_bins(pitch_start):
    if pitch_start is None:
        return range(PITCH_BINS)
    return range(pitch_start, pitch_start + WINDOW_PITCH_BINS)


# -----------------------------------------------------------------------------
# Storage place and lane schedule
# -----------------------------------------------------------------------------

def bank(r, h):
    return ((r & 3) + ((h >> 3) & 3)) & 3


def bank_word(g, r, h):
    return ((g >> 2) << 6) | (r << 3) | (((h >> 5) & 1) << 2) | ((h >> 1) & 3)


def partition_candidates(partition, pitch_bins):
    owned = [g for g in pitch_bins if g % PARTITIONS == partition]
    return [(g, r) for g in owned for r in range(ROLL_BINS)]


def sample_cycles(pitch_bins, lanes):
    """Cycles of one sample without bank conflicts."""
    return max((len(partition_candidates(partition, pitch_bins)) + lanes - 1) // lanes
               for partition in range(PARTITIONS))


def bank_conflicts(config, col, row, disp, pitch_bins, lanes):
    """Votes of one sample that meet an earlier vote of the same lane cycle
    in the same bank, so the arbiter must replay them."""
    heights = {(g, r): h for g, r, h in candidate_heights(config, col, row, disp, pitch_bins)}
    conflicts = 0
    for partition in range(PARTITIONS):
        candidates = partition_candidates(partition, pitch_bins)
        for first in range(0, len(candidates), lanes):
            banks = [bank(r, heights[g, r]) for g, r in candidates[first:first + lanes]
                     if heights[g, r] is not None]
            conflicts += len(banks) - len(set(banks))
    return conflicts


def candidate_heights(config, col, row, disp, pitch_bins):
    """Candidates of one sample as (g, r, h), h None when out of range."""
    candidates = []
    for g in pitch_bins:
        for r in range(ROLL_BINS):
            h = height(config, g, r, col, row, disp)
            candidates.append((g, r, h if 0 <= h < HEIGHT_BINS else None))
    return candidates


# -----------------------------------------------------------------------------
# Accumulator
# -----------------------------------------------------------------------------

class Accumulator:
    def __init__(self):
        self.counts = [0] * BIN_COUNT
        self.vote_count = [0] * PARTITIONS
        self.range_count = [0] * PARTITIONS

    def count(self, g, r, h):
        return self.counts[bin_index(g, r, h)]

    def vote(self, config, col, row, disp, pitch_bins):
        for g, r, h in candidate_heights(config, col, row, disp, pitch_bins):
            partition = g % PARTITIONS
            if h is None:
                self.range_count[partition] += 1
                continue
            index = bin_index(g, r, h)
            if self.counts[index] < COUNTER_MAX:
                self.counts[index] += 1
            self.vote_count[partition] += 1

    def partition_peak(self, partition):
        """The partition's one PEAK report: its highest count, and the lowest
        global index among equal counts."""
        owned = [index for g in range(partition, PITCH_BINS, PARTITIONS)
                 for index in range(bin_index(g, 0, 0), bin_index(g + 1, 0, 0))]
        index = max(owned, key=self.counts.__getitem__)
        return index, self.counts[index]

    def peak(self):
        """The best of the four partition reports, by the same rule."""
        return best_peak([self.partition_peak(partition) for partition in range(PARTITIONS)])


def best_peak(reports):
    """Highest count, lowest global index among equals, of (index, count) pairs."""
    return min(reports, key=lambda report: (-report[1], report[0]))


# -----------------------------------------------------------------------------
# Neighborhood fit
# -----------------------------------------------------------------------------

def fraction(total, weight):
    magnitude = abs(total) * 256 // weight
    return magnitude if total >= 0 else -magnitude


def fit(accumulator, peak_index, pitch_bins):
    peak_pitch, peak_roll, peak_height = bin_coordinates(peak_index)
    weight = sum_pitch = sum_roll = sum_height = 0
    for a in (-1, 0, 1):
        for b in (-1, 0, 1):
            for c in (-1, 0, 1):
                g = peak_pitch + a
                r = peak_roll + b
                h = peak_height + c
                if g not in pitch_bins or not 0 <= r < ROLL_BINS or not 0 <= h < HEIGHT_BINS:
                    continue
                count = accumulator.count(g, r, h)
                weight += count
                sum_pitch += count * a
                sum_roll += count * b
                sum_height += count * c
    return (peak_pitch * 256 + fraction(sum_pitch, weight),
            peak_roll * 256 + fraction(sum_roll, weight),
            peak_height * 256 + fraction(sum_height, weight))


# -----------------------------------------------------------------------------
# Tracker
# -----------------------------------------------------------------------------

class Tracker:
    def __init__(self):
        self.tracked = False
        self.pitch = 0
        self.roll = 0
        self.height = 0
        self.lost = 0

    def pitch_start(self):
        """Window start for the next frame, None in acquisition."""
        if not self.tracked:
            return None
        return clamp(((self.pitch + 128) >> 8) - 3, 0, PITCH_BINS - WINDOW_PITCH_BINS)

    def update(self, config, measurement):
        if measurement is None:
            if self.tracked:
                self.lost += 1
                if self.lost >= max(config.lost_limit, 1):
                    self.tracked = False
                    self.lost = 0
            return

        pitch, roll, height = measurement
        if self.tracked:
            self.pitch += (pitch - self.pitch) >> config.filter_shift
            self.roll += (roll - self.roll) >> config.filter_shift
            self.height += (height - self.height) >> config.filter_shift
        else:
            self.pitch, self.roll, self.height = pitch, roll, height

        # A valid peak with track_enable at 0 also ends tracked mode
        self.tracked = config.track_enable == 1
        self.lost = 0


# -----------------------------------------------------------------------------
# Result word
# -----------------------------------------------------------------------------

@dataclasses.dataclass
class Result:
    plane: int = 0
    tracked: int = 0
    resync: int = 0
    frame: int = 0
    height: int = 0
    pitch: int = 0
    roll: int = 0
    count: int = 0

    def word(self):
        return (insert(self.plane, 63, 63)
                | insert(self.tracked, 62, 62)
                | insert(self.resync, 61, 61)
                | insert(self.frame, 60, 56)
                | insert(self.height, 55, 42)
                | insert(self.pitch, 41, 29)
                | insert(self.roll, 28, 18)
                | insert(self.count, 15, 0))

    @classmethod
    def decode(cls, word):
        return cls(plane=extract(word, 63, 63),
                   tracked=extract(word, 62, 62),
                   resync=extract(word, 61, 61),
                   frame=extract(word, 60, 56),
                   height=extract(word, 55, 42),
                   pitch=extract(word, 41, 29),
                   roll=extract(word, 28, 18),
                   count=extract(word, 15, 0))


@dataclasses.dataclass
class FrameRecord:
    result: Result
    peak: tuple = None
    reports: list = None
    measurement: tuple = None
    samples: int = 0


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class Detector:
    """The block from the release of rst_n, with one active configuration."""

    def __init__(self, config=None):
        self.config = config if config is not None else Config()
        self.tracker = Tracker()
        self.accumulator = Accumulator()
        self.discarding = True
        self.frames = []
        self.no_plane_count = 0
        self.vote_count = [0] * PARTITIONS
        self.range_count = [0] * PARTITIONS
        self.samples = 0

    def pitch_bins(self):
        return window_pitch_bins(self.tracker.pitch_start())

    def beat(self, data, last):
        if self.discarding:
            if last:
                self.discarding = False
                self.send(FrameRecord(Result(resync=1)))
            return

        col, row, disp = decode_sample(data)
        if in_window(self.config, col, row, disp):
            self.accumulator.vote(self.config, col, row, disp, self.pitch_bins())
            self.samples += 1

        if last:
            self.end_frame()

    def end_frame(self):
        pitch_bins = self.pitch_bins()
        tracked = int(self.tracker.tracked)
        reports = [self.accumulator.partition_peak(partition) for partition in range(PARTITIONS)]
        peak_index, peak_count = best_peak(reports)
        valid = peak_count >= max(self.config.min_count, 1)
        measurement = fit(self.accumulator, peak_index, pitch_bins) if valid else None
        self.tracker.update(self.config, measurement)

        result = Result(plane=int(valid),
                        tracked=tracked,
                        height=self.tracker.height,
                        pitch=self.tracker.pitch,
                        roll=self.tracker.roll,
                        count=peak_count)
        self.vote_count = list(self.accumulator.vote_count)
        self.range_count = list(self.accumulator.range_count)
        self.send(FrameRecord(result,
                              peak=bin_coordinates(peak_index),
                              reports=reports,
                              measurement=measurement,
                              samples=self.samples))

        self.accumulator = Accumulator()
        self.samples = 0

    def send(self, record):
        record.result.frame = len(self.frames) % FRAME_MODULUS
        if not record.result.plane:
            self.no_plane_count += 1
        self.frames.append(record)

    def results(self):
        return [record.result.word() for record in self.frames]

    def status(self):
        """Registers after the last result: (node, address, value)."""
        last = self.frames[-1].result.word() if self.frames else 0
        registers = [
            (0, REGISTER_FRAME_COUNT,    len(self.frames) & REGISTER_MASK),
            (0, REGISTER_NO_PLANE_COUNT, self.no_plane_count & REGISTER_MASK),
            (0, REGISTER_RESULT_HIGH,    last >> 32),
            (0, REGISTER_RESULT_LOW,     last & REGISTER_MASK),
        ]
        for partition in range(PARTITIONS):
            node = partition + 1
            registers.append((node, REGISTER_VOTE_COUNT, self.vote_count[partition] & REGISTER_MASK))
            registers.append((node, REGISTER_RANGE_COUNT, self.range_count[partition] & REGISTER_MASK))
        return registers
