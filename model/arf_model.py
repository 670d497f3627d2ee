"""Bit-exact reference model of arf."""

from dataclasses import dataclass, field

import weights

CHANNELS = 256
GROUPS = 64
LANES = 4
REGIONS = 16
CHANNELS_PER_REGION = 16
GROUPS_PER_REGION = CHANNELS_PER_REGION // LANES
FRAME_TICKS = 16
HALF = weights.HALF_WIDTH
FULL = 2 * HALF + 1
TICK_MODULUS = 1 << 16
SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1
ALIGN = weights.ALIGN_BITS
FRACTION = weights.FRACTION_BITS
UNFITTED_CODE = 0x10
LENGTH_DEFAULT = 16
LENGTH_MIN = 2
LENGTH_MAX = 63
FRAMING_COUNT_MAX = 0xFFFF
ALL_REGIONS = (1 << REGIONS) - 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_beat(word):
    return [signed16(word >> (16 * lane)) for lane in range(LANES)]


def join_beat(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= (sample & 0xFFFF) << (16 * lane)
    return word


def region_of(channel):
    return channel // CHANNELS_PER_REGION


# fit arithmetic

def update_moments(moments, leaving, entering):
    m0, m1, m2, m3 = moments
    return (m0 - leaving + entering,
            m1 - m0 + 16 * leaving + 15 * entering,
            m2 - 2 * m1 + m0 - 256 * leaving + 225 * entering,
            m3 - 3 * m2 + 3 * m1 - m0 + 4096 * leaving + 3375 * entering)


def window_moments(window):
    """Moments of a window given as 31 samples at offsets -15 to 15."""
    return tuple(sum(j ** k * x for j, x in zip(range(-HALF, HALF + 1), window)) for k in range(4))


def fit_sum(table, moments, offset):
    row = table[abs(offset)]
    total = 0
    for k in range(4):
        term = row[k] * moments[k] << (ALIGN - FRACTION[k])
        total += -term if (k % 2 and offset < 0) else term
    return total


def round_fit(total):
    magnitude = (abs(total) + (1 << (ALIGN - 1))) >> ALIGN
    return magnitude if total >= 0 else -magnitude


def fit_value(table, moments, offset):
    return round_fit(fit_sum(table, moments, offset))


def saturate(value):
    clipped = min(max(value, SAMPLE_MIN), SAMPLE_MAX)
    return clipped, clipped != value


# output beats

def pack_beat(clean, raw, channel, tick, code, blanked=False, off_center=False, saturated=False):
    return ((clean & 0xFFFF)
            | (raw & 0xFFFF) << 16
            | (channel & 0xFF) << 32
            | (tick % TICK_MODULUS) << 40
            | (code & 0x1F) << 56
            | int(blanked) << 61
            | int(off_center) << 62
            | int(saturated) << 63)


def unpack_beat(word):
    code = (word >> 56) & 0x1F
    return {
        "clean": signed16(word),
        "raw": signed16(word >> 16),
        "channel": (word >> 32) & 0xFF,
        "tick": (word >> 40) & 0xFFFF,
        "d": code - 32 if code & 0x10 else code,
        "blanked": (word >> 61) & 1,
        "off_center": (word >> 62) & 1,
        "saturated": (word >> 63) & 1,
    }


def fitted_beat(raw, channel, tick, offset, moments, table):
    clean, clipped = saturate(raw - fit_value(table, moments, offset))
    return pack_beat(clean, raw, channel, tick, offset, off_center=offset != 0, saturated=clipped)


def unfitted_beat(raw, channel, tick):
    return pack_beat(raw, raw, channel, tick, UNFITTED_CODE)


def blanked_beat(raw, channel, tick):
    return pack_beat(0, raw, channel, tick, 0, blanked=True)


def unfitted_form(word):
    """The unfitted beat of the same sample, or the beat itself when it is blanked."""
    fields = unpack_beat(word)
    if fields["blanked"]:
        return word
    return unfitted_beat(fields["raw"], fields["channel"], fields["tick"])


# ring writer

@dataclass
class Tick:
    words: list = field(default_factory=list)
    framing_mask: int = 0


class RingWriter:
    """Framing rules of the writer, applied to accepted beats in order."""

    def __init__(self):
        self.ticks = []
        self.synced = False
        self.dropping = False
        self.group = 0
        self.errors = 0

    def accept(self, first, word):
        if not self.synced or self.dropping:
            if first:
                self._start(word)
            return
        if self.group == GROUPS:
            if first:
                self._start(word)
            else:
                self.errors += 1
                self.dropping = True
            return
        if first:
            self.errors += 1
            tick = self.ticks[-1]
            tick.framing_mask |= ALL_REGIONS & ~((1 << (self.group // LANES)) - 1)
            tick.words.extend([0] * (GROUPS - self.group))
            self._start(word)
            return
        self.ticks[-1].words.append(word)
        self.group += 1

    def _start(self, word):
        self.ticks.append(Tick(words=[word]))
        self.synced = True
        self.dropping = False
        self.group = 1

    @property
    def framing_count(self):
        return min(self.errors, FRAMING_COUNT_MAX)


# blanking sequencer

def schedule_value(schedule, tick, default):
    """Value in force at tick from a list of (first tick, value), copied where tick mod 16 is 0."""
    value = default
    for start, entry in sorted(schedule, key=lambda item: item[0]):
        if start % FRAME_TICKS:
            raise ValueError(f"register copy at tick {start} is not on a 16-tick boundary")
        if start <= tick:
            value = entry
    return value


def strobe_masks(tick_count, strobes, lengths=(), enables=()):
    """Masks of ticks 0 to tick_count - 1 formed at the real-time tick boundaries.

    strobes holds (T, region) for each strobe, T being the real-time tick in force
    when it was sampled, after any boundary of the same cycle. lengths and enables
    hold (first tick, value) pairs for the core copies of BLANK_LEN and BLANK_EN.
    """
    by_tick = {}
    for when, region in strobes:
        by_tick.setdefault(when, []).append(region)
    counters = [0] * REGIONS
    masks = []
    for tick in range(tick_count):
        mask = 0
        for region in range(REGIONS):
            if counters[region] > 0:
                mask |= 1 << region
                counters[region] -= 1
        masks.append(mask)
        length = schedule_value(lengths, tick, [LENGTH_DEFAULT] * REGIONS)
        enable = schedule_value(enables, tick, True)
        for region in by_tick.get(tick, []):
            if enable:
                counters[region] = max(counters[region], length[region])
    return masks


# moment loop

@dataclass
class Emit:
    tick: int
    offset: int = 0
    moments: tuple = None

    @property
    def blanked(self):
        return self.moments is None


class ChannelWindow:
    """Window state of one channel: moments and refill count R."""

    def __init__(self):
        self.moments = (0, 0, 0, 0)
        self.refill = 0

    def enter(self, tick, blanked, sample_at):
        emits = []
        if blanked:
            if self.refill == FULL:
                center = tick - HALF - 1
                emits += [Emit(s, s - center, self.moments) for s in range(tick - HALF, tick)]
            else:
                emits += [Emit(s) for s in range(tick - self.refill, tick)]
            emits.append(Emit(tick))
            self.refill = 0
            return emits

        entering = sample_at(tick)
        if self.refill == FULL:
            self.moments = update_moments(self.moments, sample_at(tick - FULL), entering)
            emits.append(Emit(tick - HALF, 0, self.moments))
            return emits

        start = self.moments if self.refill else (0, 0, 0, 0)
        self.moments = update_moments(start, 0, entering)
        self.refill += 1
        if self.refill == FULL:
            center = tick - HALF
            emits += [Emit(s, s - center, self.moments) for s in range(tick - 2 * HALF, center + 1)]
        return emits


@dataclass
class Result:
    beats: list
    frames: list
    beat_frames: list
    ties: int = 0


class Model:
    """Processing of whole frames in the order of the moment loop.

    fit_tables maps a frame index to the weight table for that frame's bursts,
    or to None where fitting is disabled. The default is the default table for
    every frame.
    """

    def __init__(self, fit_tables=None):
        default = weights.default_table()
        self.fit_tables = fit_tables or (lambda frame: default)
        self.windows = [ChannelWindow() for _ in range(CHANNELS)]
        self.ties = 0

    def run(self, ticks, masks, groups_in_last_tick=GROUPS):
        beats, frames, beat_frames = [], [], []
        frame_count = len(ticks) // FRAME_TICKS
        for frame in range(frame_count):
            table = self.fit_tables(frame)
            last = frame == frame_count - 1 and len(ticks) == FRAME_TICKS * frame_count
            # the loop takes a group once every group of its region holds tick 15
            whole = groups_in_last_tick - groups_in_last_tick % GROUPS_PER_REGION
            group_count = whole if last else GROUPS
            frames.append(len(beats))
            for group in range(group_count):
                for lane in range(LANES):
                    channel = LANES * group + lane
                    for emit in self.burst(channel, frame, ticks, masks):
                        beats.append(self.beat(channel, emit, ticks, table))
                        beat_frames.append(frame)
        frames.append(len(beats))
        return Result(beats, frames, beat_frames, self.ties)

    def burst(self, channel, frame, ticks, masks):
        group, lane = divmod(channel, LANES)
        window = self.windows[channel]

        def sample_at(tick):
            return split_beat(ticks[tick].words[group])[lane]

        emits = []
        for tick in range(FRAME_TICKS * frame, FRAME_TICKS * (frame + 1)):
            blanked = bool(masks[tick] >> region_of(channel) & 1)
            emits += window.enter(tick, blanked, sample_at)
        return emits

    def beat(self, channel, emit, ticks, table):
        group, lane = divmod(channel, LANES)
        raw = split_beat(ticks[emit.tick].words[group])[lane]
        if emit.blanked:
            return blanked_beat(raw, channel, emit.tick)
        if table is None:
            return unfitted_beat(raw, channel, emit.tick)
        if abs(fit_sum(table, emit.moments, emit.offset)) % (1 << ALIGN) == 1 << (ALIGN - 1):
            self.ties += 1
        return fitted_beat(raw, channel, emit.tick, emit.offset, emit.moments, table)


def tick_masks(ticks, strobe_mask):
    return [strobe_mask[index] | tick.framing_mask for index, tick in enumerate(ticks)]


def process(beats, strobes=(), lengths=(), enables=(), fit_tables=None):
    """Expected output of one stream after a core reset.

    beats holds the accepted readout beats as (rd_first, rd_data) in order.
    Returns the writer, the tick masks and the model result.
    """
    writer = RingWriter()
    for first, word in beats:
        writer.accept(first, word)
    ticks = writer.ticks
    groups_in_last_tick = len(ticks[-1].words) if ticks else GROUPS
    masks = tick_masks(ticks, strobe_masks(len(ticks), strobes, lengths, enables))
    result = Model(fit_tables).run(ticks, masks, groups_in_last_tick)
    return writer, masks, result
