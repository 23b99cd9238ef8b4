#!/usr/bin/env python3
# ----------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# ----------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rauma_model as rm


def table_with(segments):
    table = [0] * rm.SEGMENTS
    for seg, (c2, c1, c0) in segments.items():
        table[seg] = rm.pack_segment(c2, c1, c0)
    return table


ONE = 1 << 22
FLAT = [rm.pack_segment(0, 0, ONE)] * rm.SEGMENTS
IDENTITY = table_with({128: (0, 0, ONE)})


# ----------------------------------------------------------------
# Stretch, taps, step and gain
# ----------------------------------------------------------------

def test_stretch():
    cases = {0: 16, 65536: 16, 65537: 17, 81920: 20, 81921: 21,
             262144: 64, 524288: 64, -524288: 64, -65537: 17}
    for ratio, s16 in cases.items():
        assert rm.stretch16(ratio) == s16, (ratio, rm.stretch16(ratio))
    assert rm.tap_count(16) == 48 and rm.tap_count(64) == 192
    assert rm.kernel_step(48) == 349525
    assert rm.kernel_step(192) == 87381
    assert rm.kernel_step(51) == 328965
    assert rm.gain(16) == 65536 and rm.gain(17) == 61680 and rm.gain(64) == 16384


def test_descriptor():
    d = rm.Descriptor(100 << 16, 0)
    assert (d.taps, d.base, d.x0) == (48, 77, 349533)

    d = rm.Descriptor((100 << 16) | 0x8000, 65536)
    assert (d.taps, d.base, d.x0) == (48, 77, 174771)

    d = rm.Descriptor(1000 << 16, -524288)
    assert (d.taps, d.dx, d.gain, d.base, d.x0) == (192, 87381, 16384, 905, 87413)

    d = rm.Descriptor(5 << 16, 0)
    assert d.base == 4294967278

    d = rm.Descriptor(((1 << 32) - 1) << 16, 0)
    assert d.index == 0xFFFFFFFF and d.base == 0xFFFFFFE8


# ----------------------------------------------------------------
# Segment evaluation
# ----------------------------------------------------------------

def test_weight():
    table = table_with({3: (300, -2000, 1000)})
    assert rm.weight(table, (3 << 16) | 0x8000) == 150
    assert rm.weight(table, (3 << 16) | 1) == 999
    assert rm.weight(table, 3 << 16) == 1000
    assert rm.weight(table, -1) == 0
    assert rm.weight(table, 1 << 24) == 0

    table = table_with({7: (0, (1 << 21) - 1, (1 << 23) - 1),
                        8: (0, -(1 << 21), -(1 << 23))})
    assert rm.weight(table, (7 << 16) | 0xFFFF) == (1 << 23) - 1
    assert rm.weight(table, (8 << 16) | 0xFFFF) == -(1 << 23)
    assert rm.weight(table, (7 << 16) | 1) == (1 << 23) - 1

    table = table_with({9: (-(1 << 17), 0, 0)})
    assert rm.weight(table, (9 << 16) | 0x8000) == -(1 << 16)


def test_pack():
    word = rm.pack_segment(-1, -2, -3)
    assert word == 0xFFFFFFFFFEFFFFFD
    assert rm.unpack_segment(word) == (-1, -2, -3)
    assert rm.pack_segment(1, 1, 1) == (1 << 46) | (1 << 24) | 1


# ----------------------------------------------------------------
# Gain, rounding and saturation
# ----------------------------------------------------------------

def test_finish():
    assert rm.finish(1 << 36, 65536) == 16384
    assert rm.finish(-1, 65536) == 0
    assert rm.finish((1 << 47) - 1, 65536) == (1 << 23) - 1
    assert rm.finish(-(1 << 47), 65536) == -(1 << 23)
    assert rm.finish(128 << 14, 65536) == 1
    assert rm.finish(127 << 14, 65536) == 0
    assert rm.finish(-128 << 14, 65536) == 0
    assert rm.finish(-129 << 14, 65536) == -1
    assert rm.finish(1000 << 14, 61680) == 4


