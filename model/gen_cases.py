#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Writes the test cases of tests/cases
# =============================================================================

import argparse
import math
import os
import random
import sys

import psf
import replay
import tracker
from replay import Op

WIDTH = 96
HEIGHT = 40
LINE_GAP = 2
LINE_CYCLES = WIDTH // 8 + LINE_GAP
LEAD_IN = 32
SIGMA = 1.0
READ_NOISE = 3.0

# Window origins of the cases without edge crossings. Their columns
# start at four different offsets within a beat.
ORIGINS = ((3, 2), (26, 8), (49, 4), (77, 6))

# PSF peak of the limits case, 25 of 4096. A star then fits to an F of
# about 164 times its peak in counts.
LOW_PEAK = 25 / 4096


# -----------------------------------------------------------------------------
# Scene
# -----------------------------------------------------------------------------

def make_maps(rng):
    """Dark and flat maps with a few hot and dead entries."""
    dark = [max(0, round(rng.gauss(180, 12))) for _ in range(1024)]
    flat = [round(16384 * rng.gauss(1.0, 0.03)) for _ in range(1024)]
    for entry in rng.sample(range(1024), 12):
        dark[entry] = rng.randrange(400, 1200)
    for entry in rng.sample(range(1024), 3):
        dark[entry] = 0xFFFF
    return dark, flat


def map_words(entries):
    return [entries[2 * k] | entries[2 * k + 1] << 16 for k in range(512)]


def window_entry(origins, x, y):
    for w, (x0, y0) in enumerate(origins):
        if 0 <= x - x0 < 16 and 0 <= y - y0 < 16:
            return tracker.entry_index(w, x - x0, y - y0)
    return None


def render(rng, stars, sky, origins, dark, flat, width=WIDTH, hits=(),
           height=HEIGHT):
    """Raw frame of the detector. stars holds (x, y, flux) in frame pixels,
    hits holds (x, y) of cosmic-ray hits that read full scale."""
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            signal = sky
            for star_x, star_y, flux in stars:
                distance = (x - star_x) ** 2 + (y - star_y) ** 2
                if distance < 64:
                    signal += flux * math.exp(-distance / (2 * SIGMA ** 2))
            signal += rng.gauss(0, math.sqrt(signal + READ_NOISE ** 2))
            entry = window_entry(origins, x, y)
            # Dead entries (dark 65,535) see an ordinary raw level and so
            # correct to 0
            if entry is None:
                raw = signal + 180
            else:
                raw = signal * 16384 / flat[entry] + min(dark[entry], 4000)
            if (x, y) in hits:
                raw = 0xFFFF
            row.append(max(0, min(0xFFFF, round(raw))))
        image.append(row)
    return image


def frame_stars(origins, positions):
    """Frame coordinates of stars given in window coordinates."""
    return [(x0 + x, y0 + y, flux)
            for (x0, y0), (x, y, flux) in zip(origins, positions)]


# -----------------------------------------------------------------------------
# Pixel stream
# -----------------------------------------------------------------------------

class PixelStream:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []

    def idle(self, count):
        # Idle cycles carry noise on data and sideband, valid low
        for _ in range(count):
            side = self.rng.getrandbits(8) & ~tracker.PixelBus.VALID
            pixels = tuple(self.rng.getrandbits(16) for _ in range(8))
            self.cycles.append((side, pixels))

    def frame(self, image, line_gap=LINE_GAP, line_period=None, beat_gap=0):
        """Lines of the image, each followed by line_gap idle cycles or
        padded to line_period cycles from line start to line start, with
        beat_gap idle cycles between the beats of a line."""
        for y, row in enumerate(image):
            beats = len(row) // 8
            for beat in range(beats):
                if beat > 0:
                    self.idle(beat_gap)
                side = tracker.PixelBus.VALID
                if beat == 0:
                    side |= tracker.PixelBus.LINE_START
                    if y == 0:
                        side |= tracker.PixelBus.FRAME_START
                side |= self.rng.getrandbits(5) << 3
                self.cycles.append((side, tuple(row[8 * beat:8 * beat + 8])))
            if line_period is None:
                self.idle(line_gap)
            else:
                self.idle(line_period - beats - (beats - 1) * beat_gap)

    def idle_until(self, cycle):
        if cycle < len(self.cycles):
            raise ValueError("stream is already at %d" % len(self.cycles))
        self.idle(cycle - len(self.cycles))

    def now(self):
        return len(self.cycles)


