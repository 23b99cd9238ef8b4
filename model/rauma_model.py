#!/usr/bin/env python3
# ----------------------------------------------------------------
# rauma_model.py
# Bit-exact reference model of the resampler
# ----------------------------------------------------------------

TRACKS = 64
LANES = 8
CHANNELS = 4
TRACKS_PER_LANE = TRACKS // LANES
TRACKS_PER_CHANNEL = TRACKS // CHANNELS
SEGMENTS = 256
BLOCK_SAMPLES = 32
SLOTS = 8
RATIO_MAX = 1 << 19
COUNTER_MAX = (1 << 32) - 1
REVISION = {(1, 0): None, (1, 1): 0x00000101}

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1


# ----------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------

def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# ----------------------------------------------------------------
# Shared hash, sample source and alternate kernel
# ----------------------------------------------------------------

def hash32(a, b):
    h = (a * 0x9E3779B1 + b * 0x85EBCA77 + 0x165667B1) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h


def sample_container(track, index):
    """32-bit fill container of one sample; bits [31:24] carry junk."""
    return hash32(track, wrap(index, 32))


def sample(track, index):
    return signed(sample_container(track, index), 24)


def pack_segment(c2, c1, c0):
    return (wrap(c2, 18) << 46) | (wrap(c1, 22) << 24) | wrap(c0, 24)


def unpack_segment(word):
    return signed(word >> 46, 18), signed(word >> 24, 22), signed(word, 24)


def alternate_segment(seg):
    """Random-valued table that reaches weight saturation and wrap."""
    c2 = signed(hash32(64, seg), 18)
    c1 = signed(hash32(65, seg), 22)
    c0 = signed(hash32(66, seg), 24)
    if seg % 32 == 9:
        c1 = (1 << 21) - 1
        c0 = (1 << 23) - 256
    elif seg % 32 == 25:
        c1 = -(1 << 21)
        c0 = 256 - (1 << 23)
    elif seg % 16 != 5:
        c2 >>= 3
        c1 >>= 5
        c0 >>= 5
    return pack_segment(c2, c1, c0)


def alternate_table():
    return [alternate_segment(seg) for seg in range(SEGMENTS)]


