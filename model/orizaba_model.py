# ==============================================================================
# orizaba_model.py
# Reference model of the compositor and register ring
# ==============================================================================

import math
from collections import namedtuple
from dataclasses import dataclass
from functools import lru_cache


# ------------------------------------------------------------------------------
# Memory pattern
# ------------------------------------------------------------------------------

ADDRESS_BITS = 40
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
WORD_BYTES = 4
BEAT_BYTES = 32
BEAT_WORDS = 8
BEAT_SAMPLES = 24
BURST_BEATS = 16
BURST_BYTES = BURST_BEATS * BEAT_BYTES


def pattern_word(address):
    n = (address >> 2) & 0xFFFFFFFF
    h = (n * 0x9E3779B1) & 0xFFFFFFFF
    sample0 = (h >> 2) & 0x3FF
    sample1 = (h >> 12) & 0x3FF
    sample2 = (h >> 22) & 0x3FF
    return ((h & 0x3) << 30) | (sample2 << 20) | (sample1 << 10) | sample0


def beat_rdata(memory, address):
    rdata = 0
    for word in range(BEAT_WORDS):
        rdata |= memory(address + WORD_BYTES * word) << (32 * word)
    return rdata


# ------------------------------------------------------------------------------
# Unpacking
# ------------------------------------------------------------------------------

