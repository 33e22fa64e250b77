# ----------------------------------------------------------------------------
# check.py
# Self-checks of the reference model
# ----------------------------------------------------------------------------

import cmath
import math
import random
import shutil
import tempfile
from fractions import Fraction
from pathlib import Path

from . import detect, numerics, stream, vectors
from .fft import POINTS, fft16, window
from .numerics import HANN, LAG, RECIP, TWIDDLE, WidthError, rhe

SEED = 7331


# ----------------------------------------------------------------------------
# Rounding and tables
# ----------------------------------------------------------------------------

def check_rounding(rounding):
    failures = []
    rng = random.Random(SEED)
    values = [(v, s) for v in range(-40, 41) for s in range(1, 5)]
    values += [(rng.randrange(-1 << 60, 1 << 60), rng.randrange(1, 45)) for _ in range(4000)]
    values += [((2 * rng.randrange(-1 << 30, 1 << 30) + 1) << (s - 1), s) for s in range(1, 40) for _ in range(20)]
    for value, shift in values:
        expected = round(Fraction(value, 1 << shift))
        if rounding(value, shift) != expected:
            failures.append(f"rounding of {value} / 2^{shift} gives {rounding(value, shift)}, not {expected}")
    return failures[:5]


def check_ties(values):
    return [f"{value!r} lies on a rounding tie" for value in values
            if abs(value - math.floor(value) - 0.5) < numerics.TIE_MARGIN]


def coefficient_doubles():
    values = [16384 * (1 - math.cos(2 * math.pi * n / 16)) for n in range(16)]
    for k in range(16):
        values += [16384 * math.cos(2 * math.pi * k / 16), 16384 * math.sin(2 * math.pi * k / 16)]
    values += [(1 << 24) / n for n in range(1, 129)]
    return values


def check_tables(hann, twiddle, lag, recip):
    failures = []
    if hann[0] != 0 or hann[8] != 32768 or hann[4] != 16384:
        failures.append("Hann end points or quarter point wrong")
    for n in range(16):
        if not numerics.unsigned_fits(hann[n], 16):
            failures.append(f"w[{n}] = {hann[n]} leaves 16 bits")
        if hann[n] != hann[(16 - n) % 16]:
            failures.append(f"w[{n}] is not symmetric")
        if hann[n] + hann[(n + 8) % 16] != 32768:
            failures.append(f"w[{n}] + w[{n + 8}] differs from 32768")
        exact = 16384 * (1 - math.cos(2 * math.pi * n / 16))
        if abs(hann[n] - exact) > 0.5:
            failures.append(f"w[{n}] = {hann[n]} is not the nearest integer to {exact}")

    for k, (real, imaginary) in enumerate(twiddle):
        angle = 2 * math.pi * k / 16
        if abs(real - 16384 * math.cos(angle)) > 0.5 or abs(imaginary + 16384 * math.sin(angle)) > 0.5:
            failures.append(f"twiddle W16^{k} = {real}, {imaginary} is not rounded from exp(-j*2*pi*{k}/16)")
        if not (numerics.signed_fits(real, 16) and numerics.signed_fits(imaginary, 16)):
            failures.append(f"twiddle W16^{k} leaves 16 bits")
        if abs(real * real + imaginary * imaginary - (1 << 28)) > 2 * 16384:
            failures.append(f"twiddle W16^{k} modulus is off")

    for k, (real, imaginary) in enumerate(lag):
        angle = 2 * math.pi * k / 16
        if abs(real - 16384 * math.cos(angle)) > 0.5 or abs(imaginary - 16384 * math.sin(angle)) > 0.5:
            failures.append(f"lag coefficient c({k}) = {real}, {imaginary} is not rounded from exp(j*2*pi*{k}/16)")

    for n in range(1, 129):
        if abs(Fraction(recip[n]) - Fraction(1 << 24, n)) > Fraction(1, 2):
            failures.append(f"recip[{n}] = {recip[n]} is not the nearest integer to 2^24 / {n}")
        if not numerics.unsigned_fits(recip[n], 25):
            failures.append(f"recip[{n}] leaves 25 bits")
    return failures


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

# Stages 1 and 2 use exact twiddles. Stages 3 and 4 each add at most half
# of the twiddle error on a modulus below 46,400, and every stage rounds each
# component by at most one half.
TWIDDLE_ERROR = math.hypot(0.5, 0.5) / 16384
FFT_ERROR_BOUND = 4 * math.hypot(0.5, 0.5) + 2 * 46400 * TWIDDLE_ERROR / 2 + 0.01
MODULUS_BOUND = 46400