def read_table(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if len(words) != SEGMENTS:
        raise ValueError(f"{path}: {len(words)} segments, expected {SEGMENTS}")
    return words


# ----------------------------------------------------------------
# Kernel arithmetic
# ----------------------------------------------------------------

def stretch16(ratio):
    magnitude = abs(ratio)
    return max(16, min(64, -(-magnitude // 4096)))


def tap_count(s16):
    return 3 * s16


def kernel_step(taps):
    return (1 << 24) // taps


def gain(s16):
    return (1 << 20) // s16


def weight(table, x):
    if x < 0 or x >= (1 << 24):
        return 0
    c2, c1, c0 = unpack_segment(table[x >> 16])
    t = x & 0xFFFF
    v1 = c1 + ((c2 * t) >> 15)
    v2 = c0 + ((v1 * t) >> 16)
    return saturate(v2, 24)


class Descriptor:
    """Per-track quantities the sequencer derives from p' and r'."""

    def __init__(self, position, ratio):
        self.position = wrap(position, 48)
        self.ratio = ratio
        self.s16 = stretch16(ratio)
        self.taps = tap_count(self.s16)
        self.dx = kernel_step(self.taps)
        self.gain = gain(self.s16)
        self.index = self.position >> 16
        self.frac = self.position & 0xFFFF
        half = self.taps // 2
        self.base = wrap(self.index - half + 1, 32)
        k = ((half - 1) << 16) + self.frac
        self.x0 = (1 << 23) - ((k * self.dx) >> 16)


def accumulate(table, desc, sample_of):
    acc = 0
    for j in range(desc.taps):
        w = weight(table, desc.x0 + j * desc.dx)
        acc += sample_of(wrap(desc.base + j, 32)) * w
    return signed(acc, 48)


def finish(acc, gain_value):
    y = acc >> 14
    z = y * gain_value
    return saturate((z + (1 << 23)) >> 24, 24)


def track_output(table, track, position, ratio, sample_of=None):
    if sample_of is None:
        def sample_of(index):
            return sample(track, index)
    desc = Descriptor(position, ratio)
    return finish(accumulate(table, desc, sample_of), desc.gain)


# ----------------------------------------------------------------
# Fetch window
# ----------------------------------------------------------------

def window_low(index):
    """Four blocks below the current one in its lower half, four above in its upper half."""
    index = wrap(index, 32)
    current = index >> 5
    behind = 4 if index % BLOCK_SAMPLES < BLOCK_SAMPLES // 2 else 3
    return wrap(current - behind, 27)


def window_blocks(index):
    low = window_low(index)
    return [wrap(low + k, 27) for k in range(SLOTS)]


def span_blocks(base, taps):
    first = wrap(base, 32) >> 5
    last = wrap(base + taps - 1, 32) >> 5
    count = wrap(last - first, 27) + 1
    return [wrap(first + k, 27) for k in range(count)]


def span_held(base, taps, valid_blocks):
    return all(block in valid_blocks for block in span_blocks(base, taps))


# ----------------------------------------------------------------
# Track state and frame update
# ----------------------------------------------------------------

class Track:
    def __init__(self):
        self.ratio = 0
        self.target = 0
        self.ramp = 0
        self.position = 0
        self.valid = False
        self.staged_target = None
        self.staged_ramp = None
        self.staged_position = None
        self.held = 0


class FrameResult:
    def __init__(self, track):
        self.track = track
        self.active = False
        self.located = False
        self.visited = False
        self.ratio = 0
        self.position = 0
        self.descriptor = None
        self.muted = False
        self.output = 0


class Sequencer:
    """Per-frame state update of every track, with staging and commits."""

    def __init__(self, table):
        self.table = list(table)
        self.tracks = [Track() for _ in range(TRACKS)]
        self.commit_pending = 0

    def reset(self):
        self.tracks = [Track() for _ in range(TRACKS)]
        self.commit_pending = 0

    def stage_target(self, track, value):
        if not -RATIO_MAX <= value <= RATIO_MAX:
            return False
        self.tracks[track].staged_target = value
        return True

    def stage_ramp(self, track, value):
        self.tracks[track].staged_ramp = wrap(value, 16)
        return True

    def stage_position(self, track, position):
        self.tracks[track].staged_position = wrap(position, 48)
        return True

    def commit(self, channels):
        self.commit_pending |= channels & 0xF

    def moving(self, track):
        state = self.tracks[track]
        return state.ratio != 0 or state.target != state.ratio

    def frame(self, mute=None):
        """Advance every track by one frame; mute(track, desc) -> bool."""
        results = []
        applied = self.commit_pending
        self.commit_pending = 0
        for t in range(TRACKS):
            state = self.tracks[t]
            result = FrameResult(t)
            commit = bool(applied >> (t // TRACKS_PER_CHANNEL) & 1)
            result.visited = commit or self.moving(t)

            if not state.valid:
                state.ratio = state.target = state.ramp = state.position = 0
            if commit:
                if state.staged_target is not None:
                    state.target = state.staged_target
                if state.staged_ramp is not None:
                    state.ramp = state.staged_ramp
                if state.staged_position is not None:
                    result.located = True
                state.staged_target = state.staged_ramp = None

            r, g, m = state.ratio, state.target, state.ramp
            if m == 0:
                r_next = g
            elif g > r:
                r_next = min(r + m, g)
            elif g < r:
                r_next = max(r - m, g)
            else:
                r_next = r

            if result.located:
                p_next = state.staged_position
                state.staged_position = None
            else:
                p_next = wrap(state.position + r_next, 48)

            result.active = r != 0 or r_next != 0 or result.located
            result.ratio = r_next
            result.position = p_next
            if result.active:
                desc = Descriptor(p_next, r_next)
                result.descriptor = desc
                if mute is not None and mute(t, desc):
                    result.output = 0
                    result.muted = True
                else:
                    result.output = track_output(self.table, t, p_next, r_next)
                state.held = result.output
            else:
                result.output = state.held

            if result.visited:
                state.ratio, state.position, state.valid = r_next, p_next, True
            results.append(result)
        return results


# ----------------------------------------------------------------
# Mute reporting
# ----------------------------------------------------------------

class MuteReport:
    """MUTED mask, MUTE event and MUTED_FRAMES at the end of each frame.

    Release 1.0 raises the event for every frame with a muted track, release
    1.1 only for a track whose MUTED bit rises. Release 1.0 has no
    MUTED_FRAMES register; the count is kept for both so that a test can
    compare them.
    """

    def __init__(self, release=(1, 1)):
        if release not in REVISION:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.reset()

    def reset(self):
        self.muted = 0
        self.muted_frames = 0

    def revision(self):
        """REVISION register, or None where the address answers SLVERR."""
        return REVISION[self.release]

    def frame(self, results):
        mask = 0
        for result in results:
            if result.muted:
                mask |= 1 << result.track
        if self.release >= (1, 1):
            event = (mask & ~self.muted) != 0
        else:
            event = mask != 0
        if mask and self.muted_frames < COUNTER_MAX:
            self.muted_frames += 1
        self.muted = mask
        return event

