from dataclasses import dataclass, field
from typing import Optional

import film_grain
import superres

BEAT_SAMPLES = 8
NUM_SLICES = 4
LUMA_TPL_WORDS = 511
CHROMA_TPL_WORDS = 152
LUMA_WORDS_PER_ROW = 7
CHROMA_WORDS_PER_ROW = 4
TPL_WORD_SAMPLES = 12
SLICE_PARAM_WORDS = 12
BC_PARAMS, BC_LUMA, BC_CB, BC_CR = range(4)
BC_TRANSFERS = SLICE_PARAM_WORDS + LUMA_TPL_WORDS + 2 * CHROMA_TPL_WORDS

REG_CTRL = 0x0004
REG_SLOT_COMMIT = 0x0014
REG_DISP_PUSH = 0x001C
PARAM_WINDOW = 0x1000
GAUSS_WINDOW = 0x2000

FLAG_APPLY_GRAIN = 0
FLAG_USE_SUPERRES = 1
FLAG_OVERLAP = 2
FLAG_CLIP_RESTRICTED = 3
FLAG_CHROMA_FROM_LUMA = 4

# slice_params_t of fgp_pkg, first field at the most significant end
SLICE_PARAM_FIELDS = (
    ("cr_slope", 25, 9),
    ("cb_slope", 25, 9),
    ("y_slope", 25, 13),
    ("cr_scaling", 8, 10),
    ("cr_value", 8, 10),
    ("cb_scaling", 8, 10),
    ("cb_value", 8, 10),
    ("y_scaling", 8, 14),
    ("y_value", 8, 14),
    ("cr_offset", 9, 1),
    ("cr_luma_mult", 8, 1),
    ("cr_mult", 8, 1),
    ("cb_offset", 9, 1),
    ("cb_luma_mult", 8, 1),
    ("cb_mult", 8, 1),
    ("grain_scaling_minus_8", 2, 1),
    ("num_cr_points", 4, 1),
    ("num_cb_points", 4, 1),
    ("num_y_points", 4, 1),
    ("chroma_scaling_from_luma", 1, 1),
    ("clip_to_restricted_range", 1, 1),
    ("overlap_flag", 1, 1),
    ("apply_grain", 1, 1),
    ("grain_seed", 16, 1),
    ("height", 13, 1),
    ("width", 13, 1),
    ("slot", 3, 1),
)


@dataclass
class Frame:
    slot: int
    core: int
    wm_base: int
    frame_width: int
    upscaled_width: int
    height: int
    grain: film_grain.GrainParams
    use_superres: int = 1
    wm_final_base: Optional[int] = None
    cdef: list = field(default_factory=list)
    final: list = field(default_factory=list)

    # generated frames start both counts together unless told otherwise
    def final_base(self):
        return self.wm_base if self.wm_final_base is None else self.wm_final_base

    def chroma_height(self):
        return (self.height + 1) >> 1

    def plane_rows(self, plane):
        return self.height if plane == 0 else self.chroma_height()


# super-resolution fields of the slot table and the CDEF row header

def slot_superres(frame):
    fields = {}
    for name, plane in (("luma", 0), ("chroma", 1)):
        step_x, subpel_x = superres.plane_step_and_subpel(frame.frame_width, frame.upscaled_width, plane)
        fields["step_" + name] = step_x
        fields["subpel_" + name] = subpel_x
    return fields


def cdef_user(plane, row, slot):
    return (plane << 16) | (row << 3) | slot


def fin_user(row, slot):
    return (row << 3) | slot


def sr_headers(frame, plane, row):
    fields = slot_superres(frame)
    name = "luma" if plane == 0 else "chroma"
    in_length = superres.cdef_row_length(frame.frame_width, plane)
    out_width = superres.upscaled_row_length(frame.upscaled_width, plane)
    h0 = cdef_user(plane, row, frame.slot)
    h1 = (fields["step_" + name] << 14) | fields["subpel_" + name]
    h2 = (out_width << 13) | in_length
    return [h0, h1, h2]


def upscaled_row(frame, plane, row):
    samples = frame.cdef[plane][row]
    out_width = superres.upscaled_row_length(frame.upscaled_width, plane)
    if not frame.use_superres:
        return list(samples[:out_width])
    return superres.upscale_plane_row(samples, frame.frame_width, frame.upscaled_width, plane)


# film grain parameters as loaded into a slice

def segment_slopes(count, values, scalings, entries):
    slopes = [0] * entries
    for i in range(count - 1):
        slopes[i] = film_grain.segment_delta(values[i], scalings[i], values[i + 1], scalings[i + 1])
    return slopes


