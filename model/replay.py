# =============================================================================
# replay.py  Runs a test case through the tracker model
# =============================================================================

from collections import defaultdict

import tracker

# -----------------------------------------------------------------------------
# Timing bounds, in pix_clk cycles from the start of the pixel stream
# -----------------------------------------------------------------------------

CORE_PER_PIX = 9.523 / 20.0

AXI_OP_MIN = 1
AXI_OP_MAX = 16
SYNC_MAX = 5
FRAME_START_GUARD = 20
CAPTURE_MIN = 1
CAPTURE_MAX = 60
FIT_MIN = 700
FIT_MAX = round(2400 * CORE_PER_PIX)
DRAIN_MAX = round(300 * CORE_PER_PIX)


class Op:
    """One AXI operation of a case. The replay fills in expected reads."""

    def __init__(self, kind, address=0, data=0, strobe=0xF, compare=True):
        self.kind = kind
        self.address = address
        self.data = data
        self.strobe = strobe
        self.compare = compare
        self.response = tracker.OKAY
        self.interval = None
        self.frames_received = 0


class Fit:
    def __init__(self, capture, marker, previous):
        self.capture = capture
        self.marker = marker
        self.start_lo = marker + CAPTURE_MIN
        self.start_hi = marker + CAPTURE_MAX
        if previous:
            self.start_lo = max(self.start_lo, previous.end_lo)
            self.start_hi = max(self.start_hi, previous.end_hi)
        self.end_lo = self.start_lo + FIT_MIN
        self.end_hi = self.start_hi + FIT_MAX
        self.idle_start = previous is None or previous.end_hi < self.start_lo
        self.result_index = None


def overlaps(a_lo, a_hi, b_lo, b_hi):
    return a_lo <= b_hi and b_lo <= a_hi


class CaseError(ValueError):
    """The case leaves an outcome open that the files would fix."""


# -----------------------------------------------------------------------------
# Replay
# -----------------------------------------------------------------------------

