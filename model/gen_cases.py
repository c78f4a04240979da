#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import film_grain
import ports
import superres
from gaussian import GAUSSIAN_TABLE, SplitMix64

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
NUM_CORES = 4
# Core 2's first frame in back_to_back, cut by the core-reset run, then ends at 196, whose bit 6 is
# set, so that the reset's close of an aborted frame is checked on that bit too.
CORE_FIRST_BASE = (5, 21, 60, 53)
# The final counts start far from the CDEF counts, so that a gate that mixes the two up is
# caught, and core 0's final count wraps within its first frame.
CORE_FIRST_FINAL_BASE = (65470, 1000, 20000, 45000)

# every point of every plane, for frames whose samples sweep all segments. Cb then indexes its
# own samples, since cb_mult 192, cb_luma_mult 128 and cb_offset 256 leave a sample unchanged.
FULL_POINTS = dict(num_y_points=14, num_cb_points=10, num_cr_points=10, cb_mult=192, cb_luma_mult=128,
                   cb_offset=256)


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            assert 0 <= value < (1 << (4 * digits)), path
            out.write(f"{value:0{digits}x}\n")


# stimulus

class Stimulus:
    def __init__(self, seed):
        self.rng = SplitMix64(seed)

    def below(self, bound):
        return self.rng.below(bound)

    def between(self, low, high):
        return low + self.rng.below(high - low + 1)

    def chance(self, percent):
        return self.rng.below(100) < percent

    def spread_points(self, count):
        # evenly spaced with a little jitter, so that every segment is wide
        first = self.between(0, 15)
        last = self.between(240, 255)
        return [first + (last - first) * i // (count - 1) + (self.between(-3, 3) if 0 < i < count - 1 else 0)
                for i in range(count)]

    def points(self, count):
        values = sorted(self.between(0, 255) for _ in range(count))
        while len(set(values)) < count:
            values = sorted(set(values) | {self.between(0, 255)})
        return values[:count]

    def samples(self, rows, width):
        slope = self.between(-6, 6)
        offset = self.between(100, 900)
        plane = []
        for y in range(rows):
            row = []
            for x in range(width):
                if self.chance(3):
                    value = 1023 if self.chance(50) else 0
                else:
                    value = offset + slope * x + 3 * y + self.between(-90, 90)
                row.append(superres.clip3(0, 1023, value))
            plane.append(row)
        return plane

    def ramps(self, rows, width):
        # each row sweeps the whole sample range once, starting at a random column
        plane = []
        for _ in range(rows):
            start = self.below(width)
            row = []
            for x in range(width):
                position = (x + start) % width
                value = 1023 * position // (width - 1) + self.between(-6, 6)
                row.append(superres.clip3(0, 1023, value))
            plane.append(row)
        return plane


def grain_params(stimulus, **settings):
    params = film_grain.GrainParams()
    params.grain_seed = stimulus.below(1 << 16)
    params.num_y_points = stimulus.between(2, 14)
    params.num_cb_points = stimulus.between(1, 10)
    params.num_cr_points = stimulus.between(1, 10)
    params.grain_scaling_minus_8 = stimulus.between(0, 3)
    params.ar_coeff_lag = stimulus.between(0, 3)
    params.ar_coeff_shift_minus_6 = stimulus.between(0, 3)
    params.grain_scale_shift = stimulus.between(0, 3)
    params.cb_mult = stimulus.below(256)
    params.cb_luma_mult = stimulus.below(256)
    params.cb_offset = stimulus.below(512)
    params.cr_mult = stimulus.below(256)
    params.cr_luma_mult = stimulus.below(256)
    params.cr_offset = stimulus.below(512)
    params.overlap_flag = stimulus.below(2)
    params.clip_to_restricted_range = stimulus.below(2)
    for name, value in settings.items():
        assert hasattr(params, name), name
        setattr(params, name, value)

    if params.chroma_scaling_from_luma or params.num_y_points == 0:
        params.num_cb_points = 0
        params.num_cr_points = 0
    for plane, count in (("y", params.num_y_points), ("cb", params.num_cb_points), ("cr", params.num_cr_points)):
        size = 14 if plane == "y" else 10
        values = getattr(params, "point_%s_value" % plane)
        if "point_%s_value" % plane not in settings:
            values[:] = stimulus.points(count) + [0] * (size - count)
        scalings = getattr(params, "point_%s_scaling" % plane)
        if "point_%s_scaling" % plane not in settings:
            scalings[:] = [stimulus.below(256) for _ in range(count)] + [0] * (size - count)
    if params.num_cb_points == 0:
        params.cb_mult, params.cb_luma_mult, params.cb_offset = 0, 0, 0
    if params.num_cr_points == 0:
        params.cr_mult, params.cr_luma_mult, params.cr_offset = 0, 0, 0

    # moderate AR taps keep the templates grain-like
    positions = 2 * params.ar_coeff_lag * (params.ar_coeff_lag + 1)
    for name, count in (("ar_coeffs_y_plus_128", positions), ("ar_coeffs_cb_plus_128", positions + 1),
                        ("ar_coeffs_cr_plus_128", positions + 1)):
        if name in settings:
            continue
        coeffs = getattr(params, name)
        for i in range(len(coeffs)):
            coeffs[i] = 128 + stimulus.between(-40, 40) if i < count else 0
    params.check()
    return params


