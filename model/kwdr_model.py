SIZE = 64
INTERIOR = range(8, 56)
PASSES = 4

LOG2T = [0, 22, 44, 63, 82, 100, 118, 134, 150, 165, 179, 193, 207, 220, 232, 244, 256]
EXP2T = [4096, 4277, 4467, 4664, 4871, 5087, 5312, 5547, 5793,
         6049, 6317, 6597, 6889, 7194, 7512, 7845, 8192]

DEFAULT_WEIGHTS = [1000, 900, 800, 700, 600, 500, 400, 300, 220, 160, 110, 70, 40, 20, 10, 0]

GAIN_LOG_MIN = -24576
GAIN_LOG_MAX = 8191
UNITY_GAIN = 4096


# CONFIGURATION

def default_config():
    return {
        "weight": [list(DEFAULT_WEIGHTS) for _ in range(PASSES)],
        "shift": [3] * PASSES,
        "knot": [8192 + 640 * k for k in range(33)],
        "noise": [64] * 16,
        "gain_low": 128,
        "gain_high": 320,
    }


def apply_beat(config, tdata):
    address = (tdata >> 48) & 0xFFFF
    data = tdata & 0xFFFFFFFF

    if address < 0x40:
        config["weight"][address >> 4][address & 15] = data & 0x3FF
    elif 0x40 <= address < 0x44:
        config["shift"][address - 0x40] = data & 0xF
    elif 0x80 <= address <= 0xA0:
        config["knot"][address - 0x80] = data & 0x7FFF
    elif 0xC0 <= address < 0xD0:
        config["noise"][address - 0xC0] = data & 0xFFF
    elif address == 0xD0:
        config["gain_low"] = data & 0x3FF
    elif address == 0xD1:
        config["gain_high"] = data & 0x3FF
    return config


# LOG2 CONVERSION

def log2_luma(sample):
    assert 0 <= sample <= 0xFFFF
    x = max(sample, 1)
    exponent = x.bit_length() - 1
    fraction = (x << (15 - exponent)) & 0x7FFF
    index = fraction >> 11
    t = (fraction >> 3) & 0xFF
    frac = LOG2T[index] + (((LOG2T[index + 1] - LOG2T[index]) * t) >> 8)
    frac = min(frac, 255)
    return (exponent << 8) | frac


# RECURSION

def blend(x, y_prev, weight):
    d = y_prev - x
    return x + ((d * weight + 512) >> 10)


def pass_weight(config, pass_index, step):
    index = min(15, step >> config["shift"][pass_index])
    return config["weight"][pass_index][index]


def pass_lines(pass_index):
    forward = range(SIZE)
    backward = range(SIZE - 1, -1, -1)
    if pass_index == 0:
        return [[(r, c) for c in forward] for r in range(SIZE)]
    if pass_index == 1:
        return [[(r, c) for c in backward] for r in range(SIZE)]
    if pass_index == 2:
        return [[(r, c) for r in forward] for c in range(SIZE)]
    return [[(r, c) for r in backward] for c in range(SIZE)]


def filter_tile(luma, config):
    base = [[value << 3 for value in row] for row in luma]

    for pass_index in range(PASSES):
        for line in pass_lines(pass_index):
            r_prev, c_prev = line[0]
            for r, c in line[1:]:
                step = abs(luma[r][c] - luma[r_prev][c_prev])
                weight = pass_weight(config, pass_index, step)
                y = blend(base[r][c], base[r_prev][c_prev], weight)
                assert 0 <= y <= 0x7FFF
                base[r][c] = y
                r_prev, c_prev = r, c
    return base


# DRAIN PATH

def exp2_gain(gain_log):
    n = gain_log >> 11
    f = gain_log & 2047
    index = f >> 7
    t = f & 127
    m = EXP2T[index] + (((EXP2T[index + 1] - EXP2T[index]) * t) >> 7)
    return m << n if n >= 0 else m >> -n


def drain_pixel(base, luma, config, dark_halo=False):
    detail = (luma << 3) - base

    segment = base >> 10
    u = base & 1023
    knot_low = config["knot"][segment]
    knot_high = config["knot"][segment + 1]
    compressed = knot_low + (((knot_high - knot_low) * u) >> 10)

    if abs(detail) < config["noise"][base >> 11]:
        gain = config["gain_low"]
    else:
        gain = config["gain_high"]
    if dark_halo and detail < 0 and segment >= 24:
        gain >>= 1
    scaled = (detail * gain) >> 8
    assert -(1 << 17) <= scaled < (1 << 17)

    gain_log = compressed + scaled - (luma << 3)
    gain_log = max(GAIN_LOG_MIN, min(GAIN_LOG_MAX, gain_log))
    return exp2_gain(gain_log)


# TILE

def tile_luma(samples):
    return [[log2_luma(int(samples[r][c])) for c in range(SIZE)] for r in range(SIZE)]


def pixel_gains(samples, config, dark_halo=False):
    luma = tile_luma(samples)
    base = filter_tile(luma, config)
    return [[drain_pixel(base[r][c], luma[r][c], config, dark_halo) for c in INTERIOR]
            for r in INTERIOR]


def process_tile(samples, config, dark_halo=False):
    gains = pixel_gains(samples, config, dark_halo)
    beats = []
    for row in gains:
        for k in range(0, len(row), 2):
            beats.append(row[k] | (row[k + 1] << 16))
    return beats


def tile_beats(samples):
    beats = []
    for r in range(SIZE):
        for m in range(SIZE // 4):
            tdata = 0
            for j in range(4):
                tdata |= int(samples[r][4 * m + j]) << (16 * j)
            beats.append(tdata)
    return beats
