from dataclasses import dataclass, field

from superres import BIT_DEPTH, clip1, clip3, round2

LUMA_GRAIN_W = 82
LUMA_GRAIN_H = 73
CHROMA_GRAIN_W = 44
CHROMA_GRAIN_H = 38
SUB_X = 1
SUB_Y = 1

GRAIN_CENTER = 128 << (BIT_DEPTH - 8)
GRAIN_MIN = -GRAIN_CENTER
GRAIN_MAX = (256 << (BIT_DEPTH - 8)) - 1 - GRAIN_CENTER


@dataclass
class GrainParams:
    apply_grain: int = 1
    grain_seed: int = 0
    num_y_points: int = 0
    point_y_value: list = field(default_factory=lambda: [0] * 14)
    point_y_scaling: list = field(default_factory=lambda: [0] * 14)
    chroma_scaling_from_luma: int = 0
    num_cb_points: int = 0
    point_cb_value: list = field(default_factory=lambda: [0] * 10)
    point_cb_scaling: list = field(default_factory=lambda: [0] * 10)
    num_cr_points: int = 0
    point_cr_value: list = field(default_factory=lambda: [0] * 10)
    point_cr_scaling: list = field(default_factory=lambda: [0] * 10)
    grain_scaling_minus_8: int = 0
    ar_coeff_lag: int = 0
    ar_coeffs_y_plus_128: list = field(default_factory=lambda: [128] * 24)
    ar_coeffs_cb_plus_128: list = field(default_factory=lambda: [128] * 25)
    ar_coeffs_cr_plus_128: list = field(default_factory=lambda: [128] * 25)
    ar_coeff_shift_minus_6: int = 0
    grain_scale_shift: int = 0
    cb_mult: int = 128
    cb_luma_mult: int = 128
    cb_offset: int = 256
    cr_mult: int = 128
    cr_luma_mult: int = 128
    cr_offset: int = 256
    overlap_flag: int = 0
    clip_to_restricted_range: int = 0

    def check(self):
        assert self.num_y_points <= 14 and self.num_cb_points <= 10 and self.num_cr_points <= 10
        for count, values in ((self.num_y_points, self.point_y_value),
                              (self.num_cb_points, self.point_cb_value),
                              (self.num_cr_points, self.point_cr_value)):
            assert all(values[i] > values[i - 1] for i in range(1, count))
        # in 4:2:0 both chroma planes are grained or neither is
        assert (self.num_cb_points == 0) == (self.num_cr_points == 0)
        if self.chroma_scaling_from_luma or self.num_y_points == 0:
            assert self.num_cb_points == 0 and self.num_cr_points == 0
        assert 0 <= self.cb_offset < 512 and 0 <= self.cr_offset < 512


class RandomNumber:
    def __init__(self, seed):
        self.register = seed & 0xFFFF

    def get(self, bits):
        r = self.register
        bit = ((r >> 0) ^ (r >> 1) ^ (r >> 3) ^ (r >> 12)) & 1
        r = (r >> 1) | (bit << 15)
        self.register = r
        return (r >> (16 - bits)) & ((1 << bits) - 1)


def white_noise(rng, gaussian, enabled, width, height, shift):
    rows = []
    for _ in range(height):
        row = []
        for _ in range(width):
            g = gaussian[rng.get(11)] if enabled else 0
            row.append(round2(g, shift))
        rows.append(row)
    return rows