def check_frames():
    rng = random.Random(SEED)
    frames = [
        [(-32768, -32768)] * 16,
        [(32767, 32767)] * 16,
        [(32767, -32768)] * 16,
        [(-32768, -32768) if n == 8 else (0, 0) for n in range(16)],
        [(32767, 32767) if n % 2 else (-32768, -32768) for n in range(16)],
    ]
    for k in range(16):
        for phase in (0, math.pi / 4):
            frames.append([(max(-32768, min(32767, round(46341 * math.cos(2 * math.pi * k * n / 16 + phase)))),
                            max(-32768, min(32767, round(46341 * math.sin(2 * math.pi * k * n / 16 + phase)))))
                           for n in range(16)])
    for _ in range(3000):
        frames.append([(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(16)])
    for _ in range(500):
        frames.append([rng.choice([(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]) for _ in range(16)])
    return frames


def check_fft(twiddles=TWIDDLE, rounding=rhe):
    failures = []
    worst = 0.0
    largest = 0
    for frame in check_frames():
        windowed = window(frame)
        for n, (real, imaginary) in enumerate(windowed):
            exact = complex(frame[n][0], frame[n][1]) * HANN[n] / 16384
            if abs(real - exact.real) > 0.5 or abs(imaginary - exact.imag) > 0.5:
                failures.append(f"windowed sample {n} of {frame[n]} is {real}, {imaginary}")
        stages = []
        try:
            bins = fft16(windowed, twiddles=twiddles, rounding=rounding, stages=stages)
        except WidthError as error:
            failures.append(str(error))
            continue
        for level in stages[2:]:
            for value in level:
                largest = max(largest, abs(complex(*value)))
        for k in range(POINTS):
            exact = sum(complex(*windowed[n]) * cmath.exp(-2j * math.pi * k * n / 16) for n in range(16)) / 16
            error = abs(complex(*bins[k]) - exact)
            worst = max(worst, error)
            if error > FFT_ERROR_BOUND:
                failures.append(f"bin {k} of {frame[:2]}... is off by {error:.2f}")
        if len(failures) > 5:
            break
    if largest >= MODULUS_BOUND:
        failures.append(f"an FFT datum reaches modulus {largest:.1f}")
    return failures[:5], {"fft_error": worst, "fft_modulus": largest}


def check_power_bound():
    largest = 0
    for frame in check_frames():
        for value in fft16(window(frame)):
            largest = max(largest, rhe(value[0] ** 2 + value[1] ** 2, 2))
    failures = [] if largest < 1 << 30 else [f"a power reaches {largest}"]
    return failures, {"power": largest}


# ----------------------------------------------------------------------------
# Cluster rule
# ----------------------------------------------------------------------------

def empty_flags():
    return [[False] * detect.BINS for _ in range(detect.FRAMES)]


def cluster_patterns():
    # Every pattern of a 3 x 4 patch, at the frame edges and across the bin wrap
    for origin in ((0, 14), (3, 6), (5, 15)):
        for bits in range(1, 1 << 12):
            flags = empty_flags()
            for index in range(12):
                if bits >> index & 1:
                    flags[origin[0] + index // 4][(origin[1] + index % 4) % detect.BINS] = True
            yield flags
    rng = random.Random(SEED)
    for _ in range(3000):
        density = rng.choice([0.05, 0.1, 0.2, 0.3])
        yield [[rng.random() < density for _ in range(detect.BINS)] for _ in range(detect.FRAMES)]


def check_cluster_rule(pivot=detect.is_pivot):
    failures = []
    for flags in cluster_patterns():
        pivots = {(f, k) for f in range(detect.FRAMES) for k in range(detect.BINS) if pivot(flags, f, k)}
        big_cells = set()
        for cells in detect.clusters(flags):
            small = detect.fits_two_by_two(cells)
            has_pivot = any(cell in pivots for cell in cells)
            if not small:
                big_cells |= set(cells)
            if small == has_pivot:
                kind = "small cluster with" if small else "big cluster without"
                failures.append(f"{kind} a pivot: {sorted(cells)}")
        masked = detect.frame_mask(flags, True, pivot)
        for f in range(detect.FRAMES):
            holds_big = any((f, k) in big_cells for k in range(detect.BINS))
            if masked[f] and not holds_big:
                failures.append(f"frame {f} masked without a cell of a big cluster")
        if big_cells and not any(masked):
            failures.append("a big cluster masks no frame")
        if len(failures) > 5:
            break
    return failures[:5]


def pivot_without_wrap(flags, f, k):
    def at(frame, bin_):
        return 0 <= frame < detect.FRAMES and 0 <= bin_ < detect.BINS and flags[frame][bin_]

    def row(frame):
        return at(frame, k - 1) or at(frame, k) or at(frame, k + 1)

    def column(bin_):
        return at(f - 1, bin_) or at(f, bin_) or at(f + 1, bin_)

    return flags[f][k] and ((row(f - 1) and row(f + 1)) or (column(k - 1) and column(k + 1)))


# ----------------------------------------------------------------------------
# Record fields
# ----------------------------------------------------------------------------

def check_saturation(fields=detect.moment_fields, recip=RECIP):
    failures = []
    extremes = [(0, LAG[0]), (8, LAG[8]), (4, LAG[4]), (12, LAG[12])]

    # Within the cell range that the FFT can produce no field clips
    for cell in ((1 << 31) - 1, (1 << 30) - 1):
        for n in range(1, 129):
            for _, (c, d) in extremes:
                result = fields(n * cell, n * cell * c, n * cell * d, n, recip)
                if result["power_sat"] or result["lag_sat"]:
                    failures.append(f"a field clips with {n} cells of {cell}")

    # At full 32-bit cells the power clips only where recip[n] rounded up
    cell = (1 << 32) - 1
    for n in range(1, 129):
        result = fields(n * cell, 0, 0, n, recip)
        if result["power_sat"] != (n * recip[n] > 1 << 24):
            failures.append(f"power clipping at n = {n} does not follow the rounding of recip[{n}]")
    return failures[:5]


def check_empty():
    tile = [[0] * detect.BINS for _ in range(detect.FRAMES)]
    kept = [[False] * detect.BINS for _ in range(detect.FRAMES)]
    result = detect.moment_fields(*detect.accumulate(tile, kept))
    if result != {"power": 0, "lag_re": 0, "lag_im": 0, "power_sat": False, "lag_sat": False, "empty": True}:
        return [f"an empty dwell gives {result}"]
    return []


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

def beats_of(count, user, last_at, start=0):
    return [((start + n) & 0xFFFF, user if n == 0 else 0xFFFF, n == last_at) for n in range(count)]


def check_dwells(split=stream.split_dwells):
    failures = []
    beats = []
    beats += beats_of(128, 0x1001, 127, 1)
    beats += beats_of(41, 0x2002, 40, 2)
    beats += beats_of(1, 0x3003, 0, 3)
    beats += beats_of(128, 0x4004, -1, 4) + beats_of(5, 0x9999, 4, 500)
    beats += beats_of(128, 0x5005, -1, 5) + beats_of(1, 0x9999, 0, 600)
    beats += beats_of(128, 0x6006, 127, 6)
    dwells = split(beats)

    expected = [
        (0x1, 0x001, False, False, list(range(1, 129))),
        (0x2, 0x002, True, False, list(range(2, 43)) + [0] * 87),
        (0x3, 0x003, True, False, [3] + [0] * 127),
        (0x4, 0x004, False, True, list(range(4, 132))),
        (0x5, 0x005, False, True, list(range(5, 133))),
        (0x6, 0x006, False, False, list(range(6, 134))),
    ]
    if len(dwells) != len(expected):
        return [f"{len(dwells)} dwells found, not {len(expected)}"]
    for index, (dwell, (channel, gate, short, long, samples)) in enumerate(zip(dwells, expected)):
        found = (dwell.channel, dwell.gate, dwell.short, dwell.long, dwell.samples)
        if found != (channel, gate, short, long, samples):
            failures.append(f"dwell {index} splits as channel {dwell.channel} gate {dwell.gate} "
                            f"short {dwell.short} long {dwell.long}")
    return failures


def split_without_discard(beats):
    dwells = []
    samples = []
    user = 0
    for tdata, tuser, tlast in beats:
        if not samples:
            user = tuser
        samples.append(tdata)
        if tlast or len(samples) == stream.PULSES:
            dwell = stream.Dwell(samples + [0] * (stream.PULSES - len(samples)), user >> 12, user & 0xFFF)
            dwell.short = bool(tlast) and len(samples) < stream.PULSES
            dwell.long = not tlast
            dwells.append(dwell)
            samples = []
    return dwells


def check_packing(pack=stream.pack_record):
    failures = []
    rng = random.Random(SEED)
    for _ in range(500):
        fields = {"power": rng.randrange(1 << 32), "lag_re": rng.randrange(-1 << 31, 1 << 31),
                  "lag_im": rng.randrange(-1 << 31, 1 << 31)}
        status = {name: rng.random() < 0.5 for name in stream.STATUS_BITS}
        channel = rng.randrange(16)
        gate = rng.randrange(4096)
        count = rng.randrange(129)
        record = pack(fields, status, channel, gate, count)
        fields_found = stream.unpack_record(record)
        expected = dict(fields, count=count, status=status, channel=channel, gate=gate)
        if fields_found != expected or record >> 128:
            failures.append(f"record {record:032x} does not unpack to its fields")
    single = pack({"power": 0, "lag_re": 0, "lag_im": -1}, {"new_config": True}, 0x3, 0xABC, 128)
    if single != 0xABC3_8080_FFFFFFFF_00000000_00000000:
        failures.append(f"record layout gives {single:032x}")
    return failures[:5]


def pack_swapped(fields, status, channel, gate, count):
    record = stream.pack_record(fields, status, 0, 0, count)
    return record | gate << 112 | channel << 124


def check_stream_records():
    # Records of a whole stream agree with the dwell-by-dwell model and the
    # configuration fields reach the detector.
    failures = []
    rng = random.Random(SEED)
    beats = vectors.workload_beats(rng, 6)
    for word in (0x70A0, 0x60A0, 0x10A0, 0x7000, 0x7FFF):
        records = stream.run_stream(beats, word)
        config = stream.Config.from_word(word)
        for index, dwell in enumerate(stream.split_dwells(beats)):
            result = stream.process_dwell(dwell, config, new_config=index == 0)
            if result.record != records[index]:
                failures.append(f"record {index} under {word:#06x} differs")
            fields = stream.unpack_record(records[index])
            if not config.excise and fields["count"] != 128:
                failures.append(f"excision off keeps {fields['count']} cells")
            if config.threshold == 0 and fields["status"]["flagged"] != any(any(line) for line in result.tile):
                failures.append("K = 0 does not flag every cell with power")
    return failures


# ----------------------------------------------------------------------------
# Generated vectors
# ----------------------------------------------------------------------------

def check_vector_compare(scratch):
    # The comparison must notice one changed line of a committed file
    directory = Path(tempfile.mkdtemp(dir=scratch))
    try:
        shutil.copy(vectors.CASES / "cases.toml", directory / "cases.toml")
        vectors.write(directory)
        clean = vectors.compare(directory)
        path = directory / "clutter" / "records.hex"
        lines = path.read_text().splitlines()
        lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
        path.write_text("\n".join(lines) + "\n")
        changed = vectors.compare(directory)

        # A case that asks for a long dwell it lacks must fail its coverage
        cases = (directory / "cases.toml").read_text()
        cases = cases.replace("require = { unflagged = 1,", "require = { long = 1, unflagged = 1,", 1)
        (directory / "cases.toml").write_text(cases)
        short_of_coverage = vectors.check_coverage(directory)
    finally:
        shutil.rmtree(directory)
    failures = [f"freshly written vectors differ: {clean}"] if clean else []
    return failures, changed, short_of_coverage


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def corrupted_twiddles():
    table = list(TWIDDLE)
    table[3] = (table[3][0], -table[3][1])
    return table


def corrupted_hann():
    table = list(HANN)
    table[5] += 1
    return table


def half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def run(scratch):
    results = []

    def record(name, failures, should_fail=False):
        passed = bool(failures) if should_fail else not failures
        results.append((name, passed, failures))

    record("rounding half to even", check_rounding(rhe))
    record("rounding check rejects half up", check_rounding(half_up), should_fail=True)
    record("no coefficient on a tie", check_ties(coefficient_doubles()))
    record("tie check rejects 2.5", check_ties([2.5, 7.0]), should_fail=True)
    record("coefficient tables", check_tables(HANN, TWIDDLE, LAG, RECIP))
    record("table check rejects a wrong w[5]", check_tables(corrupted_hann(), TWIDDLE, LAG, RECIP), should_fail=True)
    record("table check rejects a wrong W16^3", check_tables(HANN, corrupted_twiddles(), LAG, RECIP), should_fail=True)

    failures, figures = check_fft()
    record(f"FFT against the DFT (worst {figures['fft_error']:.3f}, bound {FFT_ERROR_BOUND:.3f}, "
           f"largest modulus {figures['fft_modulus']:.1f})", failures)
    failures, _ = check_fft(twiddles=corrupted_twiddles())
    record("FFT check rejects a wrong W16^3", failures, should_fail=True)
    failures, figures = check_power_bound()
    record(f"bin power below 2^30 (largest {figures['power']})", failures)

    record("cluster rule, pivots and frame masks", check_cluster_rule())
    record("cluster check rejects pivots without the bin wrap", check_cluster_rule(pivot_without_wrap), should_fail=True)

    record("saturation only through recip rounding", check_saturation())
    record("saturation check rejects a lag shift of 38",
           check_saturation(lambda *args: detect.moment_fields(*args, lag_shift=38)), should_fail=True)
    record("empty dwell", check_empty())

    record("malformed dwells and tags", check_dwells())
    record("dwell check rejects a split without discard", check_dwells(split_without_discard), should_fail=True)
    record("record layout", check_packing())
    record("layout check rejects swapped channel and gate", check_packing(pack_swapped), should_fail=True)
    record("stream against dwell model and configuration", check_stream_records())

    failures, changed, short_of_coverage = check_vector_compare(scratch)
    record("fresh vectors equal their generator", failures)
    record("vector comparison rejects a changed record", changed, should_fail=True)
    record("coverage check rejects a missing long dwell", short_of_coverage, should_fail=True)
    return results
