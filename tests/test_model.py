import filecmp
import re
import subprocess
import sys
import tempfile
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import film_grain
import ports
import superres
from gaussian import GAUSSIAN_TABLE, generated_table

CASES = ROOT / "tests" / "cases"


def lfsr_bits(seed, count):
    # the same register as a bit stream: s[n+16] = s[n] ^ s[n+1] ^ s[n+3] ^ s[n+12]
    stream = [(seed >> i) & 1 for i in range(16)]
    while len(stream) < count + 16:
        n = len(stream) - 16
        stream.append(stream[n] ^ stream[n + 1] ^ stream[n + 3] ^ stream[n + 12])
    return stream


def test_random_number_sequence():
    rng = film_grain.RandomNumber(1)
    assert [rng.get(8) for _ in range(5)] == [128, 64, 32, 16, 136]

    for seed in (0x0001, 0xB524, 0x49D8, 0xFFFF):
        stream = lfsr_bits(seed, 200)
        rng = film_grain.RandomNumber(seed)
        for n in range(1, 200):
            bits = 11 if n % 3 else 8
            expected = 0
            for b in range(bits):
                expected = (expected << 1) | stream[n + 15 - b]
            assert rng.get(bits) == expected
            # each call shifts the register once, whatever it returns
            assert rng.register == sum(stream[n + i] << i for i in range(16))


def test_stripe_seeds():
    assert film_grain.stripe_seed(0, 0) == 0xB269
    assert film_grain.stripe_seed(0, 1) == 0xD716
    assert film_grain.stripe_seed(0xFFFF, 0) == 0xFFFF ^ 0xB269


def test_filter_phases_sum_to_128():
    assert len(superres.UPSCALE_FILTER) == 64
    for taps in superres.UPSCALE_FILTER:
        assert sum(taps) == 128


def test_upscale_constant_row_stays_constant():
    for denominator in range(9, 17):
        for upscaled_width in (64, 101, 160):
            frame_width = superres.downscaled_width(upscaled_width, denominator)
            for plane in (0, 1):
                length = superres.cdef_row_length(frame_width, plane)
                for value in (0, 517, 1023):
                    out = superres.upscale_plane_row([value] * length, frame_width, upscaled_width, plane)
                    assert out == [value] * superres.upscaled_row_length(upscaled_width, plane)