def generate_grain(params, gaussian):
    shift = 12 - BIT_DEPTH + params.grain_scale_shift
    lag = params.ar_coeff_lag
    ar_shift = params.ar_coeff_shift_minus_6 + 6

    # luma white noise and auto-regression
    rng = RandomNumber(params.grain_seed)
    luma = white_noise(rng, gaussian, params.num_y_points > 0, LUMA_GRAIN_W, LUMA_GRAIN_H, shift)
    for y in range(3, LUMA_GRAIN_H):
        for x in range(3, LUMA_GRAIN_W - 3):
            s = 0
            pos = 0
            for delta_row in range(-lag, 1):
                for delta_col in range(-lag, lag + 1):
                    if delta_row == 0 and delta_col == 0:
                        break
                    c = params.ar_coeffs_y_plus_128[pos] - 128
                    s += luma[y + delta_row][x + delta_col] * c
                    pos += 1
            luma[y][x] = clip3(GRAIN_MIN, GRAIN_MAX, luma[y][x] + round2(s, ar_shift))

    # chroma white noise
    chroma_on = params.chroma_scaling_from_luma
    rng = RandomNumber(params.grain_seed ^ 0xB524)
    cb = white_noise(rng, gaussian, params.num_cb_points > 0 or chroma_on,
                     CHROMA_GRAIN_W, CHROMA_GRAIN_H, shift)
    rng = RandomNumber(params.grain_seed ^ 0x49D8)
    cr = white_noise(rng, gaussian, params.num_cr_points > 0 or chroma_on,
                     CHROMA_GRAIN_W, CHROMA_GRAIN_H, shift)

    # chroma auto-regression with the luma term
    for y in range(3, CHROMA_GRAIN_H):
        for x in range(3, CHROMA_GRAIN_W - 3):
            s0 = 0
            s1 = 0
            pos = 0
            for delta_row in range(-lag, 1):
                for delta_col in range(-lag, lag + 1):
                    c0 = params.ar_coeffs_cb_plus_128[pos] - 128
                    c1 = params.ar_coeffs_cr_plus_128[pos] - 128
                    if delta_row == 0 and delta_col == 0:
                        if params.num_y_points > 0:
                            total = 0
                            luma_x = ((x - 3) << SUB_X) + 3
                            luma_y = ((y - 3) << SUB_Y) + 3
                            for i in range(SUB_Y + 1):
                                for j in range(SUB_X + 1):
                                    total += luma[luma_y + i][luma_x + j]
                            total = round2(total, SUB_X + SUB_Y)
                            s0 += total * c0
                            s1 += total * c1
                        break
                    s0 += cb[y + delta_row][x + delta_col] * c0
                    s1 += cr[y + delta_row][x + delta_col] * c1
                    pos += 1
            cb[y][x] = clip3(GRAIN_MIN, GRAIN_MAX, cb[y][x] + round2(s0, ar_shift))
            cr[y][x] = clip3(GRAIN_MIN, GRAIN_MAX, cr[y][x] + round2(s1, ar_shift))

    return luma, cb, cr


def plane_points(params, plane):
    if plane == 0 or params.chroma_scaling_from_luma:
        return params.num_y_points, params.point_y_value, params.point_y_scaling
    if plane == 1:
        return params.num_cb_points, params.point_cb_value, params.point_cb_scaling
    return params.num_cr_points, params.point_cr_value, params.point_cr_scaling