def unpack_beat(rdata):
    samples = []
    for s in range(BEAT_SAMPLES):
        low = 32 * (s // 3) + 10 * (s % 3)
        samples.append((rdata >> low) & 0x3FF)
    return samples


def beats_per_line(width, pixels_per_beat):
    return -(-width // pixels_per_beat)


def bursts_per_line(width, pixels_per_beat):
    return -(-beats_per_line(width, pixels_per_beat) // BURST_BEATS)


def burst_address(base, stride, line, burst):
    return ((base + line * stride + burst) * BURST_BYTES) & ADDRESS_MASK


def line_samples(memory, base, stride, line, width, pixels_per_beat):
    # Beats past ceil(W/P) are padding of the last burst and carry no pixel.
    samples = []
    start = burst_address(base, stride, line, 0)
    for beat in range(beats_per_line(width, pixels_per_beat)):
        samples.extend(unpack_beat(beat_rdata(memory, start + beat * BEAT_BYTES)))
    return samples


# ------------------------------------------------------------------------------
# Interpolation and blending
# ------------------------------------------------------------------------------

def lerp(a, b, w):
    return a + (((b - a) * w + 32) >> 6)


def effective_alpha(a):
    return a + (a >> 7)


def mix(bg, fg, a):
    return bg + (((fg - bg) * effective_alpha(a) + 128) >> 8)


# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------

Register = namedtuple("Register", "address name width default access even")

_REGISTER_TABLE = (
    # address  name              width  default  access    even
    (0x00,     "ID",              16,   0x4F56,  "ro",     False),
    (0x01,     "CTRL",             6,   0x0030,  "rw",     False),
    (0x02,     "COMMIT",           1,   0,       "commit", False),
    (0x03,     "STATUS",           3,   0,       "status", False),
    (0x04,     "H_ACTIVE",        11,   1920,    "rw",     False),
    (0x05,     "H_FRONT",         10,   88,      "rw",     False),
    (0x06,     "H_SYNC",          10,   44,      "rw",     False),
    (0x07,     "H_BACK",          10,   198,     "rw",     False),
    (0x08,     "V_ACTIVE",        13,   4320,    "rw",     False),
    (0x09,     "V_FRONT",         10,   16,      "rw",     False),
    (0x0A,     "V_SYNC",          10,   20,      "rw",     False),
    (0x0B,     "V_BACK",          10,   44,      "rw",     False),
    (0x0C,     "BORDER_Y",        10,   64,      "rw",     False),
    (0x0D,     "BORDER_CB",       10,   512,     "rw",     False),
    (0x0E,     "BORDER_CR",       10,   512,     "rw",     False),
    (0x10,     "MAIN_LUMA_LO",    16,   0,       "rw",     False),
    (0x11,     "MAIN_LUMA_HI",    15,   0,       "rw",     False),
    (0x12,     "MAIN_CHROMA_LO",  16,   0,       "rw",     False),
    (0x13,     "MAIN_CHROMA_HI",  15,   0,       "rw",     False),
    (0x14,     "MAIN_STRIDE",     16,   0,       "rw",     False),
    (0x15,     "MAIN_SRC_W",      12,   3840,    "rw",     True),
    (0x16,     "MAIN_SRC_H",      13,   2160,    "rw",     False),
    (0x17,     "MAIN_STEP_X",     13,   0x0800,  "rw",     False),
    (0x18,     "MAIN_STEP_Y",     13,   0x0800,  "rw",     False),
    (0x20,     "PIP_LUMA_LO",     16,   0,       "rw",     False),
    (0x21,     "PIP_LUMA_HI",     15,   0,       "rw",     False),
    (0x22,     "PIP_CHROMA_LO",   16,   0,       "rw",     False),
    (0x23,     "PIP_CHROMA_HI",   15,   0,       "rw",     False),
    (0x24,     "PIP_STRIDE",      16,   0,       "rw",     False),
    (0x25,     "PIP_SRC_W",       11,   1536,    "rw",     True),
    (0x26,     "PIP_SRC_H",       13,   864,     "rw",     False),
    (0x27,     "PIP_STEP_X",      13,   0x1000,  "rw",     False),
    (0x28,     "PIP_STEP_Y",      13,   0x1000,  "rw",     False),
    (0x29,     "PIP_WIN_X",       13,   0,       "rw",     True),
    (0x2A,     "PIP_WIN_Y",       13,   0,       "rw",     False),
    (0x2B,     "PIP_WIN_W",       13,   1536,    "rw",     True),
    (0x2C,     "PIP_WIN_H",       13,   864,     "rw",     False),
    (0x2D,     "PIP_ALPHA",        8,   0xFF,    "rw",     False),
    (0x30,     "OV0_BASE_LO",     16,   0,       "rw",     False),
    (0x31,     "OV0_BASE_HI",     15,   0,       "rw",     False),
    (0x32,     "OV0_STRIDE",      16,   0,       "rw",     False),
    (0x33,     "OV0_WIN_X",       13,   0,       "rw",     True),
    (0x34,     "OV0_WIN_Y",       13,   0,       "rw",     False),
    (0x35,     "OV0_WIN_W",       13,   7680,    "rw",     True),
    (0x36,     "OV0_WIN_H",       13,   4320,    "rw",     False),
    (0x37,     "OV0_ALPHA",        8,   0xFF,    "rw",     False),
    (0x38,     "OV1_BASE_LO",     16,   0,       "rw",     False),
    (0x39,     "OV1_BASE_HI",     15,   0,       "rw",     False),
    (0x3A,     "OV1_STRIDE",      16,   0,       "rw",     False),
    (0x3B,     "OV1_WIN_X",       13,   0,       "rw",     True),
    (0x3C,     "OV1_WIN_Y",       13,   0,       "rw",     False),
    (0x3D,     "OV1_WIN_W",       13,   7680,    "rw",     True),
    (0x3E,     "OV1_WIN_H",       13,   4320,    "rw",     False),
    (0x3F,     "OV1_ALPHA",        8,   0xFF,    "rw",     False),
    (0x40,     "QOS_RATE_0",       8,   0x20,    "rw",     False),
    (0x41,     "QOS_RATE_1",       8,   0x20,    "rw",     False),
    (0x42,     "QOS_RATE_2",       8,   0x20,    "rw",     False),
    (0x43,     "QOS_RATE_3",       8,   0x20,    "rw",     False),
    (0x44,     "QOS_RATE_4",       8,   0x20,    "rw",     False),
    (0x45,     "QOS_RATE_5",       8,   0x20,    "rw",     False),
    (0x46,     "QOS_CAP",          8,   64,      "rw",     False),
    (0x47,     "QOS_URGENT",       7,   16,      "rw",     False),
    (0x50,     "PIX_COUNT_LO",    16,   0,       "ro",     False),
    (0x51,     "PIX_COUNT_HI",    16,   0,       "ro",     False),
    (0x52,     "CYCLE_COUNT_LO",  16,   0,       "ro",     False),
    (0x53,     "CYCLE_COUNT_HI",  16,   0,       "ro",     False),
    (0x54,     "FRAME_COUNT",     16,   0,       "ro",     False),
)

REGISTERS = tuple(Register(*row) for row in _REGISTER_TABLE)
REGISTER_BY_NAME = {register.name: register for register in REGISTERS}
REGISTER_BY_ADDRESS = {register.address: register for register in REGISTERS}
ADDRESS = {register.name: register.address for register in REGISTERS}

# CTRL bits
MAIN_EN = 0x01
PIP_EN = 0x02
OV0_EN = 0x04
OV1_EN = 0x08
HS_POL = 0x10
VS_POL = 0x20

# STATUS bits
UNDERFLOW = 0x1
READ_ERROR = 0x2
COMMIT_REFUSED = 0x4


def field_value(register, data):
    value = data & ((1 << register.width) - 1)
    if register.even:
        value &= ~1
    return value


def writable_registers():
    return [register for register in REGISTERS if register.access == "rw"]


# ------------------------------------------------------------------------------
# Register file and commit
# ------------------------------------------------------------------------------

class RegisterFile:
    """Register file of the ring node, seen from clk_ring.

    The crossings are not modelled. frame_start() stands for the pixel domain
    taking a pending commit at its frame start, after which COMMIT.PENDING
    reads 0. The pixel shadow survives a ring reset, as in the block.
    """

    def __init__(self):
        self.shadow = None
        self.reset()

    def reset(self):
        self.values = {r.address: r.default for r in REGISTERS if r.access == "rw"}
        self.committed = dict(self.values)
        self.pending = False
        self.status = 0
        self.pix_count = 0
        self.cycle_count = 0
        self.frame_count = 0
        self.pix_count_high = 0
        self.cycle_count_high = 0

    def read(self, address):
        register = REGISTER_BY_ADDRESS.get(address)
        if register is None:
            return 0
        if register.name == "ID":
            return register.default
        if register.name == "COMMIT":
            return int(self.pending)
        if register.name == "STATUS":
            return self.status

        # Counter halves
        if register.name == "PIX_COUNT_LO":
            self.pix_count_high = (self.pix_count >> 16) & 0xFFFF
            return self.pix_count & 0xFFFF
        if register.name == "PIX_COUNT_HI":
            return self.pix_count_high
        if register.name == "CYCLE_COUNT_LO":
            self.cycle_count_high = (self.cycle_count >> 16) & 0xFFFF
            return self.cycle_count & 0xFFFF
        if register.name == "CYCLE_COUNT_HI":
            return self.cycle_count_high
        if register.name == "FRAME_COUNT":
            return self.frame_count & 0xFFFF

        return self.values[address]

    def write(self, address, data):
        """Returns the data word of the write response."""
        register = REGISTER_BY_ADDRESS.get(address)
        if register is None or register.access == "ro":
            return 0
        if register.access == "status":
            self.status &= ~(data & 0x7)
            return 0
        if register.access == "commit":
            if not data & 1:
                return 0
            if self.pending:
                self.status |= COMMIT_REFUSED
                return 1
            self.committed = dict(self.values)
            self.pending = True
            return 0
        self.values[address] = field_value(register, data)
        return 0

    def pixel_reset(self):
        self.shadow = None

    def frame_start(self):
        # The first frame start after a pixel reset loads without a commit
        if self.pending or self.shadow is None:
            self.shadow = dict(self.committed)
        self.pending = False
        return self.shadow

    def set_status(self, bits):
        self.status |= bits & 0x7

    def set_counters(self, pixels, cycles, frames):
        self.pix_count = pixels & 0xFFFFFFFF
        self.cycle_count = cycles & 0xFFFFFFFF
        self.frame_count = frames & 0xFFFF


# ------------------------------------------------------------------------------
# Ring packets
# ------------------------------------------------------------------------------

RESPONSE_BIT = 0x8000
WRITE_BIT = 0x4000
RING_LATENCY = 2


def ring_header(address, write=False, hops=0, response=False):
    return ((RESPONSE_BIT if response else 0) | (WRITE_BIT if write else 0)
            | ((hops & 0x3F) << 8) | (address & 0xFF))


class RingNode:
    """One ring node, stepped once per clk_ring cycle."""

    def __init__(self, registers=None):
        self.registers = registers if registers is not None else RegisterFile()
        self.cycle = 0
        self.header = None
        self.scheduled = {}

    def step(self, valid, data=0):
        now = self.cycle
        if self.header is not None:
            header = self.header
            self.header = None
            if valid:
                out_header, out_data = self.serve(header, data & 0xFFFF)
                self.scheduled[now + RING_LATENCY - 1] = out_header
                self.scheduled[now + RING_LATENCY] = out_data
            else:
                # A lone header leaves unchanged and is not served.
                self.scheduled[now + RING_LATENCY - 1] = header
        elif valid:
            self.header = data & 0xFFFF

        self.cycle += 1
        word = self.scheduled.pop(now, None)
        if word is None:
            return (0, 0)
        return (1, word)

    def serve(self, header, data):
        if header & RESPONSE_BIT:
            return header, data
        hops = (header >> 8) & 0x3F
        if hops:
            return (header & ~0x3F00) | ((hops - 1) << 8), data
        address = header & 0xFF
        if header & WRITE_BIT:
            reply = self.registers.write(address, data)
        else:
            reply = self.registers.read(address)
        return header | RESPONSE_BIT, reply

    def run(self, words):
        """Feeds (valid, data) pairs and returns every output pair, drained."""
        outputs = [self.step(valid, data) for valid, data in words]
        for _ in range(RING_LATENCY):
            outputs.append(self.step(0, 0))
        return outputs


def ring_transfer(packets, registers=None):
    """Sends (header, data) packets back to back and returns the packets out."""
    node = RingNode(registers)
    words = []
    for header, data in packets:
        words.append((1, header))
        words.append((1, data))
    out = [data for valid, data in node.run(words) if valid]
    return list(zip(out[0::2], out[1::2]))


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

MAIN_WIDTH_MAX = 3840
PIP_WIDTH_MAX = 1536
MAIN_STEP_MAX = 0x1000
PIP_STEP_MAX = 0x1800
GROUP_PIXELS = 4

LUMA_PIXELS_PER_BEAT = 24
OVERLAY_PIXELS_PER_BEAT = 12


@dataclass(frozen=True)
class Timing:
    h_active: int
    h_front: int
    h_sync: int
    h_back: int
    v_active: int
    v_front: int
    v_sync: int
    v_back: int

    @property
    def h_blank(self):
        return self.h_front + self.h_sync + self.h_back

    @property
    def v_blank(self):
        return self.v_front + self.v_sync + self.v_back

    @property
    def h_total(self):
        return self.h_blank + self.h_active

    @property
    def v_total(self):
        return self.v_blank + self.v_active


@dataclass(frozen=True)
class Window:
    x: int
    y: int
    width: int
    height: int

    def contains(self, n, k):
        return (self.x <= n < self.x + self.width
                and self.y <= k < self.y + self.height)


@dataclass(frozen=True)
class Scaled:
    luma_base: int
    chroma_base: int
    stride: int
    width: int
    height: int
    step_x: int
    step_y: int


@dataclass(frozen=True)
class Overlay:
    base: int
    stride: int
    window: Window
    alpha: int


class Config:
    """Shadow configuration of one frame, as the compositor applies it."""

    def __init__(self, values):
        def get(name):
            return values[ADDRESS[name]]

        def base(prefix):
            return (get(prefix + "_HI") << 16) | get(prefix + "_LO")

        self.values = dict(values)
        ctrl = get("CTRL")
        self.main_enabled = bool(ctrl & MAIN_EN)
        self.pip_enabled = bool(ctrl & PIP_EN)
        self.overlay_enabled = (bool(ctrl & OV0_EN), bool(ctrl & OV1_EN))
        self.hs_pol = int(bool(ctrl & HS_POL))
        self.vs_pol = int(bool(ctrl & VS_POL))

        self.timing = Timing(get("H_ACTIVE"), get("H_FRONT"), get("H_SYNC"),
                             get("H_BACK"), get("V_ACTIVE"), get("V_FRONT"),
                             get("V_SYNC"), get("V_BACK"))
        self.border = (get("BORDER_Y"), get("BORDER_CB"), get("BORDER_CR"))

        # Widths and steps above the line buffers' reach act as the limit
        self.main = Scaled(base("MAIN_LUMA"), base("MAIN_CHROMA"),
                           get("MAIN_STRIDE"),
                           min(get("MAIN_SRC_W"), MAIN_WIDTH_MAX),
                           get("MAIN_SRC_H"),
                           min(get("MAIN_STEP_X"), MAIN_STEP_MAX),
                           min(get("MAIN_STEP_Y"), MAIN_STEP_MAX))
        self.pip = Scaled(base("PIP_LUMA"), base("PIP_CHROMA"),
                          get("PIP_STRIDE"),
                          min(get("PIP_SRC_W"), PIP_WIDTH_MAX),
                          get("PIP_SRC_H"),
                          min(get("PIP_STEP_X"), PIP_STEP_MAX),
                          min(get("PIP_STEP_Y"), PIP_STEP_MAX))
        self.pip_window = Window(get("PIP_WIN_X"), get("PIP_WIN_Y"),
                                 get("PIP_WIN_W"), get("PIP_WIN_H"))
        self.pip_alpha = get("PIP_ALPHA")
        self.overlays = tuple(
            Overlay(base(f"OV{o}_BASE"), get(f"OV{o}_STRIDE"),
                    Window(get(f"OV{o}_WIN_X"), get(f"OV{o}_WIN_Y"),
                           get(f"OV{o}_WIN_W"), get(f"OV{o}_WIN_H")),
                    get(f"OV{o}_ALPHA"))
            for o in range(2))

    @property
    def width(self):
        return GROUP_PIXELS * self.timing.h_active

    @property
    def height(self):
        return self.timing.v_active

    def problems(self):
        """Lists the ways in which the pixels of this setting are unspecified."""
        found = []
        t = self.timing
        if min(t.h_active, t.h_sync, t.v_active, t.v_sync) < 1:
            found.append("H_ACTIVE, H_SYNC, V_ACTIVE and V_SYNC must be at least 1")
        if t.h_blank < 8:
            found.append("horizontal blanking below 8 groups")
        if t.v_blank < 1:
            found.append("no vertical blanking line")

        windows = []
        if self.pip_enabled:
            windows.append(("PIP", self.pip_window))
        for o, overlay in enumerate(self.overlays):
            if self.overlay_enabled[o]:
                windows.append((f"OV{o}", overlay.window))
        for name, window in windows:
            if window.x + window.width > self.width or window.y + window.height > self.height:
                found.append(f"{name} window outside the active area")

        for name, plane, enabled in (("MAIN", self.main, self.main_enabled),
                                     ("PIP", self.pip, self.pip_enabled)):
            if enabled and (plane.width < 2 or plane.height < 1):
                found.append(f"{name} source is empty")
        for fetch in port_fetches(self):
            if fetch.lines == 0:
                continue
            if fetch.stride < fetch.bursts:
                found.append(f"port {fetch.port} stride below its bursts per line")
            end = fetch.base + (fetch.lines - 1) * fetch.stride + fetch.bursts
            if end * BURST_BYTES > ADDRESS_MASK + 1:
                found.append(f"port {fetch.port} passes the top of the address space")
        return found


def config_from_writes(writes):
    """Applies ring writes and a commit, and returns the next frame's setting."""
    registers = RegisterFile()
    for address, data in writes:
        registers.write(address, data)
    return Config(registers.frame_start())


# ------------------------------------------------------------------------------
# Read ports
# ------------------------------------------------------------------------------

PortFetch = namedtuple("PortFetch", "port base stride lines width pixels_per_beat bursts")


def port_fetches(config):
    """Lists the line fetches of the ports that are active in the frame."""
    fetches = []
    if config.main_enabled:
        plane = config.main
        for port, base in ((0, plane.luma_base), (1, plane.chroma_base)):
            fetches.append(PortFetch(port, base, plane.stride, plane.height, plane.width,
                                     LUMA_PIXELS_PER_BEAT,
                                     bursts_per_line(plane.width, LUMA_PIXELS_PER_BEAT)))
    if config.pip_enabled:
        plane = config.pip
        for port, base in ((2, plane.luma_base), (3, plane.chroma_base)):
            fetches.append(PortFetch(port, base, plane.stride, plane.height, plane.width,
                                     LUMA_PIXELS_PER_BEAT,
                                     bursts_per_line(plane.width, LUMA_PIXELS_PER_BEAT)))
    for o, overlay in enumerate(config.overlays):
        if config.overlay_enabled[o]:
            window = overlay.window
            fetches.append(PortFetch(4 + o, overlay.base, overlay.stride, window.height,
                                     window.width, OVERLAY_PIXELS_PER_BEAT,
                                     bursts_per_line(window.width, OVERLAY_PIXELS_PER_BEAT)))
    return fetches


def burst_addresses(fetch):
    return [burst_address(fetch.base, fetch.stride, line, burst)
            for line in range(fetch.lines) for burst in range(fetch.bursts)]


# ------------------------------------------------------------------------------
# Source planes
# ------------------------------------------------------------------------------

class ScaledSource:
    """Luma and chroma lines of main video or PIP, unpacked from memory."""

    def __init__(self, plane, memory):
        self.plane = plane
        self.memory = memory
        self.width = plane.width
        self.height = plane.height
        self._luma = lru_cache(maxsize=None)(self._read_luma)
        self._chroma = lru_cache(maxsize=None)(self._read_chroma)

    def _read_luma(self, row):
        return line_samples(self.memory, self.plane.luma_base, self.plane.stride, row,
                            self.width, LUMA_PIXELS_PER_BEAT)[:self.width]

    def _read_chroma(self, row):
        return line_samples(self.memory, self.plane.chroma_base, self.plane.stride, row,
                            self.width, LUMA_PIXELS_PER_BEAT)[:self.width]

    def luma(self, column, row):
        return self._luma(row)[column]

    def chroma(self, column, row):
        return self._chroma(row)[column]


class OverlaySource:
    """Overlay lines, one (Y, C) pair per window pixel."""

    def __init__(self, overlay, memory):
        self.overlay = overlay
        self.memory = memory
        self._line = lru_cache(maxsize=None)(self._read_line)

    def _read_line(self, row):
        width = self.overlay.window.width
        samples = line_samples(self.memory, self.overlay.base, self.overlay.stride, row,
                               width, OVERLAY_PIXELS_PER_BEAT)
        pixels = []
        for x in range(width):
            # Samples (4p, 4p+1, 4p+2, 4p+3) are (Cb, Y, Cr, Y) of pixels 2p and 2p+1
            first = 4 * (x // 2)
            if x % 2 == 0:
                pixels.append((samples[first + 1], samples[first]))
            else:
                pixels.append((samples[first + 3], samples[first + 2]))
        return pixels

    def pixel(self, x, row):
        return self._line(row)[x]


# ------------------------------------------------------------------------------
# Bilinear sampling
# ------------------------------------------------------------------------------

def sample(source, x, y, step_x, step_y):
    width = source.width
    height = source.height

    # Positions
    u = x * step_x
    v = y * step_y
    i = u >> 12
    f = (u >> 6) & 0x3F
    j = v >> 12
    g = (v >> 6) & 0x3F
    i0 = min(i, width - 1)
    i1 = min(i + 1, width - 1)
    j0 = min(j, height - 1)
    j1 = min(j + 1, height - 1)

    # Luma
    h0 = lerp(source.luma(i0, j0), source.luma(i1, j0), f)
    h1 = lerp(source.luma(i0, j1), source.luma(i1, j1), f)
    out_y = lerp(h0, h1, g)

    # Chroma on its own grid, chroma sample m at luma column 2m
    t = x % 2
    uc = u >> 1
    ic = uc >> 12
    fc = (uc >> 6) & 0x3F
    m0 = min(ic, width // 2 - 1)
    m1 = min(ic + 1, width // 2 - 1)
    h0 = lerp(source.chroma(2 * m0 + t, j0), source.chroma(2 * m1 + t, j0), fc)
    h1 = lerp(source.chroma(2 * m0 + t, j1), source.chroma(2 * m1 + t, j1), fc)
    out_c = lerp(h0, h1, g)

    return out_y, out_c


# ------------------------------------------------------------------------------
# Composition
# ------------------------------------------------------------------------------

def border_pixel(config, n):
    luma, cb, cr = config.border
    return luma, (cb if n % 2 == 0 else cr)


def mix_pixel(background, foreground, alpha):
    return (mix(background[0], foreground[0], alpha),
            mix(background[1], foreground[1], alpha))


class Compositor:

    def __init__(self, config, memory=pattern_word):
        problems = config.problems()
        if problems:
            raise ValueError("unspecified setting: " + "; ".join(problems))
        self.config = config
        self.main = ScaledSource(config.main, memory) if config.main_enabled else None
        self.pip = ScaledSource(config.pip, memory) if config.pip_enabled else None
        self.overlays = [OverlaySource(overlay, memory) if enabled else None
                         for overlay, enabled in zip(config.overlays,
                                                     config.overlay_enabled)]

    def pixel(self, n, k):
        config = self.config

        # Main video or border
        if self.main is not None:
            p = sample(self.main, n, k, config.main.step_x, config.main.step_y)
        else:
            p = border_pixel(config, n)

        # Picture-in-picture
        window = config.pip_window
        if self.pip is not None and window.contains(n, k):
            foreground = sample(self.pip, n - window.x, k - window.y,
                                config.pip.step_x, config.pip.step_y)
            p = mix_pixel(p, foreground, config.pip_alpha)

        # Overlays 0 and 1
        for overlay, source in zip(config.overlays, self.overlays):
            window = overlay.window
            if source is not None and window.contains(n, k):
                foreground = source.pixel(n - window.x, k - window.y)
                p = mix_pixel(p, foreground, overlay.alpha)

        return p

    def line(self, k):
        groups = []
        for first in range(0, self.config.width, GROUP_PIXELS):
            pixels = [self.pixel(first + p, k) for p in range(GROUP_PIXELS)]
            groups.append(pack_group(pixels))
        return groups

    def frame(self):
        return [self.line(k) for k in range(self.config.height)]


def pack_group(pixels):
    group = 0
    for p, (luma, chroma) in enumerate(pixels):
        group |= ((chroma << 10) | luma) << (20 * p)
    return group


def unpack_group(group):
    pixels = []
    for p in range(GROUP_PIXELS):
        pixel = (group >> (20 * p)) & 0xFFFFF
        pixels.append((pixel & 0x3FF, pixel >> 10))
    return pixels


def compose_frame(config, memory=pattern_word):
    return Compositor(config, memory).frame()


# ------------------------------------------------------------------------------
# Raster
# ------------------------------------------------------------------------------

RasterCycle = namedtuple("RasterCycle", "h v de hs vs")


def raster(timing, hs_pol=1, vs_pol=1):
    """Yields every clk_pix cycle of one frame, from the frame start."""
    h_sync_start = timing.h_front
    v_sync_start = timing.v_front
    for v in range(timing.v_total):
        line_active = v >= timing.v_blank
        vs_asserted = v_sync_start <= v < v_sync_start + timing.v_sync
        vs = vs_pol if vs_asserted else 1 - vs_pol
        for h in range(timing.h_total):
            hs_asserted = h_sync_start <= h < h_sync_start + timing.h_sync
            hs = hs_pol if hs_asserted else 1 - hs_pol
            de = int(line_active and h >= timing.h_blank)
            yield RasterCycle(h, v, de, hs, vs)


def pixel_bus(config, lines):
    """Yields (de, hs, vs, pix_data) for every clk_pix cycle of one frame."""
    timing = config.timing
    for cycle in raster(timing, config.hs_pol, config.vs_pol):
        if cycle.de:
            data = lines[cycle.v - timing.v_blank][cycle.h - timing.h_blank]
        else:
            data = 0
        yield cycle.de, cycle.hs, cycle.vs, data


# ------------------------------------------------------------------------------
# Line alignment and underflow
# ------------------------------------------------------------------------------

def border_group(config):
    return pack_group([border_pixel(config, p) for p in range(GROUP_PIXELS)])


def displayed_lines(config, lines, missing):
    """Returns the picture shown and the UNDERFLOW flag of one frame.

    missing holds (line, group) pairs whose group was not at the FIFO head at
    its active cycle. Group 0 stands for a line mark that was not at the head
    at the line's first active cycle. Each broken line shows border colour from
    its first missing group on, and every other line is shown unchanged.
    """
    first_missing = {}
    for line, group in missing:
        first_missing[line] = min(group, first_missing.get(line, group))
    border = border_group(config)
    shown = []
    for k, groups in enumerate(lines):
        cut = first_missing.get(k, len(groups))
        shown.append(list(groups[:cut]) + [border] * (len(groups) - cut))
    underflow = any(group < len(lines[line]) for line, group in first_missing.items()
                    if 0 <= line < len(lines))
    return shown, underflow


# ------------------------------------------------------------------------------
# Memory traffic
# ------------------------------------------------------------------------------

def beats_per_frame(config):
    return {fetch.port: fetch.lines * fetch.bursts * BURST_BEATS
            for fetch in port_fetches(config)}


def line_demand(config):
    """Beats of the source lines that each active line is the first to need."""
    demand = [0] * config.height
    scaled = []
    if config.main_enabled:
        scaled.append((config.main, Window(0, 0, config.width, config.height)))
    if config.pip_enabled:
        scaled.append((config.pip, config.pip_window))

    for plane, window in scaled:
        line_beats = 2 * bursts_per_line(plane.width, LUMA_PIXELS_PER_BEAT) * BURST_BEATS
        fetched = 0
        for y in range(window.height):
            needed = min(((y * plane.step_y) >> 12) + 1, plane.height - 1) + 1
            demand[window.y + y] += max(needed - fetched, 0) * line_beats
            fetched = max(fetched, needed)

    for o, overlay in enumerate(config.overlays):
        if config.overlay_enabled[o]:
            window = overlay.window
            line_beats = bursts_per_line(window.width, OVERLAY_PIXELS_PER_BEAT) * BURST_BEATS
            for y in range(window.height):
                demand[window.y + y] += line_beats
    return demand


def beats_per_cycle(config, lanes=4):
    """Average and worst-line beats per clk_core cycle at lanes pixels per cycle.

    Line 0 is left out of the worst line, since its source lines are fetched
    during the vertical blanking.
    """
    cycles_per_line = math.ceil(config.width / lanes)
    average = sum(beats_per_frame(config).values()) / (cycles_per_line * config.height)
    demand = line_demand(config)
    worst = max(demand[1:], default=0) / cycles_per_line
    return average, worst