def full_point_params(stimulus, **settings):
    params = grain_params(stimulus, **FULL_POINTS, **settings)
    for plane, count in (("y", 14), ("cb", 10), ("cr", 10)):
        getattr(params, "point_%s_value" % plane)[:count] = stimulus.spread_points(count)
    params.check()
    return params


def make_frame(stimulus, slot, core, upscaled_width, height, denominator, grain, sweep=False):
    frame_width = superres.downscaled_width(upscaled_width, denominator)
    use_superres = 1 if denominator > superres.SUPERRES_NUM else 0
    assert upscaled_width > frame_width or not use_superres
    frame = ports.Frame(slot=slot, core=core, wm_base=0, frame_width=frame_width,
                        upscaled_width=upscaled_width, height=height, grain=grain,
                        use_superres=use_superres)
    chroma_rows = frame.chroma_height()
    frame.cdef = [stimulus.samples(height, superres.cdef_row_length(frame_width, 0)),
                  stimulus.samples(chroma_rows, superres.cdef_row_length(frame_width, 1)),
                  stimulus.samples(chroma_rows, superres.cdef_row_length(frame_width, 1))]
    chroma_width = (upscaled_width + 1) >> 1
    final = stimulus.ramps if sweep else stimulus.samples
    frame.final = [final(height, upscaled_width), final(chroma_rows, chroma_width),
                   final(chroma_rows, chroma_width)]
    return frame


def reads_past_frame_width(frame, plane):
    downscaled, _ = superres.plane_widths(frame.frame_width, frame.upscaled_width, plane)
    step_x, subpel_x = superres.plane_step_and_subpel(frame.frame_width, frame.upscaled_width, plane)
    max_x = superres.cdef_row_length(frame.frame_width, plane) - 1
    out_width = superres.upscaled_row_length(frame.upscaled_width, plane)
    for x in range(out_width):
        for sample_x, weight in superres.filter_taps(x, step_x, subpel_x, max_x):
            if sample_x >= downscaled and weight != 0:
                return True
    return False


# block offsets of the stripes, as the Film grain synthesis process draws them