def segment_delta(x0, y0, x1, y1):
    delta_x = x1 - x0
    return (y1 - y0) * ((65536 + (delta_x >> 1)) // delta_x)


def scaling_lookup(params, plane):
    count, values, scalings = plane_points(params, plane)
    lut = [0] * 256
    if count == 0:
        return lut
    for x in range(values[0]):
        lut[x] = scalings[0]
    for i in range(count - 1):
        delta = segment_delta(values[i], scalings[i], values[i + 1], scalings[i + 1])
        for x in range(values[i + 1] - values[i]):
            lut[values[i] + x] = scalings[i] + ((x * delta + 32768) >> 16)
    for x in range(values[count - 1], 256):
        lut[x] = scalings[count - 1]
    return lut


def scale_lut(lut, index):
    shift = BIT_DEPTH - 8
    x = index >> shift
    rem = index - (x << shift)
    if x == 255:
        return lut[x]
    start = lut[x]
    end = lut[x + 1]
    return start + round2((end - start) * rem, shift)


def blend_luma(old, new, first):
    g = old * 27 + new * 17 if first else old * 17 + new * 27
    return clip3(GRAIN_MIN, GRAIN_MAX, round2(g, 5))


def blend_chroma(old, new):
    return clip3(GRAIN_MIN, GRAIN_MAX, round2(old * 23 + new * 22, 5))


def stripe_seed(grain_seed, luma_num):
    seed = grain_seed
    seed ^= ((luma_num * 37 + 178) & 255) << 8
    seed ^= (luma_num * 173 + 105) & 255
    return seed


def stripe_offsets(grain_seed, luma_num, width):
    rng = RandomNumber(stripe_seed(grain_seed, luma_num))
    offsets = []
    for _ in range(0, (width + 1) // 2, 16):
        rand = rng.get(8)
        offsets.append((rand >> 4, rand & 15))
    return offsets


def noise_stripes(params, grains, width, height):
    overlap = params.overlap_flag
    stripes = []
    for luma_num, _ in enumerate(range(0, (height + 1) // 2, 16)):
        planes = [[[0] * (width + 40) for _ in range(34)],
                  [[0] * ((width + 1) // 2 + 20) for _ in range(17)],
                  [[0] * ((width + 1) // 2 + 20) for _ in range(17)]]
        offsets = stripe_offsets(params.grain_seed, luma_num, width)
        for block, (offset_x, offset_y) in enumerate(offsets):
            x = block * 16
            for plane in range(3):
                sub = 1 if plane > 0 else 0
                plane_offset_x = 6 + offset_x if sub else 9 + offset_x * 2
                plane_offset_y = 6 + offset_y if sub else 9 + offset_y * 2
                grain = grains[plane]
                stripe = planes[plane]
                for i in range(34 >> sub):
                    for j in range(34 >> sub):
                        g = grain[plane_offset_y + i][plane_offset_x + j]
                        if not sub:
                            if j < 2 and overlap and x > 0:
                                g = blend_luma(stripe[i][x * 2 + j], g, j == 0)
                            stripe[i][x * 2 + j] = g
                        else:
                            if j == 0 and overlap and x > 0:
                                g = blend_chroma(stripe[i][x + j], g)
                            stripe[i][x + j] = g
        stripes.append(planes)
    return stripes


def noise_image(params, stripes, width, height):
    overlap = params.overlap_flag
    image = []
    for plane in range(3):
        sub = 1 if plane > 0 else 0
        rows = []
        for y in range((height + sub) >> sub):
            luma_num = y >> (5 - sub)
            i = y - (luma_num << (5 - sub))
            row = []
            for x in range((width + sub) >> sub):
                g = stripes[luma_num][plane][i][x]
                if not sub:
                    if i < 2 and luma_num > 0 and overlap:
                        g = blend_luma(stripes[luma_num - 1][plane][i + 32][x], g, i == 0)
                else:
                    if i < 1 and luma_num > 0 and overlap:
                        g = blend_chroma(stripes[luma_num - 1][plane][i + 16][x], g)
                row.append(g)
            rows.append(row)
        image.append(rows)
    return image


def chroma_merged(params, plane, average_luma, orig):
    if params.chroma_scaling_from_luma:
        return average_luma
    if plane == 1:
        luma_mult, mult, offset = params.cb_luma_mult, params.cb_mult, params.cb_offset
    else:
        luma_mult, mult, offset = params.cr_luma_mult, params.cr_mult, params.cr_offset
    combined = average_luma * (luma_mult - 128) + orig * (mult - 128)
    return clip1((combined >> 6) + ((offset - 256) << (BIT_DEPTH - 8)))


def sample_limits(params):
    if params.clip_to_restricted_range:
        min_value = 16 << (BIT_DEPTH - 8)
        max_luma = 235 << (BIT_DEPTH - 8)
        max_chroma = 240 << (BIT_DEPTH - 8)
    else:
        min_value = 0
        max_luma = (256 << (BIT_DEPTH - 8)) - 1
        max_chroma = max_luma
    return min_value, max_luma, max_chroma


def add_noise(params, noise, planes, width, height):
    out_y, out_u, out_v = planes
    new_y = [list(row) for row in out_y]
    new_u = [list(row) for row in out_u]
    new_v = [list(row) for row in out_v]
    luts = [scaling_lookup(params, plane) for plane in range(3)]
    min_value, max_luma, max_chroma = sample_limits(params)
    scaling_shift = params.grain_scaling_minus_8 + 8

    # chroma first, from the original luma
    for y in range((height + SUB_Y) >> SUB_Y):
        for x in range((width + SUB_X) >> SUB_X):
            luma_x = x << SUB_X
            luma_y = y << SUB_Y
            luma_next_x = min(luma_x + 1, width - 1)
            average_luma = round2(out_y[luma_y][luma_x] + out_y[luma_y][luma_next_x], 1)
            for plane, source, target, count in ((1, out_u, new_u, params.num_cb_points),
                                                 (2, out_v, new_v, params.num_cr_points)):
                if count > 0 or params.chroma_scaling_from_luma:
                    orig = source[y][x]
                    merged = chroma_merged(params, plane, average_luma, orig)
                    value = round2(scale_lut(luts[plane], merged) * noise[plane][y][x], scaling_shift)
                    target[y][x] = clip3(min_value, max_chroma, orig + value)

    # luma
    if params.num_y_points > 0:
        for y in range(height):
            for x in range(width):
                orig = out_y[y][x]
                value = round2(scale_lut(luts[0], orig) * noise[0][y][x], scaling_shift)
                new_y[y][x] = clip3(min_value, max_luma, orig + value)

    return new_y, new_u, new_v


def film_grain(params, gaussian, planes, width, height, grains=None):
    if not params.apply_grain:
        return tuple([list(row) for row in plane] for plane in planes)
    if grains is None:
        grains = generate_grain(params, gaussian)
    stripes = noise_stripes(params, grains, width, height)
    noise = noise_image(params, stripes, width, height)
    return add_noise(params, noise, planes, width, height)