def slice_param_fields(frame):
    grain = frame.grain
    return {
        "cr_slope": segment_slopes(grain.num_cr_points, grain.point_cr_value, grain.point_cr_scaling, 9),
        "cb_slope": segment_slopes(grain.num_cb_points, grain.point_cb_value, grain.point_cb_scaling, 9),
        "y_slope": segment_slopes(grain.num_y_points, grain.point_y_value, grain.point_y_scaling, 13),
        "cr_scaling": grain.point_cr_scaling,
        "cr_value": grain.point_cr_value,
        "cb_scaling": grain.point_cb_scaling,
        "cb_value": grain.point_cb_value,
        "y_scaling": grain.point_y_scaling,
        "y_value": grain.point_y_value,
        "cr_offset": grain.cr_offset,
        "cr_luma_mult": grain.cr_luma_mult,
        "cr_mult": grain.cr_mult,
        "cb_offset": grain.cb_offset,
        "cb_luma_mult": grain.cb_luma_mult,
        "cb_mult": grain.cb_mult,
        "grain_scaling_minus_8": grain.grain_scaling_minus_8,
        "num_cr_points": grain.num_cr_points,
        "num_cb_points": grain.num_cb_points,
        "num_y_points": grain.num_y_points,
        "chroma_scaling_from_luma": grain.chroma_scaling_from_luma,
        "clip_to_restricted_range": grain.clip_to_restricted_range,
        "overlap_flag": grain.overlap_flag,
        "apply_grain": grain.apply_grain,
        "grain_seed": grain.grain_seed,
        "height": frame.height,
        "width": frame.upscaled_width,
        "slot": frame.slot,
    }


def pack_fields(layout, values):
    packed = 0
    for name, width, count in layout:
        elements = values[name] if count > 1 else [values[name]]
        assert len(elements) == count, name
        mask = (1 << width) - 1
        for element in reversed(elements):
            if element >= 0:
                assert element <= mask, name
            else:
                assert element >= -(1 << (width - 1)), name
            packed = (packed << width) | (element & mask)
    return packed


def unpack_fields(layout, packed):
    values = {}
    position = sum(width * count for _, width, count in layout)
    for name, width, count in layout:
        position -= width * count
        elements = [(packed >> (position + width * i)) & ((1 << width) - 1) for i in range(count)]
        values[name] = elements if count > 1 else elements[0]
    return values


def slice_param_words(frame):
    packed = pack_fields(SLICE_PARAM_FIELDS, slice_param_fields(frame))
    return [(packed >> (128 * k)) & ((1 << 128) - 1) for k in range(SLICE_PARAM_WORDS)]


# grain templates

def template_words(grain, width, words_per_row):
    words = []
    for row in grain:
        for k in range(words_per_row):
            word = 0
            for i in range(TPL_WORD_SAMPLES):
                x = TPL_WORD_SAMPLES * k + i
                if x < width:
                    # white noise of +512 can remain in the unread border and
                    # wraps here, which no slice sees
                    word |= (row[x] & 0x3FF) << (10 * i)
            words.append(word)
    return words


def broadcast_transfers(frame, grains):
    luma, cb, cr = grains
    regions = (
        (BC_PARAMS, slice_param_words(frame)),
        (BC_LUMA, template_words(luma, film_grain.LUMA_GRAIN_W, LUMA_WORDS_PER_ROW)),
        (BC_CB, template_words(cb, film_grain.CHROMA_GRAIN_W, CHROMA_WORDS_PER_ROW)),
        (BC_CR, template_words(cr, film_grain.CHROMA_GRAIN_W, CHROMA_WORDS_PER_ROW)),
    )
    transfers = []
    for select, words in regions:
        for address, word in enumerate(words):
            transfers.append([0, select, address, word])
    transfers[-1][0] = 1
    assert len(transfers) == BC_TRANSFERS
    return [tuple(t) for t in transfers]


# final row layout