def offsets_at_limits(grain_seed, width, height):
    # every stripe holds blocks at the smallest and the largest offset in both directions
    for stripe in range((height + 31) // 32):
        offsets = film_grain.stripe_offsets(grain_seed, stripe, width)
        for axis in (0, 1):
            if not {0, 15} <= {offset[axis] for offset in offsets}:
                return False
    return True


def offsets_complete(grain_seed, width, stripes):
    # each horizontal offset occurs at a block that has a right-hand neighbour, both in the
    # given stripes and in the stripes above them
    current = set()
    above = set()
    for stripe in stripes:
        current |= {x for x, _ in film_grain.stripe_offsets(grain_seed, stripe, width)[:-1]}
        above |= {x for x, _ in film_grain.stripe_offsets(grain_seed, stripe - 1, width)[:-1]}
    return len(current) == 16 and len(above) == 16


# expected results

class FrameResults:
    def __init__(self, frame, upscale=True):
        self.frame = frame
        self.grains = film_grain.generate_grain(frame.grain, GAUSSIAN_TABLE)
        self.grained = film_grain.film_grain(frame.grain, GAUSSIAN_TABLE, frame.final,
                                             frame.upscaled_width, frame.height, self.grains)
        self.upscaled = {}
        for plane in range(3 if upscale else 0):
            for row in range(frame.plane_rows(plane)):
                self.upscaled[(plane, row)] = ports.upscaled_row(frame, plane, row)


def cdef_rows(frame):
    rows = []
    for c in range(frame.chroma_height()):
        for row in (2 * c, 2 * c + 1):
            if row < frame.height:
                rows.append((frame, 0, row))
        rows.append((frame, 1, c))
        rows.append((frame, 2, c))
    return rows


def cdef_row_beats(frame, plane, row):
    return ports.row_beats(frame.cdef[plane][row], ports.cdef_user(plane, row, frame.slot))


def final_row_beats(frame, planes, row):
    samples = ports.final_row(planes, row, frame.upscaled_width)
    return ports.row_beats(samples, ports.fin_user(row, frame.slot))


def round_robin(lanes):
    order = []
    positions = [0] * len(lanes)
    while any(positions[i] < len(lanes[i]) for i in range(len(lanes))):
        for i, lane in enumerate(lanes):
            if positions[i] < len(lane):
                order.append(lane[positions[i]])
                positions[i] += 1
    return order


def cdef_stream(frames, mode):
    if mode == "serial":
        return [beat for frame in frames for row in cdef_rows(frame) for beat in cdef_row_beats(*row)]
    if mode == "rows":
        # frames of different cores interleaved row by row
        queues = {}
        for frame in frames:
            queues.setdefault(frame.core, []).extend(cdef_rows(frame))
        rows = round_robin(list(queues.values()))
        return [beat for row in rows for beat in cdef_row_beats(*row)]
    assert mode == "beats"
    beats = []
    for frame in frames:
        lanes = [[] for _ in range(ports.NUM_SLICES)]
        for _, plane, row in cdef_rows(frame):
            lanes[ports.cdef_slice(plane, row)].extend(cdef_row_beats(frame, plane, row))
        beats.extend(round_robin(lanes))
    return beats


def fin_stream(frames, mode):
    if mode == "serial":
        return [beat for frame in frames for row in range(frame.height)
                for beat in final_row_beats(frame, frame.final, row)]
    assert mode == "beats"
    # one lane a slice, frame N+1 directly behind frame N in each lane
    lanes = [[] for _ in range(ports.NUM_SLICES)]
    for frame in frames:
        for row in range(frame.height):
            lanes[ports.final_slice(row)].extend(final_row_beats(frame, frame.final, row))
    return round_robin(lanes)


def beat_word(beat):
    last, user, data = beat
    return (last << 146) | (user << 128) | data


# top cases

def assign_watermarks(frames, given_bases=None):
    bases = {}
    final_bases = {}
    for frame in frames:
        frame.wm_base = bases.get(frame.core, CORE_FIRST_BASE[frame.core])
        if given_bases:
            frame.wm_base = given_bases[frame.slot]
        frame.wm_final_base = final_bases.get(frame.core, CORE_FIRST_FINAL_BASE[frame.core])
        bases[frame.core] = (frame.wm_base + frame.height) & 0xFFFF
        final_bases[frame.core] = (frame.wm_final_base + frame.height) & 0xFFFF
    initial = [0] * NUM_CORES
    release = [0] * NUM_CORES
    upscaled = [0] * NUM_CORES
    for core in range(NUM_CORES):
        mine = [f for f in frames if f.core == core]
        if mine:
            initial[core] = mine[0].wm_base
            release[core] = bases[core]
            # frames without super-resolution take no part in the upscaled count
            for frame in mine:
                if frame.use_superres:
                    upscaled[core] = (frame.wm_base + frame.height) & 0xFFFF
            for frame in mine:
                distance = ports.watermark_distance(release[core], frame.wm_base)
                assert ports.slot_decoded(distance, frame.height)
                distance = ports.watermark_distance(final_bases[core], frame.wm_final_base)
                assert ports.slot_restored(distance, frame.height)
    return initial, release, upscaled


def write_top_case(name, frames, display, cdef_mode, fin_mode, out_dir, given_bases=None):
    assert len({f.slot for f in frames}) == len(frames)
    initial, release, final_up = assign_watermarks(frames, given_bases)
    results = {f.slot: FrameResults(f) for f in frames}

    writes = ports.gaussian_writes(GAUSSIAN_TABLE)
    writes.append((ports.REG_CTRL, 1))
    for frame in frames:
        writes.extend(ports.parameter_writes(frame))
    for frame in frames:
        writes.append((ports.REG_SLOT_COMMIT, frame.slot))
    for slot in display:
        writes.append((ports.REG_DISP_PUSH, slot))

    cdef = cdef_stream(frames, cdef_mode)
    shown = [next(f for f in frames if f.slot == slot) for slot in display]
    fin = fin_stream(shown, fin_mode)

    up_rows = []
    fg_rows = []
    for frame in frames:
        result = results[frame.slot]
        for (plane, row), samples in result.upscaled.items():
            up_rows.append((ports.cdef_user(plane, row, frame.slot), samples))
        for row in range(frame.height if frame in shown else 0):
            fg_rows.append((ports.fin_user(row, frame.slot),
                            ports.final_row(result.grained, row, frame.upscaled_width)))
    up_exp = [b for user, samples in sorted(up_rows) for b in ports.row_beats(samples, user)]
    fg_exp = [b for user, samples in sorted(fg_rows) for b in ports.row_beats(samples, user)]

    meta = [len(writes), len(cdef), len(fin), len(up_exp), len(fg_exp), len(frames)]
    meta += release + initial + final_up

    case_dir = out_dir / name
    case_dir.mkdir(parents=True, exist_ok=True)
    write_hex(case_dir / "meta.hex", meta, 8)
    write_hex(case_dir / "axil.hex", [(a << 32) | d for a, d in writes], 12)
    write_hex(case_dir / "cdef.hex", [beat_word(b) for b in cdef], 37)
    write_hex(case_dir / "fin.hex", [beat_word(b) for b in fin], 37)
    write_hex(case_dir / "up_exp.hex", [beat_word(b) for b in up_exp], 37)
    write_hex(case_dir / "fg_exp.hex", [beat_word(b) for b in fg_exp], 37)
    return meta


# slice cases

def band_rows(slice_id, frame):
    return [row for band in ports.slice_bands(slice_id, frame.height)
            for row in range(32 * band, min(32 * band + 32, frame.height))]


def write_slice_case(name, out_dir, slice_id, loaded, sr_frames, chosen_rows=None):
    bc = []
    fg_in = []
    fg_out = []
    for frame in loaded:
        result = FrameResults(frame, upscale=False)
        bc.extend(ports.broadcast_transfers(frame, result.grains))
        rows = chosen_rows(frame) if chosen_rows else band_rows(slice_id, frame)
        assert rows == sorted(set(rows)) and rows[-1:] == band_rows(slice_id, frame)[-1:]
        for row in rows:
            user = ports.fin_user(row, frame.slot)
            fg_in.extend(ports.slice_transfers([user], ports.final_row(frame.final, row, frame.upscaled_width)))
            fg_out.extend(ports.slice_transfers([user], ports.final_row(result.grained, row, frame.upscaled_width)))

    sr_in = []
    sr_out = []
    queues = {}
    for frame in sr_frames:
        queues.setdefault(frame.core, []).extend(
            r for r in cdef_rows(frame) if ports.cdef_slice(r[1], r[2]) == slice_id)
    for frame, plane, row in round_robin(list(queues.values())):
        sr_in.extend(ports.slice_transfers(ports.sr_headers(frame, plane, row), frame.cdef[plane][row]))
        sr_out.extend(ports.slice_transfers([ports.cdef_user(plane, row, frame.slot)],
                                            ports.upscaled_row(frame, plane, row)))

    meta = [len(bc), len(sr_in), len(fg_in), len(sr_out), len(fg_out), slice_id, len(loaded)]
    case_dir = out_dir / name
    case_dir.mkdir(parents=True, exist_ok=True)
    write_hex(case_dir / "meta.hex", meta, 8)
    write_hex(case_dir / "bc.hex", [(l << 139) | (s << 137) | (a << 128) | d for l, s, a, d in bc], 35)
    for file_name, transfers in (("sr_in.hex", sr_in), ("fg_in.hex", fg_in),
                                 ("sr_out_exp.hex", sr_out), ("fg_out_exp.hex", fg_out)):
        write_hex(case_dir / file_name, [(h << 33) | (l << 32) | d for h, l, d in transfers], 9)
    return meta


def border_seed(stimulus, settings):
    # find a seed whose luma white noise has +512 in rows 0-2, which the
    # lag-3 filter reads and no slice does. A generator that keeps 10 bits
    # there reads -512 and must then give other grain in the read area.
    wrapped = [-2048 if v >= 2046 else v for v in GAUSSIAN_TABLE]
    while True:
        grain = grain_params(stimulus, **settings)
        rng = film_grain.RandomNumber(grain.grain_seed)
        noise = film_grain.white_noise(rng, GAUSSIAN_TABLE, True, film_grain.LUMA_GRAIN_W, 3, 2)
        if not any(v == 512 for row in noise for v in row):
            continue
        exact = film_grain.generate_grain(grain, GAUSSIAN_TABLE)[0]
        damaged = film_grain.generate_grain(grain, wrapped)[0]
        if any(exact[y][9:73] != damaged[y][9:73] for y in range(9, 73)):
            return grain


def extreme_coefficients(grain):
    grain.ar_coeffs_y_plus_128[0] = 0
    grain.ar_coeffs_y_plus_128[1] = 255
    grain.ar_coeffs_cb_plus_128[0] = 255
    grain.ar_coeffs_cr_plus_128[0] = 0
    return grain


def top_cases():
    cases = {}

    def case(function):
        cases[function.__name__] = function
        return function

    @case
    def grain_lag3_overlap(stimulus):
        grain = extreme_coefficients(grain_params(stimulus, ar_coeff_lag=3, overlap_flag=1,
                                                  clip_to_restricted_range=0, cb_mult=0, cr_mult=255,
                                                  cb_offset=511, cr_offset=0))
        frame = make_frame(stimulus, 0, 0, 101, 70, 9, grain)
        assert frame.frame_width % 8 and reads_past_frame_width(frame, 0)
        return [frame], [0], "serial", "serial"

    @case
    def grain_lag0_clip(stimulus):
        grain = full_point_params(stimulus, ar_coeff_lag=0, overlap_flag=0, clip_to_restricted_range=1,
                                  grain_scale_shift=0, grain_scaling_minus_8=0)
        frame = make_frame(stimulus, 3, 1, 97, 136, 16, grain, sweep=True)
        return [frame], [3], "serial", "serial"

    @case
    def csfl_odd(stimulus):
        # the shown frame follows a frame of the same core that is upscaled but never shown
        hidden = make_frame(stimulus, 6, 2, 40, 24, 10, grain_params(stimulus))
        grain = grain_params(stimulus, ar_coeff_lag=1, overlap_flag=1, clip_to_restricted_range=1,
                             chroma_scaling_from_luma=1)
        frame = make_frame(stimulus, 5, 2, 77, 45, 13, grain)
        assert frame.frame_width % 8 and reads_past_frame_width(frame, 0)
        return [hidden, frame], [5], "serial", "serial"

    @case
    def two_cores_rows(stimulus):
        first = make_frame(stimulus, 6, 0, 112, 96, 10, full_point_params(stimulus, overlap_flag=1),
                           sweep=True)
        second = make_frame(stimulus, 7, 1, 100, 64, 15, grain_params(stimulus, overlap_flag=0))
        return [first, second], [6, 7], "rows", "serial"

    @case
    def back_to_back(stimulus):
        first = make_frame(stimulus, 0, 2, 64, 136, 12, full_point_params(stimulus, overlap_flag=1),
                           sweep=True)
        second = make_frame(stimulus, 1, 3, 66, 96, 14, grain_params(stimulus, overlap_flag=1))
        assert second.frame_width % 8 and reads_past_frame_width(second, 0)
        return [first, second], [0, 1], "serial", "beats"

    @case
    def grain_border(stimulus):
        grain = border_seed(stimulus, dict(ar_coeff_lag=3, grain_scale_shift=0, overlap_flag=1,
                                       num_y_points=6))
        frame = make_frame(stimulus, 2, 3, 80, 40, 16, grain)
        return [frame], [2], "serial", "serial"

    @case
    def eight_slots(stimulus):
        # slot s on core s mod 4. Slot 1 has no luma points and scales chroma from luma, slot 2
        # has no chroma points, slot 4 has no super-resolution, and slots 3, 6 and 7 have
        # apply_grain 0, which also keeps the run short.
        special = {
            1: (90, 40, 11, dict(ar_coeff_lag=2, num_y_points=0, chroma_scaling_from_luma=1,
                                 clip_to_restricted_range=1, overlap_flag=1)),
            2: (72, 40, 14, dict(ar_coeff_lag=2, num_cb_points=0, num_cr_points=0, clip_to_restricted_range=1)),
            3: (64, 40, 10, dict(apply_grain=0, clip_to_restricted_range=1)),
            4: (70, 40, 8, dict(overlap_flag=1)),
        }
        random_denominators = {0: 9, 5: 12, 6: 15, 7: 16}
        grain_off = (6, 7)
        frames = []
        for slot in range(8):
            if slot in special:
                width, height, denominator, settings = special[slot]
            else:
                width = stimulus.between(48, 64)
                height = stimulus.between(40, 48)
                denominator = random_denominators[slot]
                settings = dict(apply_grain=0) if slot in grain_off else {}
            frames.append(make_frame(stimulus, slot, slot % 4, width, height, denominator,
                                     grain_params(stimulus, **settings)))
        for slot in (1, 2):
            assert frames[slot].frame_width % 8 and reads_past_frame_width(frames[slot], 0)
        return frames, [1, 0, 3, 2, 6, 4, 7, 5], "serial", "serial"

    @case
    def two_counts(stimulus):
        # one frame a core, both shown; the testbench holds back one of each frame's two counts
        first = make_frame(stimulus, 4, 0, 48, 40, 12, grain_params(stimulus, overlap_flag=1))
        second = make_frame(stimulus, 5, 1, 40, 36, 15, grain_params(stimulus, overlap_flag=0))
        return [first, second], [4, 5], "serial", "serial"

    @case
    def head_of_line(stimulus):
        # slot 4 is held while slot 5 of another core is released; only slot 4, which has rows in
        # a second band, is shown
        first = make_frame(stimulus, 4, 0, 48, 40, 12, grain_params(stimulus, overlap_flag=1))
        second = make_frame(stimulus, 5, 1, 40, 36, 15, grain_params(stimulus, overlap_flag=0))
        return [first, second], [4], "serial", "serial"

    @case
    def abort_drain(stimulus):
        # slot 2 is cut by a core reset in mid-row, and slot 5, never shown, runs while its beats drain
        cut = make_frame(stimulus, 2, 0, 80, 48, 11, grain_params(stimulus, overlap_flag=1))
        other = make_frame(stimulus, 5, 1, 64, 40, 13, grain_params(stimulus, overlap_flag=0))
        return [cut, other], [2], "serial", "serial"

    @case
    def shown_twice(stimulus):
        # the testbench pushes slot 0 twice, then releases it for the frame of reused_slot
        frame = make_frame(stimulus, 0, 0, 68, 65, 10, grain_params(stimulus, overlap_flag=1))
        return [frame], [0], "serial", "serial"

    @case
    def reused_slot(stimulus):
        frame = make_frame(stimulus, 0, 0, 23, 89, 12, grain_params(stimulus, overlap_flag=0))
        return [frame], [0], "serial", "serial"

    @case
    def held_showing(stimulus):
        # the testbench holds fg_ while slot 0 is released and committed with held_showing_next
        frame = make_frame(stimulus, 0, 3, 16, 113, 8, grain_params(stimulus, overlap_flag=1))
        assert not frame.use_superres
        return [frame], [0], "serial", "serial"

    @case
    def held_showing_next(stimulus):
        frame = make_frame(stimulus, 0, 3, 16, 103, 8, grain_params(stimulus, overlap_flag=0))
        return [frame], [0], "serial", "serial"

    @case
    def released_load(stimulus):
        # slot 0 has bands in slices 0 and 1 only; the testbench releases it while slices 2 and 3
        # still hold slot 1, and commits held_showing_next on it
        before = make_frame(stimulus, 1, 3, 16, 100, 8, grain_params(stimulus))
        frame = make_frame(stimulus, 0, 3, 16, 60, 8, grain_params(stimulus, overlap_flag=1))
        return [before, frame], [1, 0], "serial", "serial"

    @case
    def size_rewrite(stimulus):
        # the testbench writes words 0 and 1 of the committed slot again with a smaller size
        frame = make_frame(stimulus, 3, 1, 41, 130, 13, grain_params(stimulus, overlap_flag=1))
        assert frame.frame_width == 25
        return [frame], [3], "serial", "serial"

    @case
    def wm_order(stimulus):
        # three frames of core 0 with a gap between the first two bases; the testbench holds
        # back slice 2's rows while the other slices send theirs
        first = make_frame(stimulus, 5, 0, 48, 26, 16, grain_params(stimulus))
        second = make_frame(stimulus, 2, 0, 40, 37, 13, grain_params(stimulus))
        third = make_frame(stimulus, 7, 0, 44, 29, 11, grain_params(stimulus))
        return [first, second, third], [], "serial", "serial", {5: 195, 2: 232, 7: 269}

    @case
    def release_gate(stimulus):
        # slot 0 is released with rows at the gate, then slot 1 of another core runs
        released = make_frame(stimulus, 0, 2, 132, 36, 11, grain_params(stimulus))
        assert released.frame_width == 96
        other = make_frame(stimulus, 1, 3, 84, 31, 13, grain_params(stimulus))
        return [released, other], [], "serial", "serial"

    @case
    def release_final(stimulus):
        # slot 0 is released with half of its final rows still to come, then slot 1 of another
        # core is shown; neither uses super-resolution
        released = make_frame(stimulus, 0, 3, 33, 71, 8, grain_params(stimulus, overlap_flag=1))
        other = make_frame(stimulus, 1, 1, 40, 36, 8, grain_params(stimulus, overlap_flag=0))
        return [released, other], [0, 1], "serial", "beats"

    @case
    def slot_reuse(stimulus):
        # released with some of its rows inside the unit; slot_reuse_next then takes slot 0
        frame = make_frame(stimulus, 0, 2, 127, 46, 10, grain_params(stimulus))
        assert frame.frame_width == 102
        return [frame], [], "serial", "serial", {0: 213}

    @case
    def slot_reuse_next(stimulus):
        frame = make_frame(stimulus, 0, 2, 64, 32, 15, grain_params(stimulus))
        assert frame.frame_width == 34
        return [frame], [], "serial", "serial", {0: 259}

    @case
    def far_base(stimulus):
        # committed once core 2's count stands at 96, the end of release_gate's first frame
        frame = make_frame(stimulus, 4, 2, 87, 38, 12, grain_params(stimulus))
        assert frame.frame_width == 58
        return [frame], [], "serial", "serial", {4: 46110}

    @case
    def late_begun(stimulus):
        # core 1's frames X and Y; the testbench holds back slice 1's rows
        first = make_frame(stimulus, 0, 1, 40, 19, 13, grain_params(stimulus))
        second = make_frame(stimulus, 1, 1, 48, 29, 11, grain_params(stimulus))
        return [first, second], [], "serial", "serial", {0: 19, 1: 38}

    @case
    def serial_rows(stimulus):
        # rows of the workload's width and ratio for row-serial CDEF traffic, never shown
        frame = make_frame(stimulus, 0, 0, 512, 32, 16, grain_params(stimulus))
        return [frame], [], "serial", "serial"

    @case
    def workload(stimulus):
        grain = full_point_params(stimulus, ar_coeff_lag=3, overlap_flag=1, clip_to_restricted_range=0)
        # The last Cb point's scaling makes the ninth Cb slope 10,924, whose bit 5 is set, so that
        # scaling-function entries 221, 227, 233 and 239 move when that bit is lost (a mutant that
        # held param_bits[1187] at 0 survived every run before).
        grain.point_cb_scaling[9] = 42
        while not offsets_at_limits(grain.grain_seed, 512, 128):
            grain.grain_seed = stimulus.below(1 << 16)
        frame = make_frame(stimulus, 0, 0, 512, 128, 16, grain, sweep=True)
        return [frame], [0], "beats", "beats"

    return cases


def slice_cases():
    cases = {}

    def case(function):
        cases[function.__name__] = function
        return function

    @case
    def slice_overlap(stimulus):
        grain = grain_params(stimulus, ar_coeff_lag=3, overlap_flag=1)
        loaded = make_frame(stimulus, 0, 0, 101, 70, 9, grain)
        other = make_frame(stimulus, 1, 1, 77, 24, 13, grain_params(stimulus))
        return 1, [loaded], [loaded, other]

    @case
    def slice_last_band(stimulus):
        grain = grain_params(stimulus, ar_coeff_lag=2, overlap_flag=1, chroma_scaling_from_luma=1,
                             clip_to_restricted_range=1)
        loaded = make_frame(stimulus, 2, 2, 77, 77, 11, grain)
        return 2, [loaded], [loaded]

    @case
    def slice_two_frames(stimulus):
        first = make_frame(stimulus, 3, 0, 70, 40, 15,
                           grain_params(stimulus, ar_coeff_lag=0, overlap_flag=0, clip_to_restricted_range=1))
        second = make_frame(stimulus, 4, 1, 96, 48, 16,
                            grain_params(stimulus, ar_coeff_lag=1, overlap_flag=1, clip_to_restricted_range=0))
        return 0, [first, second], [first, second]

    @case
    def slice_no_chroma(stimulus):
        grain = grain_params(stimulus, overlap_flag=1, num_cb_points=0, num_cr_points=0,
                             grain_scaling_minus_8=3)
        loaded = make_frame(stimulus, 5, 3, 40, 136, 12, grain)
        return 3, [loaded], [loaded]

    @case
    def slice_sweep(stimulus):
        # rows 0 and 1 of each band, which blend with the stripe above, then the last row
        grain = full_point_params(stimulus, overlap_flag=1, grain_scale_shift=0, grain_scaling_minus_8=0)
        slice_id, width, height = 2, 200, 1024
        bands = ports.slice_bands(slice_id, height)
        while not offsets_complete(grain.grain_seed, width, bands):
            grain.grain_seed = stimulus.below(1 << 16)
        loaded = make_frame(stimulus, 6, 1, width, height, 16, grain, sweep=True)

        def rows(frame):
            return [32 * band + i for band in bands for i in (0, 1)] + band_rows(slice_id, frame)[-1:]

        return slice_id, [loaded], [], rows

    @case
    def slice_no_band(stimulus):
        # slice 2 has no band in the first and third frames, whose loads come while fg_in already
        # offers the header of the next frame's first row
        slice_id = 2
        loaded = [make_frame(stimulus, 1, 0, 31, 41, 16, grain_params(stimulus)),
                  make_frame(stimulus, 4, 0, 35, 102, 16, grain_params(stimulus, overlap_flag=1)),
                  make_frame(stimulus, 5, 1, 48, 64, 16, grain_params(stimulus)),
                  make_frame(stimulus, 3, 2, 65, 106, 16, grain_params(stimulus, overlap_flag=0))]
        assert [bool(ports.slice_bands(slice_id, frame.height)) for frame in loaded] == [False, True, False, True]
        return slice_id, loaded, []

    return cases


def case_seed(name):
    seed = 0
    for character in name:
        seed = (seed * 131 + ord(character)) & 0xFFFFFFFF
    return seed


def main():
    parser = argparse.ArgumentParser(description="write the test vectors of tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()

    tops = top_cases()
    slices = slice_cases()
    names = args.names or list(tops) + list(slices)
    for name in names:
        stimulus = Stimulus(case_seed(name))
        if name in tops:
            frames, display, cdef_mode, fin_mode, *given_bases = tops[name](stimulus)
            meta = write_top_case(name, frames, display, cdef_mode, fin_mode, args.out, *given_bases)
        elif name in slices:
            meta = write_slice_case(name, args.out, *slices[name](stimulus))
        else:
            sys.exit("unknown case %s" % name)
        print(name, " ".join(str(v) for v in meta[:7]))


if __name__ == "__main__":
    main()
