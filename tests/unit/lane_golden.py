#!/usr/bin/env python3
# ----------------------------------------------------------------
# lane_golden.py
# Stimulus and expected values for the lane unit test
# ----------------------------------------------------------------

"""Stimulus and bit-exact expected values for the rauma_lane unit test (tests/unit/lane_tb.sv).

Implements the kernel arithmetic of the specification (section "Kernel arithmetic") with Python integers,
independently of the RTL, and writes a command file that lane_tb.sv reads:

  K addr data          kernel segment write (hex)
  R addr data          kernel segment read, expect data (hex)
  F addr data          fill word (hex), queued to the background fill driver
  Q                    wait until all fill words are written and every fill_done has been seen
  S                    frame_start pulse
  D trk mute base taps x0 dx gain gap    descriptor (hex; x0 as 26-bit two's complement), then wait gap cycles
  E trk data           expected result of the frame (hex, 24 bits)
  X taps nobubble      end of frame: wait until idle, check results, the number of taps and lane_cycles
  END

Usage: lane_golden.py OUT.txt [--seed N] [--frames N]
"""

import argparse
import random

M24 = (1 << 24) - 1
M48 = (1 << 48) - 1


def sx(value, bits):
    """Sign-extend the low `bits` bits of value."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, lo, hi):
    return max(lo, min(hi, value))


def segment_word(c2, c1, c0):
    return ((c2 & ((1 << 18) - 1)) << 46) | ((c1 & ((1 << 22) - 1)) << 24) | (c0 & M24)


def weight(kernel, x):
    """Tap weight w for kernel argument x (U0.24 of the span, may be out of range)."""
    if x < 0 or x >= (1 << 24):
        return 0
    seg = (x >> 16) & 0xFF
    t = x & 0xFFFF
    word = kernel[seg]
    c2 = sx(word >> 46, 18)
    c1 = sx(word >> 24, 22)
    c0 = sx(word, 24)
    v1 = c1 + ((c2 * t) >> 15)          # Python >> on negatives floors
    v2 = c0 + ((v1 * t) >> 16)
    return clamp(v2, -(1 << 23), (1 << 23) - 1)


def sample(mem, trk, i):
    """Sample index i of local track trk from the sample cache image (48-bit words: odd<<24 | even)."""
    addr = (trk << 7) | (((i >> 5) & 7) << 4) | ((i >> 1) & 15)
    word = mem[addr]
    if i & 1:
        return sx(word >> 24, 24)
    return sx(word, 24)


def track_out(kernel, mem, d):
    if d["mute"] or d["taps"] == 0:
        return 0
    acc = 0
    for j in range(d["taps"]):
        x = d["x0"] + j * d["dx"]
        acc += sample(mem, d["trk"], d["base"] + j) * weight(kernel, x)
    acc = sx(acc & M48, 48)
    y = acc >> 14
    z = y * d["gain"]
    return clamp((z + (1 << 23)) >> 24, -(1 << 23), (1 << 23) - 1) & M24


def descriptor_from_motion(trk, pos, ratio, mute=False):
    """Descriptor fields from p' (U32.16) and r' (S4.16), as the sequencer computes them."""
    a = abs(ratio)
    s16 = clamp(-(-a // 4096), 16, 64)
    n = 3 * s16
    dx = (1 << 24) // n
    g = (1 << 20) // s16
    i0 = (pos >> 16) & 0xFFFFFFFF
    f = pos & 0xFFFF
    h = n // 2
    base = (i0 - h + 1) & 0xFFFFFFFF
    k = ((h - 1) << 16) + f
    x0 = (1 << 23) - ((k * dx) >> 16)
    return {"trk": trk, "mute": mute, "base": base & 0xFF, "taps": n, "x0": x0, "dx": dx, "gain": g}


def realistic_kernel():
    """A smooth windowed-sinc-like kernel, fitted per segment by quadratics (values in S1.22)."""
    import math

    def k(u):
        # u in [0, 1): kernel over the span, centre at 0.5
        v = (u - 0.5) * 6.0
        sinc = 1.0 if v == 0 else math.sin(math.pi * v) / (math.pi * v)
        window = 0.5 + 0.5 * math.cos(2 * math.pi * (u - 0.5))
        return sinc * window

    words = []
    for seg in range(256):
        u0 = seg / 256.0
        du = 1.0 / 256.0
        y0 = k(u0)
        y1 = k(u0 + du / 2)
        y2 = k(u0 + du)
        # p(t) = c0 + c1 t + c2 t^2 with t in [0,1)
        c0 = y0
        c2 = 2 * (y2 - 2 * y1 + y0)
        c1 = y2 - y0 - c2
        s = 1 << 22
        words.append(segment_word(clamp(round(c2 * s), -(1 << 17), (1 << 17) - 1),
                                  clamp(round(c1 * s), -(1 << 21), (1 << 21) - 1),
                                  clamp(round(c0 * s), -(1 << 23), (1 << 23) - 1)))
    return words


def random_kernel(rng):
    words = []
    for _ in range(256):
        mode = rng.random()
        if mode < 0.15:
            # extremes, to reach the saturation of w
            c2 = rng.choice([-(1 << 17), (1 << 17) - 1])
            c1 = rng.choice([-(1 << 21), (1 << 21) - 1])
            c0 = rng.choice([-(1 << 23), (1 << 23) - 1])
        else:
            # mostly moderate coefficients, so that most results are not saturated
            scale = rng.choice([6, 10, 14, 16])
            c2 = rng.randrange(-(1 << min(17, scale + 2)), 1 << min(17, scale + 2))
            c1 = rng.randrange(-(1 << (scale + 4)), 1 << (scale + 4))
            c0 = rng.randrange(-(1 << (scale + 6)), 1 << (scale + 6))
        words.append(segment_word(c2, c1, c0))
    return words


def random_sample(rng):
    mode = rng.random()
    if mode < 0.05:
        return rng.choice([-(1 << 23), (1 << 23) - 1])
    if mode < 0.5:
        return rng.randrange(-(1 << 20), 1 << 20)
    return rng.randrange(-(1 << 23), 1 << 23)


def random_word(rng):
    return ((random_sample(rng) & M24) << 24) | (random_sample(rng) & M24)


def fill_word_hex(word48):
    """The 64-bit fill word: even sample in [23:0], odd in [55:32]; bits [31:24] and [63:56] random junk."""
    even = word48 & M24
    odd = (word48 >> 24) & M24
    return odd << 32 | even


class Gen:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.kernel = [0] * 256
        self.mem = [0] * 1024

    def out(self, s):
        self.lines.append(s)

    def write_kernel(self, words):
        for a, w in enumerate(words):
            self.kernel[a] = w
            self.out("K %02x %016x" % (a, w))

    def read_kernel_checks(self, count):
        for _ in range(count):
            a = self.rng.randrange(256)
            self.out("R %02x %016x" % (a, self.kernel[a]))

    def fill_block(self, trk, slot, junk=True):
        for wi in range(16):
            addr = (trk << 7) | (slot << 4) | wi
            w = random_word(self.rng)
            self.mem[addr] = w
            data = fill_word_hex(w)
            if junk:
                data |= (self.rng.randrange(256) << 24) | (self.rng.randrange(256) << 56)
            self.out("F %03x %016x" % (addr, data))

    def refill_same(self, trk, slot):
        """Rewrite a block with its current content (exercises fill/read arbitration during taps)."""
        for wi in range(16):
            addr = (trk << 7) | (slot << 4) | wi
            self.out("F %03x %016x" % (addr, fill_word_hex(self.mem[addr])))

    def random_descriptor(self, trk):
        rng = self.rng
        kind = rng.random()
        if kind < 0.55:
            # from a position and ratio, as the sequencer computes it
            ratio = rng.randrange(-524288, 524289)
            pos = rng.randrange(1 << 48)
            d = descriptor_from_motion(trk, pos, ratio)
        else:
            # direct fields: odd and even base, negative x0, wide dx, any gain
            taps = rng.randrange(48, 193)
            dx = rng.choice([(1 << 24) // taps, rng.randrange(1 << 19)])
            x0 = rng.choice([rng.randrange(-(1 << 25), 1 << 25), rng.randrange(-(1 << 22), 1 << 23),
                             -rng.randrange(1, 1 << 24)])
            gain = rng.choice([rng.randrange(1 << 17), (1 << 20) // rng.randrange(16, 65), (1 << 17) - 1])
            d = {"trk": trk, "mute": False, "base": rng.randrange(256), "taps": taps, "x0": x0, "dx": dx,
                 "gain": gain}
        return d

    def frame(self, active, muted, gap_fn, background_fills=False, no_bubble=True):
        """One frame: descriptors for the tracks in `active` (track order), some of them muted."""
        self.out("S")
        descs = []
        for trk in active:
            d = self.random_descriptor(trk)
            if trk in muted:
                d["mute"] = True
            descs.append(d)
        # expected values use the memory image before this frame's background fills
        expected = [(d["trk"], track_out(self.kernel, self.mem, d)) for d in descs]
        if background_fills:
            # rewrite blocks of active tracks with their own content, and new content into idle tracks
            for trk in active[:3]:
                self.refill_same(trk, self.rng.randrange(8))
            idle = [t for t in range(8) if t not in active]
            for trk in idle[:2]:
                self.fill_block(trk, self.rng.randrange(8))
        # The no-bubble check applies when every unmuted descriptor arrives (with a margin of a few cycles
        # for the descriptor register and the queue) before the lane finishes the track in front of it.
        now = 0
        busy_until = None
        for d in descs:
            gap = gap_fn()
            if not d["mute"]:
                if busy_until is None:
                    busy_until = now + 2 + d["taps"]
                else:
                    if now + 4 > busy_until:
                        no_bubble = False
                    busy_until = max(busy_until, now + 2) + d["taps"]
            self.out("D %x %x %02x %02x %07x %05x %05x %d" % (
                d["trk"], 1 if d["mute"] else 0, d["base"], d["taps"], d["x0"] & ((1 << 26) - 1),
                d["dx"], d["gain"], gap))
            now += gap
        for trk, val in expected:
            self.out("E %x %06x" % (trk, val))
        taps = sum(d["taps"] for d in descs if not d["mute"])
        self.out("X %d %d" % (taps, 1 if no_bubble else 0))
        if background_fills:
            self.out("Q")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("out")
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--frames", type=int, default=60)
    args = ap.parse_args()
    rng = random.Random(args.seed)
    g = Gen(rng)

    # kernel and sample cache
    g.write_kernel(random_kernel(rng))
    g.read_kernel_checks(16)
    for trk in range(8):
        for slot in range(8):
            g.fill_block(trk, slot)
    g.out("Q")

    # full load: eight tracks, N = 192 each, descriptors every 16 cycles like the sweep
    g.out("S")
    descs = []
    for trk in range(8):
        pos = rng.randrange(1 << 48)
        ratio = rng.choice([1, -1]) * rng.randrange(4 * 65536 - 4095, 8 * 65536 + 1)
        descs.append(descriptor_from_motion(trk, pos, ratio))
    for d in descs:
        g.out("D %x 0 %02x %02x %07x %05x %05x 16" % (d["trk"], d["base"], d["taps"], d["x0"] & ((1 << 26) - 1),
                                                      d["dx"], d["gain"]))
    for d in descs:
        g.out("E %x %06x" % (d["trk"], track_out(g.kernel, g.mem, d)))
    g.out("X %d 1" % sum(d["taps"] for d in descs))

    for fno in range(args.frames):
        count = rng.randrange(1, 9)
        active = sorted(rng.sample(range(8), count))
        muted = set(t for t in active if rng.random() < 0.2)
        style = rng.random()
        if style < 0.4:
            gap_fn = lambda: 16
        elif style < 0.8:
            gap_fn = lambda: 2
        else:
            gap_fn = lambda: rng.randrange(2, 40)
        g.frame(active, muted, gap_fn, background_fills=(fno % 3 == 1), no_bubble=True)
        if fno == args.frames // 2:
            # change the kernel in the middle of the run (a realistic one), and read some back
            g.write_kernel(realistic_kernel())
            g.read_kernel_checks(8)

    # a frame whose descriptors come slowly: the lane runs dry between tracks (no bubble check)
    g.out("S")
    descs = [g.random_descriptor(t) for t in (0, 5)]
    for idx, d in enumerate(descs):
        g.out("D %x 0 %02x %02x %07x %05x %05x %d" % (d["trk"], d["base"], d["taps"], d["x0"] & ((1 << 26) - 1),
                                                      d["dx"], d["gain"], 300 if idx == 0 else 2))
    for d in descs:
        g.out("E %x %06x" % (d["trk"], track_out(g.kernel, g.mem, d)))
    g.out("X %d 0" % sum(d["taps"] for d in descs))

    # a frame with only muted descriptors: results 0, no taps
    g.out("S")
    for t in range(8):
        g.out("D %x 1 00 c0 0000000 15555 10000 2" % t)
    for t in range(8):
        g.out("E %x 000000" % t)
    g.out("X 0 1")

    g.out("END")
    with open(args.out, "w") as fh:
        fh.write("\n".join(g.lines) + "\n")


if __name__ == "__main__":
    main()
