# =============================================================================
# tracker.py  Result-level model of fgs_tracker
# =============================================================================

import fit

WINDOWS = 4
WINDOW_SIZE = 16
BEAT_PIXELS = 8

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

ID_VALUE = 0x46475301

ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_STATUS = 0x0008
ADDR_FRAME_COUNT = 0x000C
ADDR_FRAME_SIZE = 0x0010
ADDR_WINDOW_BASE = 0x0020
WINDOW_STRIDE = 0x10
OFFSET_ORIGIN = 0x0
OFFSET_START_XY = 0x4
OFFSET_START_F = 0x8
OFFSET_START_B = 0xC

PSF_BASE = 0x4000
DARK_BASE = 0x8000
FLAT_BASE = 0x8800
BUFFER_BASE = 0xA000
PSF_WORDS = 4096
MAP_WORDS = 512
BUFFER_WORDS = 1024

RESET_START_XY = 0x20002000
RESET_START_F = 0x00FA00

STATUS_OVERFLOW = 1 << 0
STATUS_DROP = 1 << 1
STATUS_PIX_RESET = 1 << 2

OKAY = 0
SLVERR = 2

# Flag bits of a result beat, bit 0 of the field is beat bit 48
FLAG_CONVERGED = 1 << 0
FLAG_LOST = 1 << 1
FLAG_INCOMPLETE = 1 << 2
FLAG_SINGULAR = 1 << 3


def window_address(window, offset):
    return ADDR_WINDOW_BASE + WINDOW_STRIDE * window + offset


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def merge(old, data, strobe, field_mask):
    mask = strobe_mask(strobe)
    return ((old & ~mask) | (data & mask)) & field_mask


# -----------------------------------------------------------------------------
# Correction and buffer layout
# -----------------------------------------------------------------------------

def correct(pixel, dark, gain):
    """Corrected value of one pixel: dark subtracted, Q2.14 gain, saturated."""
    return min(0xFFFF, (max(0, pixel - dark) * gain) >> 14)


def map_entry(entry_words, entry):
    """16-bit entry e of a map held as 32-bit words (even e in the low half)."""
    word = entry_words[entry >> 1]
    if word is None:
        return None
    return (word >> (16 * (entry & 1))) & 0xFFFF


def entry_index(window, i, j):
    return window * 256 + j * 16 + i