# ----------------------------------------------------------------
# Whole tracks
# ----------------------------------------------------------------

def test_track():
    assert rm.track_output(FLAT, 0, 0, 0, lambda i: 1) == 48
    assert rm.track_output(IDENTITY, 0, 100 << 16, 0, lambda i: i - 90) == 10
    assert rm.track_output(IDENTITY, 0, 100 << 16, 65536, lambda i: -7) == -7
    assert rm.track_output(IDENTITY, 0, 1000 << 16, 524288, lambda i: 10) == 3
    assert rm.track_output(IDENTITY, 0, 1000 << 16, -524288, lambda i: -7) == -2

    # 48 * (2^23 - 1) * 2^22 wraps to -48 * 2^22
    big = (1 << 23) - 1
    assert rm.track_output(FLAT, 0, 0, 0, lambda i: big) == -48
    table = [rm.pack_segment(0, 0, (1 << 23) - 1)] * rm.SEGMENTS
    acc = rm.accumulate(table, rm.Descriptor(0, 0), lambda i: big)
    assert acc == rm.signed(48 * big * big, 48)


def test_samples():
    assert rm.hash32(0, 0) == 0x54B7EB53
    assert rm.hash32(1, 2) == 0x99B2BBEC
    assert rm.sample(3, 0x12345) == rm.signed(rm.hash32(3, 0x12345), 24)
    assert rm.sample(0, 1 << 32) == rm.sample(0, 0)


# ----------------------------------------------------------------
# Fetch window
# ----------------------------------------------------------------

def test_window():
    # 1000 is sample 8 of block 31, 1008 is sample 16
    assert rm.window_low(1000) == 27
    assert rm.window_low(1007) == 27
    assert rm.window_low(1008) == 28
    assert rm.window_low(1023) == 28
    assert rm.window_low(992) == 27
    assert rm.window_blocks(5) == [134217724, 134217725, 134217726, 134217727, 0, 1, 2, 3]
    assert rm.window_blocks(20) == [134217725, 134217726, 134217727, 0, 1, 2, 3, 4]
    assert rm.span_blocks(977, 48) == [30, 31, 32]
    assert rm.span_blocks(905, 192) == [28, 29, 30, 31, 32, 33, 34]
    assert rm.span_blocks(4294967278, 48) == [134217727, 0]
    assert rm.span_held(977, 48, set(rm.window_blocks(1000)))
    assert not rm.span_held(905, 192, set(rm.window_blocks(1000 + 96)))


def jump_held(position, target):
    """Span of the frame that jumps to target, against the window of position."""
    window = set(rm.window_blocks(position >> 16))
    desc = rm.Descriptor(position + target, target)
    return rm.span_held(desc.base, desc.taps, window)


def test_window_jumps():
    # Sample 2 of block 31 into -8.0 needs block 27
    desc = rm.Descriptor((994 << 16) - 524288, -524288)
    assert rm.span_blocks(desc.base, desc.taps)[0] == 27
    assert jump_held(994 << 16, -524288)
    # Sample 24 of block 31 into +8.0 needs block 35
    desc = rm.Descriptor((1016 << 16) + 524288, 524288)
    assert rm.span_blocks(desc.base, desc.taps)[-1] == 35
    assert jump_held(1016 << 16, 524288)

    # A window placed by travel beyond 1.0 alone misses both
    forward = {rm.wrap(31 - 3 + k, 27) for k in range(rm.SLOTS)}
    reverse = {rm.wrap(31 - 4 + k, 27) for k in range(rm.SLOTS)}
    desc = rm.Descriptor((994 << 16) - 524288, -524288)
    assert not rm.span_held(desc.base, desc.taps, forward)
    desc = rm.Descriptor((1016 << 16) + 524288, 524288)
    assert not rm.span_held(desc.base, desc.taps, reverse)

    # Every offset and fraction into every tap count and edge target
    targets = [-524288, -491521, -262144, -65537, -65536, -1, 0, 1, 65536, 65537,
               262144, 360448, 524287, 524288]
    for offset in range(rm.BLOCK_SAMPLES):
        for fraction in (0, 0x8000, 0xFFFF):
            position = (((1 << 32) - 64 + offset) << 16) | fraction
            for target in targets:
                assert jump_held(position, target), (offset, fraction, target)


