import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import kwdr_model as model


# LOG2

def test_log2_endpoints():
    assert model.log2_luma(0) == 0
    assert model.log2_luma(1) == 0
    assert model.log2_luma(2) == 256
    assert model.log2_luma(0x8000) == 3840
    assert model.log2_luma(65535) == 4095


def test_log2_mid_values():
    assert model.log2_luma(3) == 406
    assert model.log2_luma(5) == 594
    assert model.log2_luma(1000) == 2551
    assert model.log2_luma(12345) == 3479
    assert model.log2_luma(24576) == 3734


# EXP2

def test_exp2_unity():
    assert model.exp2_gain(0) == 4096


def test_exp2_values():
    assert model.exp2_gain(2048) == 8192
    assert model.exp2_gain(-2048) == 2048
    assert model.exp2_gain(-1024) == 2896
    assert model.exp2_gain(-24576) == 1
    assert model.exp2_gain(8191) == 65512


# RECURSION

def test_blend_zero_weight():
    for x, y_prev in [(0, 32767), (32767, 0), (12345, 12000)]:
        assert model.blend(x, y_prev, 0) == x


def test_blend_full_weight():
    assert model.blend(1000, 2000, 1023) == 1999
    assert model.blend(2000, 1000, 1023) == 1001
    assert model.blend(0, 32767, 1023) == 32735


def test_blend_rounding():
    assert model.blend(0, 1, 512) == 1
    assert model.blend(1, 0, 512) == 1
    assert model.blend(0, 3, 341) == 1


def test_filter_zero_weights_keeps_input():
    config = model.default_config()
    config["weight"] = [[0] * 16 for _ in range(4)]
    luma = [[(37 * r + 11 * c) % 4096 for c in range(64)] for r in range(64)]
    assert model.filter_tile(luma, config) == [[value << 3 for value in row] for row in luma]


def test_filter_first_sample_of_pass_one():
    # Only pass 1 smooths, so its output passes through passes 2 to 4 unchanged.
    config = model.default_config()
    config["weight"] = [[1023] * 16] + [[0] * 16 for _ in range(3)]
    luma = [[100 + 50 * c for c in range(64)] for _ in range(64)]
    base = model.filter_tile(luma, config)
    assert base[5][0] == 800
    assert base[5][1] == 800
    assert base[5][2] == 801


# DRAIN

def test_drain_flat_detail():
    config = model.default_config()
    assert model.drain_pixel(16384, 2048, config) == 8192
    assert model.drain_pixel(24576, 3072, config) == 2896


def test_drain_dark_halo():
    config = model.default_config()
    assert model.drain_pixel(26000, 3200, config) == 2336
    assert model.drain_pixel(26000, 3200, config, dark_halo=True) == 2543

    # Base below segment 24, or positive detail, is not changed.
    for base, luma in [(20000, 2450), (26000, 3300)]:
        plain = model.drain_pixel(base, luma, config)
        assert model.drain_pixel(base, luma, config, dark_halo=True) == plain


def test_dark_halo_smallest_negative_detail():
    # B = 24577, L = 3072: D = -1, s = 24, u = 1, C = K[24] = 23552. The gain of 333 gives
    # S = -2, and its half 166 gives S = -1, so gain_log is -1026 against -1025.
    config = model.default_config()
    config["gain_low"] = 333
    assert model.drain_pixel(24577, 3072, config) == 2894
    assert model.drain_pixel(24577, 3072, config, dark_halo=True) == 2895


def test_dark_halo_is_the_halved_gain():
    config = model.default_config()
    config["gain_low"] = 333
    config["gain_high"] = 1021
    halved = dict(config, gain_low=166, gain_high=510)
    rounded = dict(config, gain_low=167, gain_high=511)
    truncation_seen = False
    checked = 0
    for segment in [22, 23, 24, 25, 30, 31]:
        for detail in [-300, -64, -63, -20, -2, -1, 0, 1, 63]:
            for offset in [0, 504, 1016]:
                base = 1024 * segment + offset + (-detail) % 8
                luma = (base + detail) >> 3
                if luma > 4095:
                    continue
                checked += 1
                seen = model.drain_pixel(base, luma, config, dark_halo=True)
                if detail < 0 and segment >= 24:
                    assert seen == model.drain_pixel(base, luma, halved)
                    truncation_seen |= seen != model.drain_pixel(base, luma, rounded)
                else:
                    assert seen == model.drain_pixel(base, luma, config)
    assert checked == 160
    assert truncation_seen


def test_dark_halo_off_by_default():
    samples = [[(r * 64 + c) * 15 + 1 for c in range(64)] for r in range(64)]
    config = model.default_config()
    assert model.process_tile(samples, config) == model.process_tile(samples, config, dark_halo=False)


# CONFIGURATION

def test_apply_beat_fields():
    config = model.default_config()
    model.apply_beat(config, (0x0040 << 48) | (0x7777 << 32) | 0x12345679)
    model.apply_beat(config, (0x0023 << 48) | 0xFFFFFFFF)
    model.apply_beat(config, (0x00A0 << 48) | 0x0001ABCD)
    model.apply_beat(config, (0x00D1 << 48) | 0x00000401)
    assert config["shift"] == [9, 3, 3, 3]
    assert config["weight"][2][3] == 1023
    assert config["knot"][32] == 0x2BCD
    assert config["gain_high"] == 1


def test_apply_beat_unlisted_addresses():
    config = model.default_config()
    for address in [0x0044, 0x007F, 0x00A1, 0x00D2, 0x0100, 0xFFFF]:
        model.apply_beat(config, (address << 48) | 0x5)
    assert config == model.default_config()


# TILE

def test_flat_tile():
    samples = [[4096] * 64 for _ in range(64)]
    beats = model.process_tile(samples, model.default_config())
    assert len(beats) == 1152
    assert set(beats) == {2896 | (2896 << 16)}


def test_output_order():
    samples = [[(r * 64 + c) * 15 + 1 for c in range(64)] for r in range(64)]
    config = model.default_config()
    gains = model.pixel_gains(samples, config)
    beats = model.process_tile(samples, config)
    for k in [0, 1, 23, 24, 700, 1151]:
        r = k // 24
        c = 2 * (k % 24)
        assert beats[k] == gains[r][c] | (gains[r][c + 1] << 16)


def test_tile_beat_layout():
    samples = [[r * 64 + c for c in range(64)] for r in range(64)]
    beats = model.tile_beats(samples)
    assert len(beats) == 1024
    assert beats[0] == 0x0003000200010000
    assert beats[17] == 0x0047004600450044


# GENERATED CASES

def test_halo_tile_reaches_every_case():
    config = gen_cases.config_after(gen_cases.packet_h())
    found = gen_cases.halo_coverage(gen_cases.tile_halo(), config)
    assert gen_cases.halo_misses(found) == []


def test_halo_coverage_rejects_a_flat_tile():
    config = gen_cases.config_after(gen_cases.packet_h())
    found = gen_cases.halo_coverage(gen_cases.tile_all_ones(), config)
    misses = gen_cases.halo_misses(found)
    assert "path 0: negative detail in segment 24" in misses
    assert "path 1: truncation seen with gain_high" in misses
    assert "path 0: zero detail in segment 24 or above" not in misses


# TABLES

def test_tables_match_their_formulas():
    assert model.LOG2T == [math.floor(256 * math.log2(1 + k / 16) + 0.5) for k in range(17)]
    assert model.EXP2T == [math.floor(4096 * 2 ** (k / 16) + 0.5) for k in range(17)]
