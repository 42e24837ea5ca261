# ==============================================================================
# test_orizaba_model.py
# Tests of the reference model and the cases
# ==============================================================================

import filecmp
import pathlib
import random
import sys

import numpy
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import make_cases  # noqa: E402
import orizaba_model as model  # noqa: E402


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def packed_memory(lines, base, stride):
    """Word memory holding one list of 10-bit samples per source line."""
    words = {}
    for row, samples in enumerate(lines):
        start = model.burst_address(base, stride, row, 0)
        padded = list(samples) + [0] * (-len(samples) % 3)
        for index in range(0, len(padded), 3):
            word = padded[index] | (padded[index + 1] << 10) | (padded[index + 2] << 20)
            words[start + 4 * (index // 3)] = word | (0x3 << 30)
    return lambda address: words.get(address, 0)


def single_plane(width, height, step_x, step_y):
    return model.Scaled(luma_base=0x100, chroma_base=0x200, stride=1, width=width,
                        height=height, step_x=step_x, step_y=step_y)


# ------------------------------------------------------------------------------
# Arithmetic ranges
# ------------------------------------------------------------------------------

def test_lerp_stays_between_its_ends():
    a, b = numpy.meshgrid(numpy.arange(1024), numpy.arange(1024))
    for w in range(64):
        result = model.lerp(a, b, w)
        assert numpy.all(result >= numpy.minimum(a, b))
        assert numpy.all(result <= numpy.maximum(a, b))
    assert numpy.array_equal(model.lerp(a, b, 0), a)


def test_mix_stays_between_background_and_foreground():
    bg, fg = numpy.meshgrid(numpy.arange(1024), numpy.arange(0, 1024, 3))
    for alpha in range(256):
        result = model.mix(bg, fg, alpha)
        assert numpy.all(result >= numpy.minimum(bg, fg))
        assert numpy.all(result <= numpy.maximum(bg, fg))
    assert numpy.array_equal(model.mix(bg, fg, 0x00), bg)
    assert numpy.array_equal(model.mix(bg, fg, 0xFF), fg)
    assert model.effective_alpha(0x7F) == 127
    assert model.effective_alpha(0x80) == 129


# ------------------------------------------------------------------------------
# Memory pattern and unpacking
# ------------------------------------------------------------------------------

def test_unpacking_follows_the_bit_formula():
    generator = random.Random(7)
    for _ in range(200):
        rdata = generator.getrandbits(256)
        bits = format(rdata, "0256b")[::-1]
        for s, sample in enumerate(model.unpack_beat(rdata)):
            low = 32 * (s // 3) + 10 * (s % 3)
            assert sample == int(bits[low:low + 10][::-1], 2)


def test_pattern_word_places_the_hash_fields():
    for address in (0, 4, 0x1234_5678, 0xFF_FFFF_FFFC, 0x4_0000_0010):
        h = (((address >> 2) & 0xFFFFFFFF) * 0x9E3779B1) & 0xFFFFFFFF
        samples = model.unpack_beat(model.beat_rdata(model.pattern_word, address))
        assert samples[0:3] == [(h >> 2) & 0x3FF, (h >> 12) & 0x3FF, (h >> 22) & 0x3FF]
        assert model.pattern_word(address) >> 30 == h & 3


def test_line_reads_whole_beats_at_the_line_address():
    base, stride, row = 0x7_0001, 3, 2
    samples = model.line_samples(model.pattern_word, base, stride, row, 26, 24)
    assert len(samples) == 48
    second_beat = (base + row * stride) * 512 + 32
    assert samples[25] == model.unpack_beat(
        model.beat_rdata(model.pattern_word, second_beat))[1]
    assert model.bursts_per_line(3840, 24) == 10
    assert model.bursts_per_line(7680, 12) == 40
    assert model.burst_address(base, stride, 1, 1) == (base + 4) * 512


def test_overlay_pixels_take_cb_y_cr_y():
    samples = list(range(100, 124)) + list(range(200, 224))
    memory = packed_memory([samples], base=0x40, stride=2)
    window = model.Window(0, 0, 14, 1)
    source = model.OverlaySource(model.Overlay(0x40, 2, window, 0xFF), memory)
    assert source.pixel(0, 0) == (101, 100)
    assert source.pixel(1, 0) == (103, 102)
    assert source.pixel(2, 0) == (105, 104)
    assert source.pixel(12, 0) == (201, 200)
    assert source.pixel(13, 0) == (203, 202)


# ------------------------------------------------------------------------------
# Hand-computed pixels
# ------------------------------------------------------------------------------

def test_lerp_and_mix_by_hand():
    assert model.lerp(100, 200, 32) == 150
    assert model.lerp(200, 100, 1) == 198
    assert model.lerp(0, 1023, 63) == 1007
    assert model.lerp(0, 1, 32) == 1
    assert model.lerp(1, 0, 32) == 1
    assert model.mix(100, 200, 0x80) == 150
    assert model.mix(200, 100, 0x01) == 200
    assert model.mix(1023, 0, 0x7F) == 515
    assert model.mix(0, 1, 0x80) == 1
    assert model.mix(0, 1, 0x7F) == 0


def test_bilinear_sample_by_hand():
    luma = [[100, 200, 300, 400, 500, 600, 700, 800],
            [500, 600, 700, 800, 900, 1000, 1000, 1000]]
    chroma = [[10, 100, 20, 300, 30, 500, 40, 700],
              [10, 100, 20, 300, 30, 500, 40, 700]]
    plane = single_plane(8, 2, 0x0800, 0x0800)
    luma_memory = packed_memory(luma, plane.luma_base, plane.stride)
    chroma_memory = packed_memory(chroma, plane.chroma_base, plane.stride)
    source = model.ScaledSource(
        plane, lambda a: luma_memory(a) if a < 0x200 * 512 else chroma_memory(a))

    # Half way between columns 0 and 1 and lines 0 and 1
    assert model.sample(source, 1, 1, 0x0800, 0x0800)[0] == 350

    # Cr at column 3 lies between chroma samples 0 and 1 of the Cr grid
    assert model.sample(source, 3, 0, 0x0800, 0x0800) == (model.lerp(200, 300, 32), 250)

    # Right and bottom clamps at 1:1
    assert model.sample(source, 7, 1, 0x1000, 0x1000) == (1000, 700)
    assert model.sample(source, 9, 5, 0x1000, 0x1000) == (1000, 700)


def test_blending_order_and_border():
    values = {r.address: r.default for r in model.writable_registers()}
    values[model.ADDRESS["H_ACTIVE"]] = 16
    values[model.ADDRESS["V_ACTIVE"]] = 4
    values[model.ADDRESS["H_FRONT"]] = 8
    values[model.ADDRESS["CTRL"]] = model.OV0_EN | model.OV1_EN
    values[model.ADDRESS["OV0_WIN_W"]] = 12
    values[model.ADDRESS["OV0_WIN_H"]] = 1
    values[model.ADDRESS["OV0_STRIDE"]] = 1
    values[model.ADDRESS["OV1_WIN_X"]] = 2
    values[model.ADDRESS["OV1_WIN_W"]] = 2
    values[model.ADDRESS["OV1_WIN_H"]] = 1
    values[model.ADDRESS["OV1_ALPHA"]] = 0x80
    values[model.ADDRESS["OV1_BASE_LO"]] = 0x10
    values[model.ADDRESS["OV1_STRIDE"]] = 1
    config = model.Config(values)
    overlay0 = packed_memory([[300, 400, 500, 600] * 6], base=0, stride=1)
    overlay1 = packed_memory([[700, 800, 900, 1000] * 6], base=0x10, stride=1)
    compositor = model.Compositor(
        config, lambda a: overlay1(a) if a >= 0x10 * 512 else overlay0(a))

    assert compositor.pixel(0, 0) == (400, 300)
    assert compositor.pixel(2, 0) == (model.mix(400, 800, 0x80), model.mix(300, 700, 0x80))
    assert compositor.pixel(12, 0) == (64, 512)
    assert compositor.pixel(13, 1) == (64, 512)
    assert model.unpack_group(model.border_group(config)) == [(64, 512)] * 4


# ------------------------------------------------------------------------------
# Registers and ring
# ------------------------------------------------------------------------------

def test_register_defaults_and_fields():
    registers = model.RegisterFile()
    expected = {0x00: 0x4F56, 0x01: 0x0030, 0x02: 0, 0x03: 0, 0x04: 1920, 0x08: 4320,
                0x0C: 64, 0x0D: 512, 0x15: 3840, 0x16: 2160, 0x17: 0x0800,
                0x25: 1536, 0x26: 864, 0x27: 0x1000, 0x2B: 1536, 0x2D: 0xFF,
                0x35: 7680, 0x36: 4320, 0x40: 0x20, 0x45: 0x20, 0x46: 64, 0x47: 16,
                0x54: 0, 0x0F: 0, 0x55: 0, 0xFF: 0}
    for address, value in expected.items():
        assert registers.read(address) == value, hex(address)

    registers.write(model.ADDRESS["OV0_WIN_X"], 101)
    registers.write(model.ADDRESS["OV0_WIN_Y"], 101)
    registers.write(model.ADDRESS["PIP_WIN_H"], 101)
    registers.write(model.ADDRESS["CTRL"], 0xFFFF)
    registers.write(model.ADDRESS["ID"], 0)
    registers.write(model.ADDRESS["MAIN_SRC_W"], 0xFFFF)
    assert registers.read(model.ADDRESS["OV0_WIN_X"]) == 100
    assert registers.read(model.ADDRESS["OV0_WIN_Y"]) == 101
    assert registers.read(model.ADDRESS["PIP_WIN_H"]) == 101
    assert registers.read(model.ADDRESS["CTRL"]) == 0x3F
    assert registers.read(model.ADDRESS["ID"]) == 0x4F56
    assert registers.read(model.ADDRESS["MAIN_SRC_W"]) == 0xFFE


def test_commit_pending_and_refusal():
    registers = model.RegisterFile()
    commit = model.ADDRESS["COMMIT"]
    registers.write(model.ADDRESS["PIP_ALPHA"], 0x12)
    assert registers.write(commit, 1) == 0
    assert registers.read(commit) == 1
    registers.write(model.ADDRESS["PIP_ALPHA"], 0x34)
    assert registers.write(commit, 1) == 1
    assert registers.read(model.ADDRESS["STATUS"]) == model.COMMIT_REFUSED
    shadow = registers.frame_start()
    assert shadow[model.ADDRESS["PIP_ALPHA"]] == 0x12
    assert registers.read(commit) == 0
    registers.write(model.ADDRESS["STATUS"], model.COMMIT_REFUSED)
    assert registers.read(model.ADDRESS["STATUS"]) == 0

    # A ring reset restores the defaults but leaves the shadow until a commit
    registers.reset()
    assert registers.frame_start()[model.ADDRESS["PIP_ALPHA"]] == 0x12
    registers.pixel_reset()
    assert registers.frame_start()[model.ADDRESS["PIP_ALPHA"]] == 0xFF


def test_counter_low_read_captures_high_half():
    registers = model.RegisterFile()
    registers.set_counters(0x0001_FFFF, 0x0003_0000, 5)
    assert registers.read(model.ADDRESS["PIX_COUNT_LO"]) == 0xFFFF
    registers.set_counters(0x0002_0000, 0x0003_0000, 6)
    assert registers.read(model.ADDRESS["PIX_COUNT_HI"]) == 0x0001
    assert registers.read(model.ADDRESS["FRAME_COUNT"]) == 6


def test_ring_serves_forwards_and_keeps_latency():
    node = model.RingNode()
    write = model.ring_header(0x2D, write=True)
    read = model.ring_header(0x2D)
    passing = model.ring_header(0x04, hops=3)
    words = [(1, write), (1, 0x0055), (0, 0), (1, read), (1, 0xBEEF),
             (1, passing), (1, 0x1234), (1, read | 0x8000), (1, 0x0777),
             (1, read), (0, 0)]
    out = node.run(words)
    assert out[:2] == [(0, 0), (0, 0)]
    assert out[2:4] == [(1, write | 0x8000), (1, 0)]
    assert out[5:7] == [(1, read | 0x8000), (1, 0x0055)]
    assert out[7:9] == [(1, model.ring_header(0x04, hops=2)), (1, 0x1234)]
    assert out[9:11] == [(1, read | 0x8000), (1, 0x0777)]
    assert out[11] == (1, read)
    assert out[12] == (0, 0)


def test_ring_refused_commit_answers_one():
    commit = model.ring_header(model.ADDRESS["COMMIT"], write=True)
    status = model.ring_header(model.ADDRESS["STATUS"])
    replies = model.ring_transfer([(commit, 1), (commit, 1), (status, 0)])
    assert [data for _, data in replies] == [0, 1, model.COMMIT_REFUSED]


# ------------------------------------------------------------------------------
# Raster and underflow
# ------------------------------------------------------------------------------

def test_raster_counts_and_polarity():
    timing = model.Timing(5, 2, 3, 4, 3, 1, 2, 1)
    cycles = list(model.raster(timing, hs_pol=0, vs_pol=1))
    assert len(cycles) == 14 * 7
    assert sum(c.de for c in cycles) == 15
    assert sum(1 - c.hs for c in cycles) == 3 * 7
    assert sum(c.vs for c in cycles) == 2 * 14
    assert cycles[0][:3] == (0, 0, 0)
    first_active = next(c for c in cycles if c.de)
    assert (first_active.h, first_active.v) == (9, 4)


def test_underflow_breaks_only_the_rest_of_its_line():
    values = {r.address: r.default for r in model.writable_registers()}
    config = model.Config(values)
    lines = [[10 * k + g for g in range(5)] for k in range(4)]
    shown, underflow = model.displayed_lines(config, lines, [(1, 3), (1, 4), (2, 0)])
    border = model.border_group(config)
    assert underflow
    assert shown[0] == lines[0]
    assert shown[1] == lines[1][:3] + [border] * 2
    assert shown[2] == [border] * 5
    assert shown[3] == lines[3]
    assert model.displayed_lines(config, lines, []) == (lines, False)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def test_generator_reproduces_the_committed_cases(tmp_path):
    items = [make() for make in make_cases.CASES]
    for item in items:
        make_cases.write_case(item, tmp_path / item.name)
    committed = sorted(p.name for p in CASES_DIR.iterdir() if (p / "case.txt").is_file())
    assert committed == sorted(item.name for item in items)
    for item in items:
        names = sorted(p.name for p in (CASES_DIR / item.name).iterdir())
        assert names == sorted(p.name for p in (tmp_path / item.name).iterdir())
        for name in names:
            assert filecmp.cmp(CASES_DIR / item.name / name, tmp_path / item.name / name,
                               shallow=False), f"{item.name}/{name} differs"


@pytest.mark.parametrize("make", [m for m in make_cases.CASES
                                  if m.__name__.startswith("zoom_edges")])
def test_zoom_cases_reach_the_right_and_bottom_clamps(make):
    config = make().config()
    plane = config.main
    last_x = config.width - 1
    last_y = config.height - 1
    assert ((last_x * plane.step_x) >> 12) + 1 > plane.width - 1
    assert ((last_y * plane.step_y) >> 12) + 1 > plane.height - 1
    assert plane.width % 24


def test_cases_use_every_source_line():
    for make in make_cases.CASES:
        config = make().config()
        planes = []
        if config.main_enabled:
            planes.append((config.main, config.height))
        if config.pip_enabled:
            planes.append((config.pip, config.pip_window.height))
        for plane, lines in planes:
            assert (((lines - 1) * plane.step_y) >> 12) + 1 >= plane.height - 1


def test_workload_traffic_is_stated():
    item = make_cases.workload()
    average, worst = model.beats_per_cycle(item.config())
    assert worst < 1.0
    readme = (CASES_DIR / "README.rst").read_text()
    assert f"{average:.3f}" in readme and f"{worst:.3f}" in readme