def psf_words(est, pixels=256):
    """Indices of the PSF words in range for window pixels 0 .. pixels-1."""
    words = []
    for q in range(pixels):
        sample = fit.psf_sample(q % 16, q // 16, est)
        if sample is not None:
            words.append(sample[1] * 64 + sample[0])
    return words


def buffer_location(half, window, i, j):
    """Bank, word address and 16-bit lane (0 low, 1 high) of a window pixel."""
    bank = i % 4
    address = half * 128 + window * 32 + j * 2 + (i >> 3)
    return bank, address, (i >> 2) & 1


# -----------------------------------------------------------------------------
# Result beats
# -----------------------------------------------------------------------------

def pack_beats(frame, window, flags, est, iterations, count):
    flux, x, y, background = est
    head = (frame & 0xFF) << 56 | window << 54 | (flags & 0x1F) << 48
    beat0 = head | (flux & 0xFFFFFF) << 24 | (background & 0xFFFFFF)
    beat1 = (head | 1 << 53 | (x & 0xFFFF) << 32 | (y & 0xFFFF) << 16
             | iterations << 12 | count)
    return beat0, beat1


def unpack_beat(beat):
    """Fields of a result beat as a dict, signed where the field is signed."""
    fields = {"frame": beat >> 56 & 0xFF, "window": beat >> 54 & 3,
              "second": beat >> 53 & 1, "flags": beat >> 48 & 0x1F}
    if fields["second"]:
        fields.update(x=fit.to_signed(beat >> 32, 16),
                      y=fit.to_signed(beat >> 16, 16),
                      iterations=beat >> 12 & 0xF, count=beat & 0x1FF)
    else:
        fields.update(flux=fit.to_signed(beat >> 24, 24),
                      background=fit.to_signed(beat, 24))
    return fields


# -----------------------------------------------------------------------------
# Frame capture
# -----------------------------------------------------------------------------

class FrameConfig:
    """Settings the pixel side takes at a frame start."""

    def __init__(self, origins, width, height, enable):
        self.origins = tuple(origins)
        self.width = width
        self.height = height
        self.enable = enable

    def inside(self, window):
        """True unless FRAME_SIZE places the window wholly outside."""
        x0, y0 = self.origins[window]
        return ((not self.width or x0 < self.width)
                and (not self.height or y0 < self.height))

    def last_pixel(self, window):
        """Frame column and row of the window's last pixel in the frame."""
        x0, y0 = self.origins[window]
        x = x0 + WINDOW_SIZE - 1
        y = y0 + WINDOW_SIZE - 1
        if self.width:
            x = min(x, self.width - 1)
        if self.height:
            y = min(y, self.height - 1)
        return x, y


class HalfRow:
    """Eight pixels of window columns 8h .. 8h+7 of one window row."""

    def __init__(self, window, row, half):
        self.window = window
        self.row = row
        self.half = half
        self.pixels = [0] * BEAT_PIXELS
        self.count = 0
        self.time = None


class FrameCapture:
    """Window pixels of one frame, taken beat by beat from the pixel bus.

    The half rows complete in stream order, each stamped with the pix
    cycle that completed it. The fit start point is the cycle of the last
    window pixel that the frame contains, or the next frame start.
    """

    def __init__(self, config, start_time):
        self.config = config
        self.start_time = start_time
        self.line = 0
        self.column = 0
        self.rows = {}
        self.completed = []
        self.done = [not config.inside(w) for w in range(WINDOWS)]
        self.fit_start_time = None
        # Kept by the replay: buffer half, half rows written, fit record
        self.buffer_half = None
        self.flushed = 0
        self.fit = None
        if all(self.done):
            raise ValueError("no window lies inside the frame")

    def line_start(self, time):
        self.close_line(time)
        self.line += 1
        self.column = 0

    def beat(self, time, pixels):
        y = self.line
        for w, (x0, y0) in enumerate(self.config.origins):
            row = y - y0
            if not 0 <= row < WINDOW_SIZE:
                continue
            if self.config.height and y >= self.config.height:
                continue
            self.take(time, w, row, x0, pixels)
        self.column += BEAT_PIXELS
        if self.fit_start_time is None and all(self.done):
            self.fit_start_time = time

    def take(self, time, window, row, x0, pixels):
        width = self.config.width
        for k, value in enumerate(pixels):
            x = self.column + k
            i = x - x0
            if not 0 <= i < WINDOW_SIZE:
                continue
            if width and x >= width:
                continue
            key = (window, row, i >> 3)
            half_row = self.rows.get(key)
            if half_row is None:
                half_row = HalfRow(window, row, i >> 3)
                self.rows[key] = half_row
            if half_row.count != (i & 7):
                raise ValueError("pixels of a half row arrived out of order")
            half_row.pixels[i & 7] = value
            half_row.count += 1
            last_x, last_y = self.config.last_pixel(window)
            if (i & 7) == 7 or x == last_x:
                self.finish(half_row, time)
            if x == last_x and self.line == last_y:
                self.done[window] = True

    def finish(self, half_row, time):
        if half_row.time is None:
            half_row.time = time
            self.completed.append(half_row)

    def close_line(self, time):
        """Half rows cut short by the end of the line are complete with the
        next valid beat, which shows that the line has ended."""
        for half_row in self.rows.values():
            if half_row.time is None:
                self.finish(half_row, time)

    def frame_end(self, time):
        self.close_line(time)
        if self.fit_start_time is None:
            self.fit_start_time = time


class PixelBus:
    """Column and line counting from the sideband of the pixel bus."""

    VALID = 1 << 0
    FRAME_START = 1 << 1
    LINE_START = 1 << 2

    def __init__(self):
        self.frame = None

    def cycle(self, time, side, pixels, config_source):
        """One pix_clk cycle. Returns (frame ended, frame started).

        config_source() gives the settings for a new frame. A frame whose
        enable was low at its start is followed but captures nothing.
        """
        if not side & self.VALID:
            return None, None
        ended = None
        started = None
        if side & self.FRAME_START:
            ended = self.end_frame(time)
            config = config_source()
            started = FrameCapture(config, time) if config.enable else False
            self.frame = started
        elif side & self.LINE_START and self.frame:
            self.frame.line_start(time)
        if self.frame:
            self.frame.beat(time, pixels)
        return ended, started

    def end_frame(self, time):
        frame = self.frame
        self.frame = None
        if frame:
            frame.frame_end(time)
            return frame
        return None


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class Tracker:
    """Registers, tables, window buffers and per-window fit state."""

    def __init__(self):
        self.ctrl = 0
        self.frame_size = 0
        self.origin = [0] * WINDOWS
        self.start_xy = [RESET_START_XY] * WINDOWS
        self.start_f = [RESET_START_F] * WINDOWS
        self.start_b = [0] * WINDOWS
        self.sticky = 0
        # The pixel reset at power-up may or may not have set this bit
        self.pix_reset_known = False
        self.frame_count = 0

        self.psf = [None] * PSF_WORDS
        self.dark = [None] * MAP_WORDS
        self.flat = [None] * MAP_WORDS
        self.buffer = [[None] * 256 for _ in range(4)]
        self.counts = [{} for _ in range(2)]

        self.estimate = [None] * WINDOWS
        self.restart = [True] * WINDOWS

        # Table words that the datapath reads, for loading no more than these
        self.psf_reads = set()
        self.map_reads = set()

    # Frame settings

    def frame_config(self):
        origins = [(word & 0xFFF, word >> 16 & 0xFFF) for word in self.origin]
        return FrameConfig(origins, self.frame_size & 0xFFF,
                           self.frame_size >> 16 & 0xFFF, self.ctrl & 1)

    def start_estimate(self, window):
        return (fit.to_signed(self.start_f[window], 24),
                fit.to_signed(self.start_xy[window], 16),
                fit.to_signed(self.start_xy[window] >> 16, 16),
                fit.to_signed(self.start_b[window], 24))

    # AXI writes

    def write(self, address, data, strobe=0xF):
        """Returns the write response."""
        table = self.table_of(address)
        if table is not None:
            words, index = table
            old = words[index]
            if old is None and strobe != 0xF:
                raise ValueError("partial write to an unloaded word")
            words[index] = merge(old or 0, data, strobe, 0xFFFFFFFF)
            return OKAY

        if address == ADDR_CTRL:
            self.ctrl = merge(self.ctrl, data, strobe, 0x1)
        elif address == ADDR_STATUS:
            cleared = data & strobe_mask(strobe) & 0x7
            self.sticky &= ~cleared
            if cleared & STATUS_PIX_RESET:
                self.pix_reset_known = True
        elif address == ADDR_FRAME_SIZE:
            self.frame_size = merge(self.frame_size, data, strobe, 0x0FFF0FFF)
        elif self.window_register(address) is not None:
            window, offset = self.window_register(address)
            if offset == OFFSET_ORIGIN:
                self.origin[window] = merge(self.origin[window], data, strobe,
                                            0x0FFF0FFF)
            elif offset == OFFSET_START_XY:
                self.start_xy[window] = merge(self.start_xy[window], data,
                                              strobe, 0xFFFFFFFF)
            elif offset == OFFSET_START_F:
                self.start_f[window] = merge(self.start_f[window], data,
                                             strobe, 0xFFFFFF)
            else:
                self.start_b[window] = merge(self.start_b[window], data,
                                             strobe, 0xFFFFFF)
            self.restart[window] = True
        else:
            return SLVERR
        return OKAY

    def window_register(self, address):
        offset = address - ADDR_WINDOW_BASE
        if 0 <= offset < WINDOWS * WINDOW_STRIDE and offset % 4 == 0:
            return offset // WINDOW_STRIDE, offset % WINDOW_STRIDE
        return None

    def table_of(self, address):
        if PSF_BASE <= address < PSF_BASE + 4 * PSF_WORDS:
            return self.psf, (address - PSF_BASE) >> 2
        if DARK_BASE <= address < DARK_BASE + 4 * MAP_WORDS:
            return self.dark, (address - DARK_BASE) >> 2
        if FLAT_BASE <= address < FLAT_BASE + 4 * MAP_WORDS:
            return self.flat, (address - FLAT_BASE) >> 2
        return None

    # AXI reads

    def read(self, address):
        """Returns (data, response). data is None where it is not fixed."""
        table = self.table_of(address)
        if table is not None:
            words, index = table
            return words[index], OKAY
        if BUFFER_BASE <= address < BUFFER_BASE + 4 * BUFFER_WORDS:
            q = (address - BUFFER_BASE) >> 2
            return self.buffer[q & 3][q >> 2], OKAY

        if address == ADDR_ID:
            return ID_VALUE, OKAY
        if address == ADDR_CTRL:
            return self.ctrl, OKAY
        if address == ADDR_STATUS:
            if not self.pix_reset_known:
                return None, OKAY
            return self.sticky, OKAY
        if address == ADDR_FRAME_COUNT:
            return self.frame_count, OKAY
        if address == ADDR_FRAME_SIZE:
            return self.frame_size, OKAY
        if self.window_register(address) is not None:
            window, offset = self.window_register(address)
            registers = {OFFSET_ORIGIN: self.origin,
                         OFFSET_START_XY: self.start_xy,
                         OFFSET_START_F: self.start_f,
                         OFFSET_START_B: self.start_b}
            return registers[offset][window], OKAY
        return 0, SLVERR

    # Correction into the window buffers

    def write_half_row(self, buffer_half, half_row):
        """Corrects a half row with the current maps and stores it."""
        w, j, h = half_row.window, half_row.row, half_row.half
        values = []
        for k in range(BEAT_PIXELS):
            i = 8 * h + k
            if k < half_row.count:
                entry = entry_index(w, i, j)
                dark = map_entry(self.dark, entry)
                gain = map_entry(self.flat, entry)
                if dark is None or gain is None:
                    raise ValueError("map entry %d is not loaded" % entry)
                values.append(correct(half_row.pixels[k], dark, gain))
            else:
                values.append(0)

        for k in range(4):
            bank, address, _ = buffer_location(buffer_half, w, 8 * h + k, j)
            self.buffer[bank][address] = values[k] | values[k + 4] << 16
            self.map_reads.add(entry_index(w, 8 * h + 2 * k, j) >> 1)
        self.counts[buffer_half][(w, j, h)] = half_row.count

    def hand_to_capture(self, buffer_half):
        """Clears the valid counts of a half before a frame is written."""
        self.counts[buffer_half] = {}

    def forget_unwritten(self, buffer_half):
        """Words of half rows that a frame did not write are not defined.
        Returns their (bank, address) pairs."""
        forgotten = []
        for w in range(WINDOWS):
            for j in range(WINDOW_SIZE):
                for h in range(2):
                    if self.counts[buffer_half].get((w, j, h), 0):
                        continue
                    for k in range(4):
                        bank, address, _ = buffer_location(buffer_half, w,
                                                           8 * h + k, j)
                        self.buffer[bank][address] = None
                        forgotten.append((bank, address))
        return forgotten

    def note_psf_reads(self, est):
        """PSF words that a pass at this estimate reads, masked pixels too.
        At LANES = 5 the last cycle of a pass also addresses pixels 256 to
        259 (row 16) for its masked lanes, so those are counted as well."""
        self.psf_reads.update(psf_words(est, 260))

    def window_pixels(self, buffer_half, window):
        """Pixel values and valid bits of a window, raster order."""
        pixels = []
        valid = []
        for j in range(WINDOW_SIZE):
            for i in range(WINDOW_SIZE):
                count = self.counts[buffer_half].get((window, j, i >> 3), 0)
                if (i & 7) < count:
                    bank, address, lane = buffer_location(buffer_half, window,
                                                          i, j)
                    pixels.append(self.buffer[bank][address] >> (16 * lane)
                                  & 0xFFFF)
                    valid.append(1)
                else:
                    pixels.append(0)
                    valid.append(0)
        return pixels, valid

    # Fit of one frame

    def fit_frame(self, buffer_half):
        """Fits the four windows of a captured frame. Returns 8 beats."""
        frame = self.frame_count
        beats = []
        for w in range(WINDOWS):
            if self.restart[w]:
                start = self.start_estimate(w)
            else:
                start = self.estimate[w]
            self.restart[w] = False

            pixels, valid = self.window_pixels(buffer_half, w)
            try:
                estimates, result = fit.fit_window(pixels, valid, self.psf,
                                                   start)
            except TypeError:
                raise ValueError("the fit reads a PSF word never loaded")
            for est in [start] + estimates[:-1]:
                self.note_psf_reads(est)
            final = estimates[-1]
            self.estimate[w] = final
            if result["lost"]:
                self.restart[w] = True

            count = sum(valid)
            flags = ((FLAG_CONVERGED if result["converged"] else 0)
                     | (FLAG_LOST if result["lost"] else 0)
                     | (FLAG_INCOMPLETE if count < 256 else 0)
                     | (FLAG_SINGULAR if result["singular"] else 0))
            beats.extend(pack_beats(frame, w, flags, final,
                                    result["iterations"], count))
        self.frame_count += 1
        return beats
