# =============================================================================
# test_tracker.py  Checks of the result-level tracker model
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..",
                                "model"))

import fit  # noqa: E402
import psf  # noqa: E402
import replay  # noqa: E402
import tracker  # noqa: E402

VALID = tracker.PixelBus.VALID
FRAME_START = tracker.PixelBus.FRAME_START
LINE_START = tracker.PixelBus.LINE_START


def frame_cycles(width, height, value, gap=1):
    """Cycles of one frame whose pixel (x, y) reads value(x, y)."""
    cycles = []
    for y in range(height):
        for beat in range(width // 8):
            side = VALID
            if beat == 0:
                side |= LINE_START | (FRAME_START if y == 0 else 0)
            cycles.append((side, tuple(value(8 * beat + k, y)
                                       for k in range(8))))
        cycles.extend([(0, (0,) * 8)] * gap)
    return cycles


def capture(cycles, origins, width=0, height=0):
    """Runs cycles and one more frame start through the bus, and returns
    the first frame's capture."""
    config = tracker.FrameConfig(origins, width, height, 1)
    bus = tracker.PixelBus()
    frames = []
    cycles = cycles + [(VALID | FRAME_START | LINE_START, (0,) * 8)]
    for t, (side, pixels) in enumerate(cycles):
        _, started = bus.cycle(t, side, pixels, lambda: config)
        if started:
            frames.append(started)
    return frames[0]


def pixel_value(x, y):
    return (y * 512 + x * 3 + 1) & 0xFFFF


# -----------------------------------------------------------------------------
# Capture
# -----------------------------------------------------------------------------

def test_capture_alignment_at_any_column():
    for x0 in range(0, 26):
        origins = ((x0, 1), (60, 3), (30, 20), (0, 0))
        cycles = frame_cycles(96, 40, pixel_value)
        frame = capture(cycles, origins)
        for w, (ox, oy) in enumerate(origins):
            for j in range(16):
                for h in range(2):
                    half_row = frame.rows[(w, j, h)]
                    assert half_row.count == 8
                    expected = [pixel_value(ox + 8 * h + k, oy + j)
                                for k in range(8)]
                    assert half_row.pixels == expected, (x0, w, j, h)
                    # Complete with the beat that holds window column 8h+7
                    column = ox + 8 * h + 7
                    line = oy + j
                    assert half_row.time == line * 13 + column // 8
        assert frame.fit_start_time == (20 + 15) * 13 + (30 + 15) // 8


def test_capture_ignores_idle_cycles():
    cycles = frame_cycles(96, 40, pixel_value, gap=2)
    # Noise with frame and line start bits but valid low
    for index in range(len(cycles)):
        if not cycles[index][0] & VALID:
            cycles[index] = (FRAME_START | LINE_START | 0xF8, (0xBEEF,) * 8)
    frame = capture(cycles, ((5, 5),) * 4)
    assert frame.rows[(0, 0, 0)].pixels == [pixel_value(5 + k, 5)
                                            for k in range(8)]
    assert all(frame.done)


def test_clipping_by_frame_size():
    origins = ((84, 10), (20, 28), (81, 26), (100, 8))
    cycles = frame_cycles(96, 40, pixel_value)
    frame = capture(cycles, origins, width=90, height=36)
    counts = {w: sum(row.count for (v, _, _), row in frame.rows.items()
                     if v == w) for w in range(4)}
    assert counts == {0: 6 * 16, 1: 16 * 8, 2: 9 * 10, 3: 0}
    # Half rows cut by the width end at column 89 with the missing
    # pixels left at zero
    assert frame.rows[(0, 0, 0)].count == 6
    assert frame.rows[(0, 0, 0)].pixels[6:] == [0, 0]
    assert (0, 0, 1) not in frame.rows
    # The fit starts at window 2's last pixel inside the frame (89, 35)
    assert frame.fit_start_time == 35 * 13 + 89 // 8


def test_edge_windows_wait_for_next_frame_start():
    origins = ((84, 10), (20, 28), (81, 26), (0, 0))
    cycles = frame_cycles(96, 40, pixel_value)
    frame = capture(cycles, origins)
    assert frame.fit_start_time == len(cycles)
    assert frame.rows[(0, 3, 0)].count == 8
    assert frame.rows[(0, 3, 1)].count == 4
    # A half row cut by the line end is complete with the next line start
    assert frame.rows[(0, 3, 1)].time == 14 * 13
    assert (1, 12, 0) not in frame.rows


def test_short_lines_mask_a_suffix():
    origins = ((72, 6), (0, 0), (8, 8), (16, 16))
    cycles = frame_cycles(80, 40, pixel_value)
    frame = capture(cycles, origins)
    assert frame.rows[(0, 0, 0)].count == 8
    assert (0, 0, 1) not in frame.rows
    assert frame.fit_start_time == len(cycles)


# -----------------------------------------------------------------------------
# Correction and buffer layout
# -----------------------------------------------------------------------------

def test_correction():
    assert tracker.correct(1000, 100, 0x4000) == 900
    assert tracker.correct(1000, 100, 0x8000) == 1800
    assert tracker.correct(1000, 100, 0x2001) == 450
    assert tracker.correct(99, 100, 0x7FFF) == 0
    assert tracker.correct(65535, 0, 0x4001) == 65535
    assert tracker.correct(40000, 200, 0x6B85) == 65535
    assert tracker.correct(40000, 200, 0x6000) == 59700


def test_buffer_layout_through_axi():
    model = tracker.Tracker()
    model.dark = [0] * 512
    model.flat = [0x4000 | 0x4000 << 16] * 512
    half_row = tracker.HalfRow(2, 5, 1)
    half_row.pixels = [100 + k for k in range(8)]
    half_row.count = 6
    model.write_half_row(1, half_row)
    # Window pixel (13, 5) of window 2 in half 1: bank 1, word 203, high half
    data, response = model.read(tracker.BUFFER_BASE + 4 * (203 * 4 + 1))
    assert response == tracker.OKAY
    assert data == 101 | 105 << 16
    # Pixels 14 and 15 are past the count and stored as zero
    data, _ = model.read(tracker.BUFFER_BASE + 4 * (203 * 4 + 3))
    assert data == 103


# -----------------------------------------------------------------------------
# Result beats
# -----------------------------------------------------------------------------

def test_beat_packing():
    beats = tracker.pack_beats(0x12, 2, 0b10101, (-1, 0x1234, -2, 5), 8, 256)
    assert beats == (0x1295FFFFFF000005, 0x12B51234FFFE8100)
    beats = tracker.pack_beats(256 + 7, 3, 0, (1, -1, 0, -1), 0, 0)
    assert beats == (0x07C0000001FFFFFF, 0x07E0FFFF00000000)
    fields = tracker.unpack_beat(beats[1])
    assert fields["x"] == -1 and fields["window"] == 3 and fields["frame"] == 7


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

def test_register_map():
    model = tracker.Tracker()
    assert model.read(0x0000) == (0x46475301, tracker.OKAY)
    assert model.write(0x0000, 0) == tracker.SLVERR
    assert model.write(0x000C, 0) == tracker.SLVERR
    assert model.read(0x0014) == (0, tracker.SLVERR)
    assert model.write(0x9000, 1) == tracker.SLVERR
    assert model.write(0xA000, 1) == tracker.SLVERR
    assert model.read(0x0024) == (0x20002000, tracker.OKAY)
    assert model.read(0x0058) == (0x00FA00, tracker.OKAY)

    assert model.write(0x0010, 0xFFFFFFFF) == tracker.OKAY
    assert model.read(0x0010)[0] == 0x0FFF0FFF
    model.write(0x0010, 0x12345678, 0x4)
    assert model.read(0x0010)[0] == 0x0F340FFF
    model.write(0x0028, 0xFFFFFFFF, 0x8)
    assert model.read(0x0028)[0] == 0x00FA00
    model.write(0x0004, 0xFFFFFFFE, 0xF)
    assert model.read(0x0004)[0] == 0


def test_status_clears_by_writing_ones():
    model = tracker.Tracker()
    assert model.read(tracker.ADDR_STATUS)[0] is None
    model.sticky = 0x3
    model.write(tracker.ADDR_STATUS, 0x6, 0x1)
    assert model.read(tracker.ADDR_STATUS)[0] == 0x1
    model.write(tracker.ADDR_STATUS, 0x1, 0x2)
    assert model.read(tracker.ADDR_STATUS)[0] == 0x1


# -----------------------------------------------------------------------------
# Start values
# -----------------------------------------------------------------------------

def star_frame(model, half, x, y, flux=5000):
    """Writes a star window into all four windows of a buffer half."""
    model.hand_to_capture(half)
    pixels = psf.star_window(flux, x, y, 200)
    for w in range(4):
        for j in range(16):
            for h in range(2):
                half_row = tracker.HalfRow(w, j, h)
                half_row.pixels = pixels[16 * j + 8 * h:16 * j + 8 * h + 8]
                half_row.count = 8
                model.write_half_row(half, half_row)
    return pixels


def loaded_model():
    model = tracker.Tracker()
    model.psf = psf.gaussian_psf_table(1.0)
    model.dark = [0] * 512
    model.flat = [0x4000 | 0x4000 << 16] * 512
    return model


def beat_estimate(beats, window):
    first = tracker.unpack_beat(beats[2 * window])
    second = tracker.unpack_beat(beats[2 * window + 1])
    return (first["flux"], second["x"], second["y"], first["background"])


def test_start_values_rules():
    model = loaded_model()
    start = psf.est_from_counts(4000, 7.0, 7.5, 150)
    for w in range(4):
        model.write(tracker.window_address(w, 4), start[1] | start[2] << 16)
        model.write(tracker.window_address(w, 8), start[0])
        model.write(tracker.window_address(w, 12), start[3])
    everything = [1] * 256

    # After reset every window starts from the start registers
    pixels = star_frame(model, 0, 7.6, 8.1)
    first = model.fit_frame(0)
    expected, _ = fit.fit_window(pixels, everything, model.psf, start)
    for w in range(4):
        assert beat_estimate(first, w) == expected[-1]

    # Next frame: the previous result, except for window 1, whose start
    # register was written, even with its own value
    model.write(tracker.window_address(1, 4), start[1] | start[2] << 16)
    pixels = star_frame(model, 1, 7.7, 8.0)
    second = model.fit_frame(1)
    from_previous, _ = fit.fit_window(pixels, everything, model.psf,
                                      beat_estimate(first, 0))
    from_start, _ = fit.fit_window(pixels, everything, model.psf, start)
    assert from_previous[-1] != from_start[-1]
    assert beat_estimate(second, 0) == from_previous[-1]
    assert beat_estimate(second, 1) == from_start[-1]
    assert tracker.unpack_beat(second[0])["frame"] == 1

    # A star that leaves the window is lost, and the next frame restarts
    star_frame(model, 0, 17.5, 8.0)
    third = model.fit_frame(0)
    assert tracker.unpack_beat(third[0])["flags"] & tracker.FLAG_LOST
    pixels = star_frame(model, 1, 7.7, 8.0)
    fourth = model.fit_frame(1)
    assert beat_estimate(fourth, 2) == from_start[-1]


def test_incomplete_flag_and_count():
    model = loaded_model()
    star_frame(model, 0, 7.5, 7.5)
    del model.counts[0][(0, 5, 1)]
    model.counts[0][(3, 15, 0)] = 3
    beats = model.fit_frame(0)
    counts = [tracker.unpack_beat(beats[2 * w + 1])["count"] for w in range(4)]
    assert counts == [248, 256, 256, 251]
    incomplete = [bool(tracker.unpack_beat(beats[2 * w])["flags"]
                       & tracker.FLAG_INCOMPLETE) for w in range(4)]
    assert incomplete == [True, False, False, True]


# -----------------------------------------------------------------------------
# Frames through the replay
# -----------------------------------------------------------------------------

def test_enable_and_buffer_halves():
    idle = [(0, (0,) * 8)] * 100
    frame = frame_cycles(96, 40, pixel_value)
    cycles = idle + frame + idle * 3 + frame + idle * 14 + frame + idle
    second_start = 100 + len(frame) + 300
    program = [replay.Op("sync", data=second_start - 60),
               replay.Op("write", tracker.ADDR_CTRL, 1)]
    run = replay.Replay(program, cycles)
    loaded = loaded_model()
    run.model.psf, run.model.dark, run.model.flat = (loaded.psf, loaded.dark,
                                                     loaded.flat)
    results = run.run()
    # The first frame passes while enable is low
    assert [frame["capture"] is None for frame in run.frames] == [True,
                                                                  False,
                                                                  False]
    assert [capture.buffer_half for capture in run.captures] == [0, 1]
    assert [tracker.unpack_beat(beat)["frame"] for beat in results] == \
        [0] * 8 + [1] * 8
    assert run.model.frame_count == 2


# -----------------------------------------------------------------------------
# Case ordering checks
# -----------------------------------------------------------------------------

def test_replay_rejects_a_write_at_a_frame_start():
    cycles = [(0, (0,) * 8)] * 40 + frame_cycles(96, 40, pixel_value)
    program = [replay.Op("sync", data=30),
               replay.Op("write", tracker.ADDR_FRAME_SIZE, 96 | 40 << 16)]
    try:
        replay.Replay(program, cycles).run()
    except replay.CaseError as error:
        assert "frame start" in str(error)
    else:
        raise AssertionError("write beside the frame start was accepted")


def main():
    failed = []
    for name in sorted(globals()):
        if name.startswith("test_"):
            try:
                globals()[name]()
            except AssertionError as error:
                failed.append(name)
                print("FAIL %s %s" % (name, error))
    print("%s: %d failed" % (os.path.basename(__file__), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