class Replay:
    """Plays the AXI operations beside the pixel stream.

    Every operation gets an interval of pix_clk times in which it can take
    effect. The model applies it at the end of that interval, and the
    checks at the end make sure that no other point of the interval would
    give another outcome.
    """

    def __init__(self, ops, cycles):
        self.ops = ops
        self.cycles = cycles
        self.model = tracker.Tracker()
        self.bus = tracker.PixelBus()
        self.time = 0
        self.started = False
        self.frames = []
        self.captures = []
        self.fits = []
        self.executed = 0
        self.results = []
        self.word_events = defaultdict(list)
        self.write_checks = []
        self.read_checks = []

    # Pixel side

    def step(self):
        if self.time >= len(self.cycles):
            raise CaseError("the pixel stream ends before the case does")
        self.run_fits(self.time)
        t = self.time
        side, pixels = self.cycles[t]
        ended, started = self.bus.cycle(t, side, pixels,
                                        self.model.frame_config)
        if ended:
            self.flush(ended)
            if ended.fit is None:
                self.marker(ended)
        if started is not None:
            self.frames.append({"start": t, "capture": started or None})
        if started:
            started.buffer_half = len(self.captures) % 2
            self.model.hand_to_capture(started.buffer_half)
            self.captures.append(started)
        frame = self.bus.frame
        if frame:
            self.flush(frame)
            if frame.fit_start_time == t and frame.fit is None:
                self.marker(frame)
        self.time += 1

    def flush(self, capture):
        for half_row in capture.completed[capture.flushed:]:
            self.model.write_half_row(capture.buffer_half, half_row)
            for k in range(4):
                word = tracker.buffer_location(capture.buffer_half,
                                               half_row.window,
                                               8 * half_row.half + k,
                                               half_row.row)[:2]
                self.word_events[word].append(
                    (half_row.time + CAPTURE_MIN,
                     half_row.time + CAPTURE_MAX))
        capture.flushed = len(capture.completed)

    def marker(self, capture):
        t = capture.fit_start_time
        for word in self.model.forget_unwritten(capture.buffer_half):
            self.word_events[word].append((capture.start_time,
                                           t + CAPTURE_MAX))
        previous = self.fits[-1] if self.fits else None
        capture.fit = Fit(capture, t, previous)
        self.fits.append(capture.fit)

    def run_fits(self, time):
        while (self.executed < len(self.fits)
               and self.fits[self.executed].start_hi < time):
            record = self.fits[self.executed]
            record.result_index = self.executed
            self.results.extend(self.model.fit_frame(
                record.capture.buffer_half))
            self.executed += 1

    def advance(self, time):
        while self.time < min(time, len(self.cycles)):
            self.step()
        self.run_fits(time)

    def fit_for_beat(self, count):
        frame = (count - 1) // 8
        while len(self.fits) <= frame:
            self.step()
        return self.fits[frame]

    # AXI side

    def run(self):
        lo = hi = None
        received = 0
        for op in self.ops:
            op.frames_received = received
            # The pixel stream starts when the first sync is reached
            if not self.started and op.kind == "sync":
                self.started = True
                lo = hi = 0
            if not self.started:
                if op.kind == "results":
                    raise CaseError("results awaited before the pixels")
                self.apply(op)
                continue

            start_lo = lo
            if op.kind == "sync":
                if op.data > len(self.cycles):
                    raise CaseError("a wait for more lines than pix.hex has")
                lo = max(lo, op.data)
                hi = max(hi, op.data) + SYNC_MAX
            elif op.kind == "results":
                record = self.fit_for_beat(op.data)
                lo = max(lo, record.start_lo + FIT_MIN)
                hi = max(hi, record.end_hi + DRAIN_MAX) + SYNC_MAX
                received = max(received, op.data // 8)
            elif op.kind == "idle":
                lo += op.data * CORE_PER_PIX
                hi += op.data * CORE_PER_PIX + AXI_OP_MAX
            else:
                lo += AXI_OP_MIN
                hi += AXI_OP_MAX
            op.interval = (start_lo, hi)
            self.advance(hi)
            self.apply(op)

        self.advance(len(self.cycles))
        self.run_fits(float("inf"))
        self.check()
        return self.results

    def apply(self, op):
        model = self.model
        if op.kind in ("write", "error_write"):
            address = op.address
            table = model.table_of(address)
            old = None
            if table is not None:
                words, index = table
                old = words[index]
            op.response = model.write(address, op.data, op.strobe)
            expected = tracker.SLVERR if op.kind == "error_write" else \
                tracker.OKAY
            if op.response != expected:
                raise CaseError("write to 0x%04X answers %d" %
                                (address, op.response))
            if op.interval is not None:
                changed = table is not None and words[index] != old
                self.write_checks.append((op, table, changed))
        elif op.kind == "read":
            data, op.response = model.read(op.address)
            if data is None and op.compare:
                raise CaseError("read of 0x%04X has no fixed value" %
                                op.address)
            op.data = data if op.compare else 0
            if op.interval is not None:
                self.read_checks.append(op)

    # Ordering checks

    def check(self):
        frame_starts = [frame["start"] for frame in self.frames]
        model = self.model
        for op, table, changed in self.write_checks:
            lo, hi = op.interval
            address = op.address
            window = model.window_register(address)
            settings = (address in (tracker.ADDR_CTRL,
                                    tracker.ADDR_FRAME_SIZE)
                        or (window is not None
                            and window[1] == tracker.OFFSET_ORIGIN))
            if settings:
                for start in frame_starts:
                    if overlaps(lo, hi, start - FRAME_START_GUARD,
                                start + FRAME_START_GUARD):
                        raise CaseError("write to 0x%04X near the frame "
                                        "start at %d" % (address, start))
            # Fits whose last beat was received before the write are over
            pending = self.fits[op.frames_received:]
            if window is not None:
                for record in pending:
                    if overlaps(lo, hi, record.start_lo - FRAME_START_GUARD,
                                record.end_hi):
                        raise CaseError("write to 0x%04X during a fit" %
                                        address)
            if changed and table[0] is model.psf:
                for record in pending:
                    if overlaps(lo, hi, record.start_lo, record.end_hi):
                        raise CaseError("PSF word changed during a fit")
            if changed and table[0] is not model.psf:
                for capture in self.captures:
                    end = (capture.fit.marker if capture.fit
                           else len(self.cycles)) + CAPTURE_MAX
                    if overlaps(lo, hi, capture.start_time, end):
                        raise CaseError("map word changed during capture")

        for op in self.read_checks:
            lo, hi = op.interval
            address = op.address
            if address in (tracker.ADDR_STATUS, tracker.ADDR_FRAME_COUNT):
                for record in self.fits[op.frames_received:]:
                    if overlaps(lo, hi, record.marker, record.end_hi):
                        raise CaseError("read of 0x%04X during a fit" %
                                        address)
            if op.compare and tracker.BUFFER_BASE <= address < \
                    tracker.BUFFER_BASE + 4 * tracker.BUFFER_WORDS:
                q = (address - tracker.BUFFER_BASE) >> 2
                for event_lo, event_hi in self.word_events[(q & 3, q >> 2)]:
                    if overlaps(lo, hi, event_lo, event_hi):
                        raise CaseError("buffer word 0x%04X changes while "
                                        "it is read" % address)

        for index, capture in enumerate(self.captures):
            if index < 2 or self.captures[index - 2].fit is None:
                continue
            earlier = self.captures[index - 2].fit
            if capture.start_time < earlier.end_hi + FRAME_START_GUARD:
                raise CaseError("frame at %d reuses a buffer half that is "
                                "still fitted" % capture.start_time)