def test_step_x_for_every_denominator():
    expected_luma = {9: 14564, 10: 13107, 11: 11915, 12: 10923, 13: 10082, 14: 9363, 15: 8738, 16: 8192}
    for denominator, step in expected_luma.items():
        frame_width = superres.downscaled_width(7680, denominator)
        assert frame_width == (7680 * 8 + denominator // 2) // denominator
        step_x, _ = superres.plane_step_and_subpel(frame_width, 7680, 0)
        assert step_x == step
        for plane in (0, 1):
            down, up = superres.plane_widths(frame_width, 7680, plane)
            step_x, _ = superres.plane_step_and_subpel(frame_width, 7680, plane)
            exact = Fraction(down * 16384, up)
            assert abs(step_x - exact) <= Fraction(1, 2)
            assert step_x < 16384


def test_initial_subpel_x():
    # at 2:1 output sample 0 sits at input -1/4, so -4096 + 128 modulo 2^14
    assert superres.step_and_subpel(3840, 7680) == (8192, 12417)
    assert superres.step_and_subpel(50, 100) == (8192, 12417)
    # without super-resolution the slot gets one sample a step
    assert superres.step_and_subpel(70, 70) == (16384, 128)
    # for 6827 to 7680 the first term truncates toward zero and err / 2 adds back
    down, up = 6827, 7680
    err = up * 14564 - (down << 14)
    assert err == -2048
    assert (-(853 << 13) + 3840) / 7680 > -910
    assert superres.step_and_subpel(down, up) == (14564, -909 + 128 + 1024)


def test_right_edge_reads_past_frame_width():
    frame_width = superres.downscaled_width(7680, 9)
    assert frame_width == 6827
    assert superres.mi_cols(frame_width) == 1708
    assert superres.cdef_row_length(frame_width, 0) == 6832
    assert superres.cdef_row_length(frame_width, 1) == 3416

    step_x, subpel_x = superres.plane_step_and_subpel(frame_width, 7680, 0)
    taps = {x: dict(superres.filter_taps(x, step_x, subpel_x, 6831)) for x in (7677, 7678)}
    assert taps[7677][6827] == -1
    assert taps[7678][6827] == 2

    step_x, subpel_x = superres.plane_step_and_subpel(frame_width, 7680, 1)
    for x in range(3836, 3840):
        columns = {sample for sample, weight in superres.filter_taps(x, step_x, subpel_x, 3415) if weight}
        assert columns & {3414, 3415}

    # a row clamped at FrameWidth - 1 gives another result there
    row = [500] * 6832
    row[6827] = 1000
    full = superres.upscale_plane_row(row, frame_width, 7680, 0)
    clamped = superres.upscale_row(row[:6827], step_x=14564, initial_subpel_x=243, out_width=7680)
    assert full[7677] != clamped[7677]


def test_chroma_and_luma_blend():
    assert film_grain.blend_chroma(100, -100) == 3
    assert film_grain.blend_luma(100, -100, True) == 31
    assert film_grain.blend_luma(100, -100, False) == -31
    assert film_grain.blend_luma(511, 511, True) == 511
    assert film_grain.blend_chroma(-512, -512) == -512


def test_scaling_lookup_and_interpolation():
    params = film_grain.GrainParams(num_y_points=3)
    params.point_y_value[:3] = [16, 128, 255]
    params.point_y_scaling[:3] = [20, 100, 60]
    lut = film_grain.scaling_lookup(params, 0)
    assert lut[:17] == [20] * 17
    assert lut[128] == 100 and lut[255] == 60
    assert lut[72] == 60
    assert film_grain.segment_delta(16, 20, 128, 100) == 80 * 585
    assert lut[73] == 61
    assert film_grain.scale_lut(lut, 4 * 72 + 1) == 60
    assert film_grain.scale_lut(lut, 4 * 72 + 2) == 61
    assert film_grain.scale_lut(lut, 1023) == 60
    assert film_grain.scale_lut(lut, 1020) == 60
    assert film_grain.scaling_lookup(film_grain.GrainParams(), 1) == [0] * 256

    params.chroma_scaling_from_luma = 1
    assert film_grain.scaling_lookup(params, 2) == lut


def test_grain_templates():
    params = film_grain.GrainParams(grain_seed=0x1234, num_y_points=1, num_cb_points=1, num_cr_points=1,
                                    ar_coeff_lag=0)
    luma, cb, cr = film_grain.generate_grain(params, GAUSSIAN_TABLE)
    rng = film_grain.RandomNumber(0x1234)
    white = film_grain.white_noise(rng, GAUSSIAN_TABLE, True, 82, 73, 2)
    assert luma[0] == white[0]
    assert luma[40][40] == film_grain.clip3(-512, 511, white[40][40])
    assert len(cb) == 38 and len(cb[0]) == 44

    params.num_y_points = 0
    params.num_cb_points = 0
    params.num_cr_points = 0
    params.ar_coeff_lag = 3
    params.ar_coeffs_y_plus_128 = [255] * 24
    luma, cb, cr = film_grain.generate_grain(params, GAUSSIAN_TABLE)
    assert all(v == 0 for row in luma + cb + cr for v in row)


def test_film_grain_bypass_and_restricted_clip():
    width, height = 9, 5
    luma = [[(37 * x + 11 * y) % 1024 for x in range(width)] for y in range(height)]
    chroma = [[1023 if (x + y) % 2 else 0 for x in range(5)] for y in range(3)]
    planes = (luma, chroma, chroma)

    off = film_grain.GrainParams(apply_grain=0, num_y_points=2)
    off.point_y_value[:2] = [0, 255]
    off.point_y_scaling[:2] = [255, 255]
    assert film_grain.film_grain(off, GAUSSIAN_TABLE, planes, width, height) == tuple(planes)

    clip = film_grain.GrainParams(num_y_points=0, chroma_scaling_from_luma=1, clip_to_restricted_range=1)
    out_y, out_u, out_v = film_grain.film_grain(clip, GAUSSIAN_TABLE, planes, width, height)
    assert out_y == luma
    assert all(v in (64, 960) for row in out_u + out_v for v in row)


def test_final_row_layout():
    luma = [[100 + x for x in range(5)], [200 + x for x in range(5)]]
    cb = [[300 + x for x in range(3)]]
    cr = [[400 + x for x in range(3)]]
    assert ports.final_row((luma, cb, cr), 0, 5) == [100, 101, 300, 400, 102, 103, 301, 401, 104, 302, 402]
    assert ports.final_row((luma, cb, cr), 1, 5) == luma[1]
    assert ports.final_row_length(0, 5) == 11


def test_beats_and_transfers():
    beats = ports.row_beats(list(range(1, 11)), 0x2A)
    assert len(beats) == 2
    assert beats[0] == (0, 0x2A, sum((i + 1) << (16 * i) for i in range(8)))
    assert beats[1] == (1, 0x2A, 9 | (10 << 16))
    transfers = ports.slice_transfers([7, 8], [5, 6])
    assert transfers == [(1, 0, 7), (1, 0, 8), (0, 0, 5), (0, 1, 6)]


def package_struct_fields():
    text = (ROOT / "rtl" / "fgp_pkg.sv").read_text()
    body = re.search(r"typedef struct packed \{(.*?)\}\s*slice_params_t", text, re.S).group(1)
    fields = []
    for line in body.splitlines():
        match = re.match(r"\s*logic\s*((?:\[\d+:0\])*)\s*(\w+);", line)
        if not match:
            continue
        ranges = [int(n) + 1 for n in re.findall(r"\[(\d+):0\]", match.group(1))]
        if len(ranges) == 2:
            fields.append((match.group(2), ranges[1], ranges[0]))
        else:
            fields.append((match.group(2), ranges[0] if ranges else 1, 1))
    return tuple(fields)


def test_slice_params_layout():
    assert package_struct_fields() == ports.SLICE_PARAM_FIELDS

    grain = film_grain.GrainParams(grain_seed=0xBEEF, num_y_points=2, overlap_flag=1)
    grain.point_y_value[:2] = [10, 20]
    grain.point_y_scaling[:2] = [200, 0]
    frame = ports.Frame(slot=5, core=0, wm_base=0, frame_width=60, upscaled_width=101, height=70, grain=grain)
    words = ports.slice_param_words(frame)
    assert len(words) == 12
    packed = sum(word << (128 * k) for k, word in enumerate(words))
    assert packed & 0x7 == 5
    assert (packed >> 3) & 0x1FFF == 101
    assert (packed >> 16) & 0x1FFF == 70
    assert (packed >> 29) & 0xFFFF == 0xBEEF
    # y_slope[0] is the lowest element of its field
    fields = ports.unpack_fields(ports.SLICE_PARAM_FIELDS, packed)
    assert fields["y_slope"][0] == (-200 * 6554) & 0x1FFFFFF
    assert fields["y_value"][:2] == [10, 20]
    assert fields["overlap_flag"] == 1
    total = sum(width * count for _, width, count in ports.SLICE_PARAM_FIELDS)
    assert total == 1432
    y_slope_low = total - 2 * 9 * 25 - 13 * 25
    assert (packed >> y_slope_low) & 0x1FFFFFF == (-200 * 6554) & 0x1FFFFFF


def test_template_words():
    luma = [[(y * 82 + x) % 1024 - 512 for x in range(82)] for y in range(73)]
    words = ports.template_words(luma, 82, 7)
    assert len(words) == 511
    for y, x in ((0, 0), (5, 11), (5, 12), (72, 81)):
        k, i = divmod(x, 12)
        assert (words[7 * y + k] >> (10 * i)) & 0x3FF == luma[y][x] & 0x3FF
    assert words[6] >> 100 == 0
    chroma = [[-1] * 44 for _ in range(38)]
    words = ports.template_words(chroma, 44, 4)
    assert len(words) == 152
    assert words[3] == (1 << 80) - 1


def test_watermark_gate():
    distance = ports.watermark_distance(0x0005, 0xFFF0)
    assert distance == 21
    assert ports.cdef_released(distance, 0, 20)
    assert not ports.cdef_released(distance, 0, 21)
    assert ports.cdef_released(distance, 1, 9)
    assert not ports.cdef_released(distance, 1, 10)
    assert ports.final_released(distance, 19)
    assert not ports.final_released(distance, 20)
    assert not ports.final_released(distance, 21)
    assert ports.slot_decoded(70, 70)
    assert not ports.slot_decoded(69, 70)
    assert not ports.slot_decoded(ports.watermark_distance(0x0000, 0x0001), 70)


def test_signed_distance():
    assert ports.watermark_distance(0x0000, 0x0001) == -1
    assert ports.watermark_distance(0x7FFF, 0x0000) == 32767
    assert ports.watermark_distance(0x8000, 0x0000) == -32768
    # the largest lead: a base 32,767 ahead reads as not started, one 32,769 ahead as long done
    assert ports.watermark_distance(0x1000, 0x1000 + 32767) == -32767
    assert ports.watermark_distance(0x1000, 0x1000 + 32769) == 32767
    # an unsigned test of D - H below 2^15 took this negative distance for a finished frame
    far = ports.watermark_distance(0x8100, 0x0000)
    assert far < 0 and ((0x8100 - 1080) & 0xFFFF) < 0x8000
    assert not ports.slot_decoded(far, 1080)
    assert not ports.slot_restored(far, 1080)
    assert not ports.cdef_released(far, 0, 0)
    assert not ports.cdef_released(far, 1, 0)
    assert not ports.final_released(far, 0)
    assert not ports.final_released(far, 1)
    assert ports.slot_restored(32767, 8191)


def test_two_counts_gate_their_own_streams():
    grain = film_grain.GrainParams()
    frame = ports.Frame(slot=1, core=3, wm_base=0xFFF8, frame_width=64, upscaled_width=64, height=40,
                        grain=grain, wm_final_base=0x0100)
    # the cdef count is 12 rows in, the final count 3 rows in
    cdef_count = 0x0004
    final_count = 0x0103
    assert ports.cdef_head_passes(cdef_count, frame, False, 0, 11)
    assert not ports.cdef_head_passes(cdef_count, frame, False, 0, 12)
    assert ports.cdef_head_passes(cdef_count, frame, False, 2, 5)
    assert not ports.cdef_head_passes(cdef_count, frame, False, 2, 6)
    assert ports.final_head_passes(final_count, frame, False, 1)
    assert not ports.final_head_passes(final_count, frame, False, 2)
    assert not ports.final_head_passes(final_count, frame, False, 3)
    # the final count is read against wm_final_base, so the cdef count would hold every final row
    assert not ports.final_head_passes(cdef_count, frame, False, 1)
    assert not ports.final_head_passes(0x00FF, frame, False, 0)
    assert ports.final_head_passes(0x00FF, frame, True, 39)
    assert ports.cdef_head_passes(0x0000, frame, True, 1, 19)
    assert ports.beat_discarded(True, False)
    assert not ports.beat_discarded(True, True)
    assert not ports.beat_discarded(False, False)


def test_parameter_set_and_axi_writes():
    grain = film_grain.GrainParams(grain_seed=0x1234, cb_offset=0x1FF, overlap_flag=1, ar_coeff_lag=3,
                                   grain_scale_shift=2, grain_scaling_minus_8=1, ar_coeff_shift_minus_6=3)
    frame = ports.Frame(slot=3, core=2, wm_base=0xABCD, frame_width=90, upscaled_width=101, height=70, grain=grain)
    data = ports.parameter_set_bytes(frame)
    assert data[0:6] == bytes([90, 0, 101, 0, 70, 0])
    assert data[8] == 0b00111
    assert data[9] == 2 and data[10:12] == bytes([0xCD, 0xAB]) and data[12:14] == bytes([0x34, 0x12])
    assert data[14] == 1 | (3 << 2) | (3 << 4) | (2 << 6)
    assert data[0x18:0x1A] == bytes([0xFF, 0x01])
    assert data[0x1C:0x1E] == bytes([0xCD, 0xAB])
    writes = ports.parameter_writes(frame)
    assert writes[0] == (0x1300, 0x0065005A)
    assert writes[1] == (0x1304, 0x00000046)
    assert writes[2] == (0x1308, 0xABCD0207)
    assert writes[7] == (0x131C, 0x0000ABCD)
    frame.wm_final_base = 0x1234
    assert ports.parameter_writes(frame)[7] == (0x131C, 0x00001234)

    table = [0] * 2048
    table[0], table[1], table[7] = -1, 2047, -2048
    writes = ports.gaussian_writes(table)
    assert len(writes) == 1024
    assert writes[0] == (0x2000, 0x07FF0FFF)
    assert writes[3] == (0x200C, 0x08000000)


def test_gaussian_table():
    assert len(GAUSSIAN_TABLE) == 2048
    assert min(GAUSSIAN_TABLE) == -2048 and max(GAUSSIAN_TABLE) == 2047
    mean = sum(GAUSSIAN_TABLE) / 2048
    sigma = (sum(v * v for v in GAUSSIAN_TABLE) / 2048 - mean * mean) ** 0.5
    assert abs(mean) < 8 and 500 < sigma < 700
    assert tuple(generated_table()) == GAUSSIAN_TABLE
    # stratified, so roughly 68 % fall within one sigma
    assert 0.6 < sum(abs(v) < sigma for v in GAUSSIAN_TABLE) / 2048 < 0.76


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def vector_cases():
    # the other folders hold bad inputs of the flow's own checks
    return [d for d in sorted(CASES.iterdir()) if d.is_dir() and (d / "meta.hex").exists()]


def test_committed_cases():
    top = [d for d in vector_cases() if not d.name.startswith("slice_")]
    slices = [d for d in vector_cases() if d.name.startswith("slice_")]
    assert top and slices
    top_files = (("axil.hex", 12), ("cdef.hex", 37), ("fin.hex", 37), ("up_exp.hex", 37), ("fg_exp.hex", 37))
    for case in top:
        meta = read_hex(case / "meta.hex")
        for (name, digits), count in zip(top_files, meta):
            lines = (case / name).read_text().split()
            assert len(lines) == count and all(len(line) == digits for line in lines), (case, name)
        for name in ("cdef.hex", "fin.hex", "up_exp.hex", "fg_exp.hex"):
            beats = read_hex(case / name)
            assert not beats or beats[-1] >> 146 == 1, (case, name)
    slice_files = (("bc.hex", 35), ("sr_in.hex", 9), ("fg_in.hex", 9), ("sr_out_exp.hex", 9),
                   ("fg_out_exp.hex", 9))
    for case in slices:
        meta = read_hex(case / "meta.hex")
        assert meta[0] == ports.BC_TRANSFERS * meta[6]
        for (name, digits), count in zip(slice_files, meta):
            lines = (case / name).read_text().split()
            assert len(lines) == count and all(len(line) == digits for line in lines), (case, name)


def test_cases_match_generator():
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", scratch],
                       check=True, capture_output=True)
        written = sorted(p.name for p in Path(scratch).iterdir())
        committed = sorted(d.name for d in vector_cases())
        assert written == committed
        for name in written:
            files = sorted(f.name for f in (Path(scratch) / name).iterdir())
            assert files == sorted(f.name for f in (CASES / name).iterdir()), name
            _, mismatch, errors = filecmp.cmpfiles(Path(scratch) / name, CASES / name, files, shallow=False)
            assert not mismatch and not errors, (name, mismatch, errors)


if __name__ == "__main__":
    failures = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except Exception as error:
                failures += 1
                print("FAIL", name, repr(error))
    sys.exit(1 if failures else 0)