def final_row(planes, row, width):
    luma, cb, cr = planes
    if row & 1:
        return list(luma[row][:width])
    samples = []
    for k in range((width + 1) // 2):
        samples.append(luma[row][2 * k])
        if 2 * k + 1 < width:
            samples.append(luma[row][2 * k + 1])
        samples.append(cb[row >> 1][k])
        samples.append(cr[row >> 1][k])
    return samples


def final_row_length(row, width):
    return width if row & 1 else width + 2 * ((width + 1) // 2)


# stream beats

def beat_data(samples):
    data = 0
    for i, sample in enumerate(samples):
        assert 0 <= sample < 1024
        data |= sample << (16 * i)
    return data


def row_beats(samples, user):
    beats = []
    for start in range(0, len(samples), BEAT_SAMPLES):
        chunk = samples[start:start + BEAT_SAMPLES]
        last = 1 if start + BEAT_SAMPLES >= len(samples) else 0
        beats.append((last, user, beat_data(chunk)))
    return beats


def slice_transfers(headers, samples):
    transfers = [(1, 0, h) for h in headers]
    for i, sample in enumerate(samples):
        transfers.append((0, 1 if i == len(samples) - 1 else 0, sample))
    return transfers


# routing to slices

def cdef_slice(plane, row):
    return row & 3


def final_slice(row):
    return (row >> 5) & 3


def slice_bands(slice_id, height):
    return list(range(slice_id, (height + 31) // 32, NUM_SLICES))


# watermark gates and sticky bits

def watermark_distance(count, base):
    distance = (count - base) & 0xFFFF
    return distance - 0x10000 if distance & 0x8000 else distance


def frame_covered(distance, height):
    return 0 <= distance and distance >= height


def slot_decoded(cdef_distance, height):
    return frame_covered(cdef_distance, height)


def slot_restored(final_distance, height):
    return frame_covered(final_distance, height)


def cdef_released(distance, plane, row):
    if distance < 0:
        return False
    return distance > row if plane == 0 else distance > 2 * row + 1


def final_released(distance, row):
    if distance < 0:
        return False
    return distance > row + 1 if row % 2 == 0 else distance > row


def cdef_head_passes(cdef_count, frame, decoded, plane, row):
    return decoded or cdef_released(watermark_distance(cdef_count, frame.wm_base), plane, row)


def final_head_passes(final_count, frame, restored, row):
    return restored or final_released(watermark_distance(final_count, frame.final_base()), row)


def beat_discarded(aborted, committed):
    return aborted and not committed


# parameter set and AXI writes

def parameter_set_bytes(frame):
    grain = frame.grain
    data = bytearray(256)

    def put16(offset, value):
        data[offset] = value & 0xFF
        data[offset + 1] = (value >> 8) & 0xFF

    def put_array(offset, values, count):
        for i in range(count):
            data[offset + i] = values[i]

    put16(0x00, frame.frame_width)
    put16(0x02, frame.upscaled_width)
    put16(0x04, frame.height)
    data[0x08] = ((grain.apply_grain << FLAG_APPLY_GRAIN) | (frame.use_superres << FLAG_USE_SUPERRES)
                  | (grain.overlap_flag << FLAG_OVERLAP) | (grain.clip_to_restricted_range << FLAG_CLIP_RESTRICTED)
                  | (grain.chroma_scaling_from_luma << FLAG_CHROMA_FROM_LUMA))
    data[0x09] = frame.core
    put16(0x0A, frame.wm_base)
    put16(0x0C, grain.grain_seed)
    data[0x0E] = (grain.grain_scaling_minus_8 | (grain.ar_coeff_lag << 2) | (grain.ar_coeff_shift_minus_6 << 4)
                  | (grain.grain_scale_shift << 6))
    data[0x10] = grain.num_y_points
    data[0x11] = grain.num_cb_points
    data[0x12] = grain.num_cr_points
    data[0x13] = grain.cb_mult
    data[0x14] = grain.cb_luma_mult
    data[0x15] = grain.cr_mult
    data[0x16] = grain.cr_luma_mult
    put16(0x18, grain.cb_offset)
    put16(0x1A, grain.cr_offset)
    put16(0x1C, frame.final_base())
    put_array(0x20, grain.point_y_value, 14)
    put_array(0x30, grain.point_y_scaling, 14)
    put_array(0x40, grain.point_cb_value, 10)
    put_array(0x50, grain.point_cb_scaling, 10)
    put_array(0x60, grain.point_cr_value, 10)
    put_array(0x70, grain.point_cr_scaling, 10)
    put_array(0x80, grain.ar_coeffs_y_plus_128, 24)
    put_array(0xA0, grain.ar_coeffs_cb_plus_128, 25)
    put_array(0xC0, grain.ar_coeffs_cr_plus_128, 25)
    return bytes(data)


def parameter_words(frame):
    data = parameter_set_bytes(frame)
    return [int.from_bytes(data[8 * w:8 * w + 8], "little") for w in range(32)]


def gaussian_writes(table):
    writes = []
    for word in range(len(table) // 8):
        for half in range(4):
            entry = 8 * word + 2 * half
            value = (table[entry] & 0xFFF) | ((table[entry + 1] & 0xFFF) << 16)
            writes.append((GAUSS_WINDOW + 16 * word + 4 * half, value))
    return writes


def parameter_writes(frame):
    writes = []
    base = PARAM_WINDOW + 256 * frame.slot
    for w, word in enumerate(parameter_words(frame)):
        writes.append((base + 8 * w, word & 0xFFFFFFFF))
        writes.append((base + 8 * w + 4, word >> 32))
    return writes
