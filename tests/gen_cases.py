import argparse
import collections
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import kwdr_model as model

SIZE = model.SIZE


# TILES

def from_log(level):
    exponent = level >> 8
    mantissa = level & 0xFF
    return ((256 + mantissa) << exponent) >> 8


def tile_gradient():
    return [[512 + 320 * r + 480 * c for c in range(SIZE)] for r in range(SIZE)]


def tile_vertical_edge():
    generator = random.Random(1)
    tile = []
    for r in range(SIZE):
        row = []
        for c in range(SIZE):
            level = 2200 if c < 29 else 3560
            level += generator.getrandbits(r // 8 + 2)
            row.append(from_log(level))
        tile.append(row)
    return tile


def tile_wide_range():
    generator = random.Random(2)
    tile = []
    for r in range(SIZE):
        row = []
        for c in range(SIZE):
            level = 40 * max(r - 8, 0) + generator.getrandbits((c % 32) // 4 + 2)
            if c >= 32:
                level += 2200
            value = from_log(min(level, 4095))
            if c < 32 and (r + 2 * c) % 23 == 0:
                value = 0
            row.append(value)
        tile.append(row)
    return tile


def tile_noise():
    generator = random.Random(3)
    tile = []
    for r in range(SIZE):
        row = []
        for c in range(SIZE):
            exponent = 9 + generator.getrandbits(2)
            mantissa = generator.getrandbits(8)
            row.append(((256 + mantissa) << exponent) >> 8)
        tile.append(row)
    return tile


def tile_checkerboard():
    return [[0xFFFF if (r // 4 + c // 4) % 2 else 0 for c in range(SIZE)] for r in range(SIZE)]


def tile_diagonal_spot():
    tile = []
    for r in range(SIZE):
        row = []
        for c in range(SIZE):
            value = 1500 + 16 * (r + c)
            if 40 <= r + c < 72:
                value = 9000 + 40 * (r - c)
            if r - c > 20:
                value //= 4
            distance = (r - 36) ** 2 + (c - 24) ** 2
            if distance <= 16:
                value = 0xFFFF
            elif distance <= 49:
                value = 40000 - 2000 * (distance - 16) // 3
            row.append(value)
        tile.append(row)
    return tile


def tile_all_ones():
    return [[0xFFFF] * SIZE for _ in range(SIZE)]


def tile_low_light():
    # The shoulders of the bright bar fall by 60 log units a pixel, so the default weights
    # still smooth across them and pull the base of the knee above its own log luma.
    generator = random.Random(7)
    tile = []
    for r in range(SIZE):
        row = []
        for c in range(SIZE):
            level = 512 + 14 * c + 3 * r + generator.getrandbits(4)
            distance = abs(c - 46)
            if distance <= 3:
                level = 3800 - 90 * ((r + c) % 2)
            elif distance <= 11:
                level = 3800 - 60 * (distance - 3)
            row.append(from_log(level))
        tile.append(row)
    return tile


TILES = [
    (tile_gradient, "smooth gradient"),
    (tile_vertical_edge, "vertical edge of high contrast between textured sides"),
    (tile_wide_range, "dark and bright halves over 16 stops"),
    (tile_noise, "pseudo-random noise"),
    (tile_checkerboard, "checkerboard of 0 and 65535"),
    (tile_diagonal_spot, "diagonal edges and a bright spot"),
    (tile_all_ones, "all samples 0xFFFF"),
    (tile_low_light, "low-light ramp beside a bright bar with soft shoulders"),
]


# DARK-HALO TILE
# Rows of one kind each: textured bands in segments 23 and 24, 24 and 31 with dark pits of 3 to
# 45 log units, flat blocks, and flat separator rows far enough from every neighbour that the
# vertical passes do not blend across them.
HALO_SEPARATOR = 3400
HALO_ROWS = (
    [("band", 3000, 2)] * 14 + [("flat", HALO_SEPARATOR, 0)]
    + [("flat", 3100, 4)] * 4 + [("flat", HALO_SEPARATOR, 0)]
    + [("flat", 2990, 4)] * 3 + [("flat", HALO_SEPARATOR, 0)]
    + [("flat", 3120, -4)] * 3 + [("flat", HALO_SEPARATOR, 0)]
    + [("flat", 4000, 0)] * 3 + [("flat", HALO_SEPARATOR, 0)]
    + [("flat", 4060, 4)] * 3 + [("flat", HALO_SEPARATOR, 0)]
    + [("band", 3136, 0.75)] * 10 + [("flat", HALO_SEPARATOR, 0)]
    + [("band", 3980, 0.5)] * 17
)


# A flat block starts with four lead-in columns a few log units brighter or darker. Under packet
# H the rightward pass carries the step into the block and leaves the base exactly one unit
# above or below L << 3 from column 9 on, which gives D = -1 or +1 across the interior.
def tile_halo():
    generator = random.Random(5)
    tile = []
    for r, (kind, level, slope) in enumerate(HALO_ROWS):
        row = []
        for c in range(SIZE):
            if kind == "flat":
                value = level + (slope if c < 4 else 0)
            else:
                value = level + int(slope * c) + generator.getrandbits(2)
                if (3 * r + c) % 7 == 0:
                    value -= 3 + 6 * ((r + 2 * c) % 8)
            row.append(from_log(value))
        tile.append(row)
    return tile


HALO_CASES = [
    "negative detail in segment 23",
    "negative detail in segment 24",
    "negative detail in segment 31",
    "zero detail in segment 24 or above",
    "detail -1 in segment 24 or above, gain changed",
    "truncation seen with gain_low",
    "truncation seen with gain_high",
]


# The cases of HALO_CASES that a tile reaches, counted for each drain path (column parity).
# Truncation is seen where rounding the half gain up would change the pixel's gain.
def halo_coverage(samples, config):
    luma = model.tile_luma(samples)
    base = model.filter_tile(luma, config)
    found = collections.Counter()
    for r in model.INTERIOR:
        for c in model.INTERIOR:
            b, l = base[r][c], luma[r][c]
            detail = (l << 3) - b
            segment = b >> 10
            path = c % 2
            if detail < 0 and segment in (23, 24, 31):
                found[(path, f"negative detail in segment {segment}")] += 1
            if segment < 24:
                continue
            halved = model.drain_pixel(b, l, config, dark_halo=True)
            if detail == 0:
                found[(path, "zero detail in segment 24 or above")] += 1
            if detail == -1 and halved != model.drain_pixel(b, l, config):
                found[(path, "detail -1 in segment 24 or above, gain changed")] += 1
            if detail < 0:
                field = "gain_low" if abs(detail) < config["noise"][b >> 11] else "gain_high"
                rounded = dict(config, **{field: config[field] + 1})
                if config[field] % 2 == 1 and halved != model.drain_pixel(b, l, rounded, dark_halo=True):
                    found[(path, f"truncation seen with {field}")] += 1
    return found


def halo_misses(found):
    return [f"path {path}: {case}" for path in (0, 1) for case in HALO_CASES if found[(path, case)] == 0]


# CONFIGURATION PACKETS

PACKET_A_WEIGHTS = [
    [1020, 980, 930, 860, 780, 690, 590, 490, 400, 310, 230, 160, 100, 60, 30, 12],
    [1010, 960, 890, 800, 700, 600, 500, 410, 330, 260, 200, 150, 110, 80, 50, 25],
    [990, 940, 870, 790, 700, 610, 520, 430, 350, 280, 210, 150, 100, 60, 30, 8],
    [1023, 1000, 960, 900, 820, 730, 630, 530, 430, 340, 260, 190, 130, 80, 40, 16],
]
PACKET_A_SHIFTS = [4, 5, 4, 2]


def config_beat(address, data):
    return (address << 48) | data


def packet_a():
    beats = []
    for p in range(4):
        for i in range(16):
            beats.append(config_beat(16 * p + i, PACKET_A_WEIGHTS[p][i]))
    for p in range(4):
        beats.append(config_beat(0x40 + p, PACKET_A_SHIFTS[p]))
    for k in range(33):
        beats.append(config_beat(0x80 + k, 4096 + 1000 * k - 9 * k * k))
    for j in range(16):
        beats.append(config_beat(0xC0 + j, 400 + 80 * j))
    beats.append(config_beat(0xD0, 96))
    beats.append(config_beat(0xD1, 448))
    return beats


def packet_b():
    # Every beat sets bits in [47:32] and above its field, which the block must ignore.
    fill = 0x3C5A << 32
    return [
        config_beat(0x00, fill | 0x5C00 | 500),
        config_beat(0x10, fill | 0xA400 | 560),
        config_beat(0x20, fill | 0x7000 | 440),
        config_beat(0x30, fill | 0x0C00 | 520),
        config_beat(0x41, fill | 0x20 | 9),
        config_beat(0x9D, fill | 0x18000 | 25300),
        config_beat(0xCE, fill | 0xF000 | 2450),
        config_beat(0xD1, fill | 0x1C00 | 1000),
    ]


# Odd gains, so that halving truncates. The noise threshold of segments 24 and 25 is raised so
# that pits there take either gain. A weight of 600 for the smallest steps of pass 1 lets an
# offset along a flat run decay to exactly one unit and stay there.
def packet_h():
    return [
        config_beat(0x00, 600),
        config_beat(0xCC, 200),
        config_beat(0xD0, 333),
        config_beat(0xD1, 1021),
    ]


def config_after(beats):
    config = model.default_config()
    for tdata in beats:
        model.apply_beat(config, tdata)
    return config


# OUTPUT

def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of the kwdr block.")
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent / "cases",
                        help="output folder (default tests/cases)")
    out = parser.parse_args().out
    out.mkdir(parents=True, exist_ok=True)
    eco_out = out / "eco"
    eco_out.mkdir(exist_ok=True)

    tiles = [make() for make, _ in TILES]
    for n, samples in enumerate(tiles):
        write_hex(out / f"tile_t{n}.hex", model.tile_beats(samples), 16)

    beats_a = packet_a()
    beats_b = packet_b()
    write_hex(out / "cfg_a.hex", beats_a, 16)
    write_hex(out / "cfg_b.hex", beats_b, 16)

    configs = {
        "default": (model.default_config(), "reset configuration"),
        "cfga": (config_after(beats_a), "packet A"),
        "cfga12": (config_after(beats_a[:12]), "first 12 beats of packet A"),
        "cfgab": (config_after(beats_a + beats_b), "packet A then packet B"),
    }
    expectations = [(n, "default") for n in range(len(tiles))]
    expectations += [(1, "cfga"), (2, "cfga"), (3, "cfga12"), (4, "cfgab")]

    lines = ["# Generated by tests/gen_cases.py, do not edit.",
             "# file tile configuration description"]
    for n, name in expectations:
        config, config_text = configs[name]
        file_name = f"expect_t{n}_{name}.hex"
        write_hex(out / file_name, model.process_tile(tiles[n], config), 8)
        lines.append(f"{file_name} {n} {name} {TILES[n][1]}, {config_text}")
    (out / "cases.txt").write_text("\n".join(lines) + "\n")

    # ECO REVISION
    # The same tiles and packets with the dark-halo change, and the dark-halo tile, which the
    # base revision's bench does not send.
    halo = tile_halo()
    beats_h = packet_h()
    configs["cfgh"] = (config_after(beats_h), "packet H")
    found = halo_coverage(halo, configs["cfgh"][0])
    misses = halo_misses(found)
    if misses:
        sys.exit("the dark-halo tile misses: " + "; ".join(misses))
    write_hex(eco_out / "tile_h0.hex", model.tile_beats(halo), 16)
    write_hex(eco_out / "cfg_h.hex", beats_h, 16)

    lines = ["# Generated by tests/gen_cases.py, do not edit.",
             "# Expected packets of the ECO revision (dark-halo suppression).",
             "# file tile configuration description"]
    for n, name in expectations:
        config, config_text = configs[name]
        file_name = f"expect_t{n}_{name}.hex"
        write_hex(eco_out / file_name, model.process_tile(tiles[n], config, dark_halo=True), 8)
        lines.append(f"{file_name} {n} {name} {TILES[n][1]}, {config_text}")
    for name in ["default", "cfgh"]:
        config, config_text = configs[name]
        file_name = f"expect_h0_{name}.hex"
        write_hex(eco_out / file_name, model.process_tile(halo, config, dark_halo=True), 8)
        lines.append(f"{file_name} h0 {name} dark-halo bands and flat blocks, {config_text}")
    lines.append("# pixels of tile h0 under packet H, path 0 and path 1")
    for case in HALO_CASES:
        lines.append(f"# {case}: {found[(0, case)]} and {found[(1, case)]}")
    (eco_out / "cases.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