def test_window_lead():
    # A block that enters the window is not in the span of the next frame,
    # so its fill has two sweeps. Integer steps of up to 8 samples, widest span.
    for start in range((1 << 32) - 96, (1 << 32) + 32):
        for step in range(-8, 9):
            before = set(rm.window_blocks(start))
            placed = rm.wrap(start + step, 32)
            entered = set(rm.window_blocks(placed)) - before
            for next_step in range(-8, 9):
                desc = rm.Descriptor(rm.wrap(placed + next_step, 32) << 16, 524288)
                assert not entered & set(rm.span_blocks(desc.base, desc.taps)), (start, step, next_step)


# ----------------------------------------------------------------
# Frame update
# ----------------------------------------------------------------

def test_sequencer():
    seq = rm.Sequencer(FLAT)
    for t in range(rm.TRACKS):
        assert not seq.frame()[t].active

    seq.stage_target(0, 65536)
    seq.stage_ramp(0, 10000)
    assert seq.frame()[0].ratio == 0

    seq.commit(1)
    ratios = [seq.frame()[0].ratio for _ in range(8)]
    assert ratios == [10000, 20000, 30000, 40000, 50000, 60000, 65536, 65536]
    assert seq.tracks[0].position == 10000 + 20000 + 30000 + 40000 + 50000 + 60000 + 2 * 65536

    seq.stage_target(0, -30000)
    seq.stage_ramp(0, 50000)
    seq.commit(1)
    assert [seq.frame()[0].ratio for _ in range(3)] == [15536, -30000, -30000]

    seq.stage_target(0, 0)
    seq.stage_ramp(0, 0)
    seq.commit(1)
    stop = seq.frame()[0]
    assert stop.active and stop.visited and stop.ratio == 0
    held = stop.output
    after = seq.frame()[0]
    assert not after.active and not after.visited and after.output == held

    assert not seq.stage_target(16, 524289)
    assert seq.stage_target(16, -524288)
    seq.commit(1)
    assert seq.frame()[16].ratio == 0
    seq.commit(2)
    assert seq.frame()[16].ratio == -524288

    seq.stage_position(5, (77 << 16) | 3)
    seq.commit(1)
    located = seq.frame()[5]
    assert located.located and located.active and located.position == (77 << 16) | 3
    assert not seq.frame()[5].active

    seq.reset()
    assert seq.frame()[16].output == 0


# ----------------------------------------------------------------
# Mute reporting
# ----------------------------------------------------------------

def muted_results(tracks):
    results = [rm.FrameResult(t) for t in range(rm.TRACKS)]
    for t in tracks:
        results[t].muted = True
    return results


def test_mute_report():
    frames = [{3}, {3}, {3}, set(), {3}, {3, 9}, {9}, set()]
    events = {(1, 0): [True, True, True, False, True, True, True, False],
              (1, 1): [True, False, False, False, True, True, False, False]}
    for release, expected in events.items():
        report = rm.MuteReport(release)
        assert [report.frame(muted_results(tracks)) for tracks in frames] == expected
        assert report.muted_frames == 6
    report = rm.MuteReport((1, 1))
    assert report.revision() == 0x00000101
    assert rm.MuteReport((1, 0)).revision() is None

    report.frame(muted_results({7}))
    report.reset()
    assert report.muted == 0 and report.muted_frames == 0
    assert report.frame(muted_results({7}))

    report.muted_frames = rm.COUNTER_MAX - 1
    report.frame(muted_results({7}))
    report.frame(muted_results({7}))
    assert report.muted_frames == rm.COUNTER_MAX


def main():
    tests = [(name, fn) for name, fn in sorted(globals().items())
             if name.startswith("test_") and callable(fn)]
    for name, fn in tests:
        fn()
        print(f"{name}: ok")
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