def last_pixel_cycle(start, origins):
    """Cycle of the beat holding the last window pixel of a full frame."""
    last = max((y0 + 15, (x0 + 15) // 8) for x0, y0 in origins)
    return start + last[0] * LINE_CYCLES + last[1]


def first_pixel_cycle(start, origins):
    first = min((y0, x0 // 8) for x0, y0 in origins)
    return start + first[0] * LINE_CYCLES + first[1]


# -----------------------------------------------------------------------------
# AXI program
# -----------------------------------------------------------------------------

class Program:
    def __init__(self):
        self.ops = []

    def write(self, address, data, strobe=0xF):
        self.ops.append(Op("write", address, data, strobe))

    def error_write(self, address, data, strobe=0xF):
        self.ops.append(Op("error_write", address, data, strobe))

    def read(self, address, compare=True):
        self.ops.append(Op("read", address, compare=compare))

    def sync(self, line):
        self.ops.append(Op("sync", data=line))

    def results(self, beats):
        self.ops.append(Op("results", data=beats))

    def start_pixels(self):
        self.sync(0)

    def read_buffer(self, buffer_half, rows, compare=True):
        """Reads every word of the given rows of all windows in one half."""
        for w in range(4):
            for j in rows:
                for h in range(2):
                    address = buffer_half * 128 + w * 32 + j * 2 + h
                    for bank in range(4):
                        self.read(tracker.BUFFER_BASE
                                  + 4 * (address * 4 + bank), compare)

    def drop_unused_loads(self, psf_used, map_used):
        """Removes table loads of words that no fit or correction reads."""
        kept = []
        loading = True
        for op in self.ops:
            if op.kind == "sync":
                loading = False
            if loading and op.kind == "write" and op.strobe == 0xF:
                address = op.address
                if tracker.PSF_BASE <= address < tracker.DARK_BASE:
                    if (address - tracker.PSF_BASE) >> 2 not in psf_used:
                        continue
                elif tracker.DARK_BASE <= address < tracker.BUFFER_BASE:
                    if (address - tracker.DARK_BASE) >> 2 & 511 not in map_used:
                        continue
            kept.append(op)
        self.ops = kept

    def load_tables(self, psf_words, dark_words, flat_words):
        for n, word in enumerate(psf_words):
            self.write(tracker.PSF_BASE + 4 * n, word)
        for n, word in enumerate(dark_words):
            self.write(tracker.DARK_BASE + 4 * n, word)
        for n, word in enumerate(flat_words):
            self.write(tracker.FLAT_BASE + 4 * n, word)

    def set_window(self, window, origin, start):
        """Origin (x0, y0) and start values (F, X, Y, B) in counts and
        pixels. Without start values the registers keep theirs."""
        self.write(tracker.window_address(window, tracker.OFFSET_ORIGIN),
                   origin[0] | origin[1] << 16)
        if start is None:
            return
        flux, x, y, background = psf.est_from_counts(*start)
        self.write(tracker.window_address(window, tracker.OFFSET_START_XY),
                   (x & 0xFFFF) | (y & 0xFFFF) << 16)
        self.write(tracker.window_address(window, tracker.OFFSET_START_F),
                   flux & 0xFFFFFF)
        self.write(tracker.window_address(window, tracker.OFFSET_START_B),
                   background & 0xFFFFFF)

    def clear_status(self):
        self.write(tracker.ADDR_STATUS, 0x7)


# -----------------------------------------------------------------------------
# Common set-up
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.program = Program()
        self.stream = PixelStream(self.rng)
        self.psf_words = psf.gaussian_psf_table(SIGMA)
        self.dark, self.flat = make_maps(self.rng)
        self.workload = False
        self.full_tables = False

    def load(self):
        self.program.load_tables(self.psf_words, map_words(self.dark),
                                 map_words(self.flat))

    def begin(self, origins, starts):
        """Tables, windows and start values, then enable and the pixels."""
        self.load()
        self.program.clear_status()
        for w in range(4):
            self.program.set_window(w, origins[w], starts[w])
        self.program.write(tracker.ADDR_CTRL, 1)
        self.program.start_pixels()

    def finish(self, frames):
        """Waits for every result, then reads the frame count and status."""
        self.program.results(8 * frames)
        self.program.read(tracker.ADDR_FRAME_COUNT)
        self.program.read(tracker.ADDR_STATUS)

    def image(self, origins, positions, sky, width=WIDTH, hits=(),
              height=HEIGHT):
        stars = frame_stars(origins, positions)
        return render(self.rng, stars, sky, origins, self.dark, self.flat,
                      width, hits, height)


def drift(position, step, frame):
    x, y, flux = position
    return (x + step[0] * frame, y + step[1] * frame, flux)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload():
    """Six frames of four moving stars, fits never overlapping."""
    case = Case(11)
    case.workload = True
    positions = [(7.4, 8.3, 6000), (8.6, 7.7, 9000), (6.9, 8.8, 4000),
                 (8.2, 6.6, 12000)]
    steps = [(0.12, -0.07), (-0.10, 0.09), (0.15, 0.05), (-0.06, -0.11)]
    starts = [(5000, 7.5, 8.5, 200), (8000, 8.5, 7.5, 200),
              (1000, 7.0, 9.0, 0), (10000, 8.0, 7.0, 250)]
    case.begin(ORIGINS, starts)

    frames = 6
    period = 1640
    case.stream.idle(LEAD_IN)
    for frame in range(frames):
        moved = [drift(positions[w], steps[w], frame) for w in range(4)]
        case.stream.idle_until(LEAD_IN + frame * period)
        case.stream.frame(case.image(ORIGINS, moved, 220))
    case.stream.idle(8)

    case.finish(frames)
    return case


def case_tables():
    """Register and table access, responses, strobes and CTRL.enable."""
    case = Case(23)
    case.full_tables = True
    program = case.program
    case.load()

    # Identification and read-only registers
    program.read(tracker.ADDR_ID)
    program.error_write(tracker.ADDR_ID, 0)
    program.read(tracker.ADDR_ID)
    program.read(tracker.ADDR_FRAME_COUNT)
    program.error_write(tracker.ADDR_FRAME_COUNT, 0x55)
    program.clear_status()
    program.read(tracker.ADDR_STATUS)
    program.write(tracker.ADDR_STATUS, 0xFFFFFFFF)
    program.read(tracker.ADDR_STATUS)

    # Reset values of the window registers
    for w in range(4):
        for offset in range(0, 16, 4):
            program.read(tracker.window_address(w, offset))
    program.read(tracker.ADDR_CTRL)
    program.read(tracker.ADDR_FRAME_SIZE)

    # Field widths and byte strobes
    rng = case.rng
    registers = [tracker.ADDR_CTRL, tracker.ADDR_FRAME_SIZE]
    registers += [tracker.window_address(w, offset)
                  for w in range(4) for offset in range(0, 16, 4)]
    for address in registers:
        program.write(address, 0xFFFFFFFF)
        program.read(address)
        program.write(address, rng.getrandbits(32), rng.choice((1, 2, 4, 8)))
        program.read(address)
        program.write(address, rng.getrandbits(32), rng.choice((3, 5, 6, 12)))
        program.read(address)
        program.write(address, 0, rng.choice((9, 10, 14)))
        program.read(address)

    # Unmapped space and the read-only window buffers
    for address in (0x0014, 0x0018, 0x001C, 0x0060, 0x0100, 0x3FFC, 0x9000,
                    0x9FFC, 0xB000, 0xC004, 0xFFFC):
        program.read(address)
        program.error_write(address, 0x12345678)
        program.read(address)
    for address in (0xA000, 0xA004, 0xAFFC):
        program.error_write(address, 0xFFFFFFFF)
        program.error_write(address, 0x1, 0x1)
        program.read(address, compare=False)

    # Table read-back, spread over every bank and map word
    for n in list(range(0, 4096, 13)) + [4095]:
        program.read(tracker.PSF_BASE + 4 * n)
    for n in list(range(0, 512, 7)) + [511]:
        program.read(tracker.DARK_BASE + 4 * n)
        program.read(tracker.FLAT_BASE + 4 * n)

    # Partial table writes, then the proper words again
    for base, words in ((tracker.PSF_BASE, case.psf_words),
                        (tracker.DARK_BASE, map_words(case.dark)),
                        (tracker.FLAT_BASE, map_words(case.flat))):
        for n in rng.sample(range(len(words)), 6):
            address = base + 4 * n
            for strobe in (1, 2, 4, 8, 5, 10):
                program.write(address, rng.getrandbits(32), strobe)
                program.read(address)
            program.write(address, words[n])
            program.read(address)

    # Windows and start values for the frames
    positions = [(7.2, 8.1, 7000), (8.3, 7.9, 5000), (7.7, 8.4, 3000),
                 (8.8, 7.2, 9000)]
    starts = [(6000, 7.0, 8.0, 200), (5000, 8.5, 8.0, 200),
              (3000, 7.5, 8.5, 200), (8000, 9.0, 7.0, 200)]
    for w in range(4):
        program.set_window(w, ORIGINS[w], starts[w])
    program.write(tracker.ADDR_CTRL, 0)
    program.start_pixels()

    # The first frame passes while enable is low, the second is fitted
    stream = case.stream
    stream.idle(LEAD_IN)
    stream.frame(case.image(ORIGINS, positions, 180))
    stream.idle(40)
    program.sync(stream.now())
    program.write(tracker.ADDR_CTRL, 0x3, 0x2)
    program.read(tracker.ADDR_CTRL)
    program.write(tracker.ADDR_CTRL, 0xFFFFFFFF, 0x1)
    program.read(tracker.ADDR_CTRL)
    program.read(tracker.ADDR_FRAME_COUNT)
    stream.idle(120)
    stream.frame(case.image(ORIGINS, positions, 180))
    stream.idle(8)

    case.finish(1)
    program.read_buffer(0, (0, 7, 15))
    return case


def case_during():
    """Table writes and buffer reads while frames are captured and fitted."""
    case = Case(37)
    program = case.program
    stream = case.stream
    positions = [(7.6, 8.2, 5000), (8.1, 7.4, 7000), (7.3, 8.7, 6000),
                 (8.4, 7.9, 8000)]
    starts = [(5000, 7.5, 8.0, 200), (7000, 8.0, 7.5, 200),
              (6000, 7.5, 8.5, 200), (8000, 8.5, 8.0, 200)]
    case.begin(ORIGINS, starts)

    # Frame 1 completes while frame 0 is fitted, so its fit waits
    frame_starts = [LEAD_IN, 600, 1700, 2800]
    for number, start in enumerate(frame_starts):
        stream.idle_until(start)
        moved = [drift(positions[w], (0.05, -0.04), number) for w in range(4)]
        stream.frame(case.image(ORIGINS, moved, 200))
    stream.idle(8)

    # PSF words that the passes read are rewritten with their own values
    # during fits, so that some writes meet a read of the same word in the
    # same cycle
    reads = [tracker.psf_words(psf.est_from_counts(*start))
             for start in starts]
    psf_hot = []
    for group in zip(*reads):
        psf_hot.extend(n for n in group if n not in psf_hot)
    dark_words = map_words(case.dark)
    flat_words = map_words(case.flat)

    def rewrite_psf(indices):
        for n in indices:
            program.write(tracker.PSF_BASE + 4 * n, case.psf_words[n])

    def rewrite_maps(rows, words):
        for w in range(4):
            for j in rows:
                for k in words:
                    n = (w * 256 + j * 16) // 2 + k
                    program.write(tracker.DARK_BASE + 4 * n, dark_words[n])
                    program.write(tracker.FLAT_BASE + 4 * n, flat_words[n])

    # Fit of frame 0 running
    marker0 = last_pixel_cycle(frame_starts[0], ORIGINS)
    program.sync(marker0 + 70)
    rewrite_psf(psf_hot[:12])

    # Frame 1 in capture, frame 0's half stable
    program.sync(frame_starts[1] + 30)
    program.read_buffer(0, (0, 9))

    # Frame 2 in capture, frame 1 fitted from the other half
    program.sync(frame_starts[2] + 20)
    rewrite_maps((4,), range(0, 8, 2))
    program.read_buffer(1, (5,))

    # Frame 3 in capture into half 1, frame 2 fitted from half 0
    program.sync(frame_starts[3] + 40)
    program.read_buffer(0, (2, 13))
    program.read_buffer(1, (3, 4), compare=False)
    rewrite_psf(psf_hot[12:300])

    case.finish(len(frame_starts))
    return case


def case_edges():
    """Windows across the right and bottom edges and one outside."""
    case = Case(41)
    program = case.program
    stream = case.stream
    origins = ((84, 10), (20, 28), (81, 26), (100, 8))
    positions = [(3.6, 7.2, 6000), (7.5, 4.3, 5000), (4.2, 5.1, 7000),
                 (8.0, 8.0, 6000)]
    starts = [(5000, 3.5, 7.0, 200), (5000, 7.5, 4.5, 200),
              (6000, 4.0, 5.0, 200), (5000, 8.0, 8.0, 200)]
    case.begin(origins, starts)

    # Frames 0 and 1 without FRAME_SIZE, fitted at the next frame start.
    # Frame 2 with the true size, frame 3 clipped to 90 x 36.
    period = 1280
    frame_starts = [LEAD_IN + number * period for number in range(4)]
    for number, start in enumerate(frame_starts):
        stream.idle_until(start)
        moved = [drift(positions[w], (0.04, 0.03), number) for w in range(4)]
        stream.frame(case.image(origins, moved, 200))
    stream.idle(8)

    program.sync(frame_starts[1] + 600)
    program.write(tracker.ADDR_FRAME_SIZE, WIDTH | HEIGHT << 16)
    program.sync(frame_starts[2] + 640)
    program.write(tracker.ADDR_FRAME_SIZE, 90 | 36 << 16)
    program.read(tracker.ADDR_FRAME_SIZE)

    case.finish(4)
    return case


def case_psf_edge():
    """Stars at each window edge, a star lost and found again."""
    case = Case(53)
    program = case.program
    stream = case.stream
    positions = [(0.7, 8.1, 6000), (15.1, 7.2, 6000), (8.3, 0.8, 6000),
                 (7.4, 15.0, 6000)]
    starts = [(5000, 1.0, 8.0, 200), (5000, 14.5, 7.0, 200),
              (5000, 8.0, 1.0, 200), (5000, 7.5, 14.5, 200)]
    case.begin(ORIGINS, starts)

    # Window 1's star leaves its window in frame 2 and is back in frame 3.
    # Window 3's origin follows its star by (1, 1) before frame 3.
    moved_origin = (78, 7)
    origins = [ORIGINS] * 3 + [ORIGINS[:3] + (moved_origin,)]
    tracks = [positions,
              [(0.65, 8.15, 6000), (15.15, 7.25, 6000), (8.35, 0.75, 6000),
               (7.45, 15.05, 6000)],
              [(0.6, 8.2, 6000), (17.6, 7.3, 6000), (8.4, 0.7, 6000),
               (7.5, 15.1, 6000)],
              [(0.55, 8.25, 6000), (14.6, 7.3, 6000), (8.45, 0.65, 6000),
               (6.55, 14.15, 6000)]]
    period = 1800
    frame_starts = [LEAD_IN + number * period for number in range(4)]
    for number, start in enumerate(frame_starts):
        stream.idle_until(start)
        stream.frame(case.image(origins[number], tracks[number], 200))
    stream.idle(8)

    # Rewriting START_XY of window 2 restarts it from its start values
    program.results(16)
    start_xy = tracker.window_address(2, tracker.OFFSET_START_XY)
    _, x, y, _ = psf.est_from_counts(*starts[2])
    program.write(start_xy, x | y << 16)

    program.results(24)
    program.write(tracker.window_address(3, tracker.OFFSET_ORIGIN),
                  moved_origin[0] | moved_origin[1] << 16)
    _, x, y, _ = psf.est_from_counts(5000, 6.5, 14.0, 200)
    program.write(tracker.window_address(3, tracker.OFFSET_START_XY),
                  x | y << 16)

    case.finish(4)
    return case


def case_flux():
    """A faint and a bright star from the reset start values."""
    case = Case(67)
    stream = case.stream
    positions = [(7.3, 8.6, 300), (8.4, 7.2, 50000), (7.8, 7.9, 2000),
                 (8.9, 8.3, 20000)]
    # Windows 0 and 1 keep the reset start values (1000 counts at 8, 8)
    starts = [None, None, (1500, 7.5, 8.0, 100), (15000, 8.5, 8.5, 100)]
    case.begin(ORIGINS, starts)

    # A cosmic-ray hit in window 2, away from the star, on an entry whose
    # correction of a full-scale pixel exceeds 16 bits
    hit = None
    for j in range(16):
        for i in range(16):
            entry = tracker.entry_index(2, i, j)
            corrected = (0xFFFF - case.dark[entry]) * case.flat[entry] >> 14
            if hit is None and abs(i - 7.8) + abs(j - 7.9) > 6 \
                    and corrected > 0xFFFF:
                hit = (ORIGINS[2][0] + i, ORIGINS[2][1] + j)

    period = 1640
    frames = 3
    for number in range(frames):
        stream.idle_until(LEAD_IN + number * period)
        moved = [drift(positions[w], (0.03, 0.02), number) for w in range(4)]
        hits = (hit,) if number == 1 else ()
        stream.frame(case.image(ORIGINS, moved, 100, hits=hits))
    stream.idle(8)

    case.finish(frames)
    return case


def case_reset():
    """Two frames, the first with short lines, then both again."""
    case = Case(79)
    stream = case.stream
    origins = ((3, 2), (26, 20), (49, 4), (72, 6))
    positions = [(7.6, 8.4, 5000), (8.3, 7.5, 7000), (7.1, 8.0, 6000),
                 (4.2, 7.7, 8000)]
    starts = [(5000, 7.5, 8.5, 200), (7000, 8.0, 7.5, 200),
              (6000, 7.0, 8.0, 200), (8000, 4.0, 7.5, 200)]
    case.begin(origins, starts)

    # Lines of 80 pixels end at window 3's right half row (N = 128), so
    # frame 0 is fitted at frame 1's start. Frame 1's long line gaps put
    # its last window pixel 1,400 cycles after its start.
    short = case.image(origins, positions, 200, width=80)
    full = case.image(origins, positions, 200)
    frame_starts = [LEAD_IN, 560, 2700, 3200]
    for number, start in enumerate(frame_starts):
        stream.idle_until(start)
        if number % 2:
            stream.frame(full, line_gap=28)
        else:
            stream.frame(short)
    stream.idle(8)
    return case


def case_limits():
    """A PSF table of low peak, and window 0 beyond the frame's right edge."""
    case = Case(89)
    case.psf_words = psf.gaussian_psf_table(SIGMA, LOW_PEAK)
    program = case.program
    stream = case.stream
    origins = ((77, 6), (26, 8), (49, 4), (3, 2))
    positions = [(7.6, 8.3, 500), (8.2, 7.5, 400), (7.4, 8.1, 3000),
                 (8.5, 7.8, 700)]
    starts = [(70000, 7.5, 8.0, 200), (60000, 8.0, 7.5, 200),
              (100000, 7.5, 8.0, 200), (100000, 8.5, 8.0, 200)]
    case.begin(origins, starts)

    period = 1280
    frame_starts = [LEAD_IN, LEAD_IN + period]
    for start in frame_starts:
        stream.idle_until(start)
        stream.frame(case.image(origins, positions, 200))
    stream.idle(8)

    # Frame 1 is clipped to 72 columns, so window 0 lies outside in x alone
    program.sync(frame_starts[0] + 600)
    program.write(tracker.ADDR_FRAME_SIZE, 72 | HEIGHT << 16)

    case.finish(len(frame_starts))
    return case


def case_short_line():
    """Half rows of four windows at 32 cycles a line, short lines."""
    case = Case(97)
    program = case.program
    stream = case.stream
    period = 32

    # Four windows on the same rows, offset 4, so that every half row is
    # held across two beats. Line 5 ends after window column 11.
    origins = ((4, 0),) * 4
    positions = [(7.4, 8.6, 6000)] * 4
    starts = [(5000, 7.5, 8.5, 200)] * 4
    case.begin(origins, starts)
    image = case.image(origins, positions, 200, width=24, height=17)
    image[5] = image[5][:16]
    stream.idle(LEAD_IN)
    stream.frame(image, line_period=period)
    program.results(8)
    program.read(tracker.ADDR_STATUS)

    # Frames that end at the next frame start inside window 2's half 1, so
    # that the half is held across the frame start, each followed by a frame
    # of one line that completes two more half rows of window 2 on its next
    # two beats. In the first pair the short line is line 1, where windows 1
    # and 3 hold half rows too. A whole frame follows each pair.
    origins = ((0, 1), (2, 1), (2, 0), (9, 1))
    star = (12.3, 8.4, 6000)
    positions = [(star[0] - x0, star[1] - y0, star[2]) for x0, y0 in origins]
    starts = [(5000, x - 0.3, y + 0.2, 200) for x, y, _ in positions]
    for w in range(4):
        program.set_window(w, origins[w], starts[w])
    image = case.image(origins, positions, 200, width=32, height=17)
    pairs = ([image[0][:24], image[1][:16]], [image[0][:16]])
    for number, start in enumerate((2200, 6100)):
        stream.idle_until(LEAD_IN + start)
        stream.frame(pairs[number], line_period=period)
        stream.frame([image[0][:24]], line_period=period)
        stream.idle_until(LEAD_IN + start + 1400)
        stream.frame(image, line_period=period)

    # Windows side by side at offset 0, with three idle cycles between beats,
    # so that half 0 of each row has left its slot when half 1 completes and
    # every half row takes the first slot of its window.
    program.results(8 * 7)
    origins = ((0, 0), (8, 1), (16, 2), (24, 3))
    positions = [(7.6, 8.3, 6000)] * 4
    starts = [(5000, 7.4, 8.5, 200)] * 4
    for w in range(4):
        program.set_window(w, origins[w], starts[w])
    image = case.image(origins, positions, 200, width=40, height=19)
    stream.idle_until(LEAD_IN + 11000)
    stream.frame(image, line_period=period, beat_gap=3)
    stream.idle(8)

    case.finish(8)
    return case


CASES = {"workload": case_workload, "tables": case_tables,
         "during": case_during, "edges": case_edges,
         "psf_edge": case_psf_edge, "flux": case_flux, "reset": case_reset,
         "limits": case_limits, "short_line": case_short_line}


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

OP_CODES = {"write": 1, "read": 2, "idle": 3, "sync": 4, "results": 5,
            "error_write": 6}


def axi_line(op):
    aux = 0
    if op.kind in ("write", "error_write"):
        aux = op.strobe
    elif op.kind == "read":
        aux = op.response | (0 if op.compare else 4)
    word = (OP_CODES[op.kind] << 60 | aux << 48 | op.address << 32
            | (op.data & 0xFFFFFFFF))
    return "%016x" % word


def pix_line(side, pixels):
    data = 0
    for k, value in enumerate(pixels):
        data |= value << (16 * k)
    return "%02x%032x" % (side, data)


def check_workload(run):
    """Spacing that the reset and back-pressure runs of the bench rely on."""
    fits = run.fits
    for earlier, later in zip(fits, fits[1:]):
        if later.marker - earlier.marker <= 2300 * replay.CORE_PER_PIX:
            raise replay.CaseError("fit start points too close")
    starts = [frame["start"] for frame in run.frames]
    for record, start in zip(fits, starts[1:]):
        if first_pixel_cycle(start, ORIGINS) - record.marker < 1300:
            raise replay.CaseError("next frame too early")
    if len(fits) < 5:
        raise replay.CaseError("workload needs five frames")


def play(case):
    """Replays a case. Unless the case tests the tables themselves, it is
    played again with only the table words loaded that the design reads,
    which must give the same results."""
    run = replay.Replay(case.program.ops, case.stream.cycles)
    results = run.run()
    if case.full_tables:
        return run, results
    psf_used = run.model.psf_reads
    map_used = run.model.map_reads
    case.program.drop_unused_loads(psf_used, map_used)
    run = replay.Replay(case.program.ops, case.stream.cycles)
    if run.run() != results or run.model.psf_reads != psf_used:
        raise replay.CaseError("results change with fewer table words")
    return run, results


def write_case(case, folder):
    run, results = play(case)
    if case.workload:
        check_workload(run)

    os.makedirs(folder, exist_ok=True)
    axi = [axi_line(op) for op in case.program.ops] + ["%016x" % 0]
    pix = [pix_line(side, pixels) for side, pixels in case.stream.cycles]
    res = ["%016x" % beat for beat in results]

    measured = [record for record in run.fits if record.idle_start][-1]
    meta = [len(axi), len(pix), len(res), measured.marker,
            measured.result_index, len(run.frames)]
    for frame in run.frames:
        capture = frame["capture"]
        record = capture.fit if capture else None
        index = record.result_index if record else 0xFFFF
        marker = record.marker if record else 0xFFFFFF
        meta.append(index << 48 | frame["start"] << 24 | marker)

    for name, lines in (("axi.hex", axi), ("pix.hex", pix), ("res.hex", res),
                        ("meta.hex", ["%016x" % value for value in meta])):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return run


def summary(name, case, run):
    beats = len(run.results)
    ops = len(case.program.ops) + 1
    return "%-10s %6d pix cycles %6d AXI ops %4d result beats" % (
        name, len(case.stream.cycles), ops, beats)


def main():
    parser = argparse.ArgumentParser(
        description="Writes the test cases of the tracker from its model.")
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        case = CASES[name]()
        run = write_case(case, os.path.join(arguments.out, name))
        if not arguments.quiet:
            print(summary(name, case, run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
