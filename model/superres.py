SUPERRES_NUM = 8
SUPERRES_SCALE_BITS = 14
SUPERRES_SCALE_MASK = (1 << 14) - 1
SUPERRES_EXTRA_BITS = 8
SUPERRES_FILTER_TAPS = 8
SUPERRES_FILTER_OFFSET = 3
FILTER_BITS = 7
MI_SIZE = 4
BIT_DEPTH = 10

UPSCALE_FILTER = (
    (0, 0, 0, 128, 0, 0, 0, 0), (0, 0, -1, 128, 2, -1, 0, 0),
    (0, 1, -3, 127, 4, -2, 1, 0), (0, 1, -4, 127, 6, -3, 1, 0),
    (0, 2, -6, 126, 8, -3, 1, 0), (0, 2, -7, 125, 11, -4, 1, 0),
    (-1, 2, -8, 125, 13, -5, 2, 0), (-1, 3, -9, 124, 15, -6, 2, 0),
    (-1, 3, -10, 123, 18, -6, 2, -1), (-1, 3, -11, 122, 20, -7, 3, -1),
    (-1, 4, -12, 121, 22, -8, 3, -1), (-1, 4, -13, 120, 25, -9, 3, -1),
    (-1, 4, -14, 118, 28, -9, 3, -1), (-1, 4, -15, 117, 30, -10, 4, -1),
    (-1, 5, -16, 116, 32, -11, 4, -1), (-1, 5, -16, 114, 35, -12, 4, -1),
    (-1, 5, -17, 112, 38, -12, 4, -1), (-1, 5, -18, 111, 40, -13, 5, -1),
    (-1, 5, -18, 109, 43, -14, 5, -1), (-1, 6, -19, 107, 45, -14, 5, -1),
    (-1, 6, -19, 105, 48, -15, 5, -1), (-1, 6, -19, 103, 51, -16, 5, -1),
    (-1, 6, -20, 101, 53, -16, 6, -1), (-1, 6, -20, 99, 56, -17, 6, -1),
    (-1, 6, -20, 97, 58, -17, 6, -1), (-1, 6, -20, 95, 61, -18, 6, -1),
    (-2, 7, -20, 93, 64, -18, 6, -2), (-2, 7, -20, 91, 66, -19, 6, -1),
    (-2, 7, -20, 88, 69, -19, 6, -1), (-2, 7, -20, 86, 71, -19, 6, -1),
    (-2, 7, -20, 84, 74, -20, 7, -2), (-2, 7, -20, 81, 76, -20, 7, -1),
    (-2, 7, -20, 79, 79, -20, 7, -2), (-1, 7, -20, 76, 81, -20, 7, -2),
    (-2, 7, -20, 74, 84, -20, 7, -2), (-1, 6, -19, 71, 86, -20, 7, -2),
    (-1, 6, -19, 69, 88, -20, 7, -2), (-1, 6, -19, 66, 91, -20, 7, -2),
    (-2, 6, -18, 64, 93, -20, 7, -2), (-1, 6, -18, 61, 95, -20, 6, -1),
    (-1, 6, -17, 58, 97, -20, 6, -1), (-1, 6, -17, 56, 99, -20, 6, -1),
    (-1, 6, -16, 53, 101, -20, 6, -1), (-1, 5, -16, 51, 103, -19, 6, -1),
    (-1, 5, -15, 48, 105, -19, 6, -1), (-1, 5, -14, 45, 107, -19, 6, -1),
    (-1, 5, -14, 43, 109, -18, 5, -1), (-1, 5, -13, 40, 111, -18, 5, -1),
    (-1, 4, -12, 38, 112, -17, 5, -1), (-1, 4, -12, 35, 114, -16, 5, -1),
    (-1, 4, -11, 32, 116, -16, 5, -1), (-1, 4, -10, 30, 117, -15, 4, -1),
    (-1, 3, -9, 28, 118, -14, 4, -1), (-1, 3, -9, 25, 120, -13, 4, -1),
    (-1, 3, -8, 22, 121, -12, 4, -1), (-1, 3, -7, 20, 122, -11, 3, -1),
    (-1, 2, -6, 18, 123, -10, 3, -1), (0, 2, -6, 15, 124, -9, 3, -1),
    (0, 2, -5, 13, 125, -8, 2, -1), (0, 1, -4, 11, 125, -7, 2, 0),
    (0, 1, -3, 8, 126, -6, 2, 0), (0, 1, -3, 6, 127, -4, 1, 0),
    (0, 1, -2, 4, 127, -3, 1, 0), (0, 0, -1, 2, 128, -1, 0, 0),
)


def c_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def round2(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def clip1(value):
    return clip3(0, (1 << BIT_DEPTH) - 1, value)


def downscaled_width(upscaled_width, denominator):
    return (upscaled_width * SUPERRES_NUM + denominator // 2) // denominator


def mi_cols(frame_width):
    return 2 * ((frame_width + 7) >> 3)


def plane_widths(frame_width, upscaled_width, plane):
    sub_x = 1 if plane > 0 else 0
    return round2(frame_width, sub_x), round2(upscaled_width, sub_x)


def cdef_row_length(frame_width, plane):
    sub_x = 1 if plane > 0 else 0
    return (mi_cols(frame_width) >> sub_x) * MI_SIZE


def upscaled_row_length(upscaled_width, plane):
    return (upscaled_width + 1) >> 1 if plane > 0 else upscaled_width


def step_and_subpel(downscaled_plane_width, upscaled_plane_width):
    down = downscaled_plane_width
    up = upscaled_plane_width
    step_x = ((down << SUPERRES_SCALE_BITS) + up // 2) // up
    err = up * step_x - (down << SUPERRES_SCALE_BITS)
    initial_subpel_x = (c_div(-((up - down) << (SUPERRES_SCALE_BITS - 1)) + up // 2, up)
                        + (1 << (SUPERRES_EXTRA_BITS - 1)) - c_div(err, 2))
    return step_x, initial_subpel_x & SUPERRES_SCALE_MASK


def plane_step_and_subpel(frame_width, upscaled_width, plane):
    return step_and_subpel(*plane_widths(frame_width, upscaled_width, plane))


def filter_taps(x, step_x, initial_subpel_x, max_x):
    src_x = -(1 << SUPERRES_SCALE_BITS) + initial_subpel_x + x * step_x
    src_px = src_x >> SUPERRES_SCALE_BITS
    phase = (src_x & SUPERRES_SCALE_MASK) >> SUPERRES_EXTRA_BITS
    taps = []
    for k in range(SUPERRES_FILTER_TAPS):
        sample_x = clip3(0, max_x, src_px + k - SUPERRES_FILTER_OFFSET)
        taps.append((sample_x, UPSCALE_FILTER[phase][k]))
    return taps


def upscale_row(row, step_x, initial_subpel_x, out_width, max_x=None):
    if max_x is None:
        max_x = len(row) - 1
    out = []
    for x in range(out_width):
        total = 0
        for sample_x, weight in filter_taps(x, step_x, initial_subpel_x, max_x):
            total += row[sample_x] * weight
        out.append(clip1(round2(total, FILTER_BITS)))
    return out


def upscale_plane_row(row, frame_width, upscaled_width, plane):
    step_x, subpel_x = plane_step_and_subpel(frame_width, upscaled_width, plane)
    max_x = cdef_row_length(frame_width, plane) - 1
    return upscale_row(row, step_x, subpel_x, upscaled_row_length(upscaled_width, plane), max_x)
