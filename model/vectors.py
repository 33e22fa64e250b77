# ----------------------------------------------------------------------------
# vectors.py
# Test vector generator for tests/cases
# ----------------------------------------------------------------------------

import cmath
import math
import random
import tomllib
from pathlib import Path

from . import detect
from .fft import fft16, join_sample, window
from .numerics import HANN, to_unsigned
from .schedule import LOAD_ORDER
from .stream import DEFAULT_CONFIG, PULSES, Config, power_tile, process_dwell, run_stream, split_dwells

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Windowed response of a tone half a bin away from the bin centre
HALF_BIN_GAIN = abs(sum(HANN[n] / 16384 * cmath.exp(2j * math.pi * 0.5 * n / 16) for n in range(16))) / 16


# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------

def quantize(signal):
    samples = []
    for value in signal:
        real = max(-32768, min(32767, round(value.real)))
        imaginary = max(-32768, min(32767, round(value.imag)))
        samples.append(join_sample(real, imaginary))
    return samples


def noise(rng, sigma, length=PULSES):
    return [complex(rng.gauss(0, sigma), rng.gauss(0, sigma)) for _ in range(length)]


def weather(rng, amplitude, velocity, correlation):
    # First-order process around the mean Doppler velocity (in bins)
    rotation = correlation * cmath.exp(2j * math.pi * velocity / 16)
    drive = amplitude * math.sqrt(1 - correlation * correlation)
    value = complex(rng.gauss(0, amplitude), rng.gauss(0, amplitude))
    signal = []
    for _ in range(PULSES):
        value = value * rotation + complex(rng.gauss(0, drive), rng.gauss(0, drive))
        signal.append(value)
    return signal


def add_tone(signal, amplitude, frequency, start, length, phase=0.0):
    for n in range(start, min(start + length, PULSES)):
        signal[n] += amplitude * cmath.exp(1j * (2 * math.pi * frequency * n / 16 + phase))


def add_burst(rng, signal, sigma, start, length):
    for n in range(start, min(start + length, PULSES)):
        signal[n] += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))


def quiet_bin(rng, tile):
    levels = sorted(range(detect.BINS), key=lambda k: detect.background(tile, k))
    return rng.choice(levels[:8])


def tone_amplitude(tile, k, ratio, gain=1.0):
    # A tone of amplitude a at a bin centre gives P = a^2 / 4 in that bin
    target = ratio * max(detect.background(tile, k), 64)
    return min(2 * math.sqrt(target) / gain, 30000)


# ----------------------------------------------------------------------------
# Interference
# ----------------------------------------------------------------------------

def add_interference(rng, signal, kind):
    tile = power_tile(quantize(signal))
    k = quiet_bin(rng, tile)
    f = rng.randrange(detect.FRAMES)

    if kind == "spike":
        add_tone(signal, tone_amplitude(tile, k, rng.uniform(22, 32)), k, 16 * f, 16, rng.uniform(0, 6.3))
    elif kind == "spikes":
        for _ in range(3):
            k = quiet_bin(rng, tile)
            f = rng.randrange(detect.FRAMES)
            add_tone(signal, tone_amplitude(tile, k, rng.uniform(22, 32)), k, 16 * f, 16, rng.uniform(0, 6.3))
    elif kind == "burst":
        level = sorted(detect.background(tile, bin_) for bin_ in range(detect.BINS))[8]
        add_burst(rng, signal, min(math.sqrt(rng.uniform(60, 200) * max(level, 64) / 2), 9000), 16 * f, 16)
    elif kind == "impulse":
        # A single sample at the window's peak spreads evenly over all bins
        level = max(detect.background(tile, bin_) for bin_ in range(detect.BINS))
        amplitude = min(16 * math.sqrt(rng.uniform(60, 200) * max(level, 64)), 30000)
        signal[16 * f + 8] += amplitude * cmath.exp(1j * rng.uniform(0, 6.3))
    elif kind == "line":
        f = rng.randrange(detect.FRAMES - 2)
        add_tone(signal, tone_amplitude(tile, k, rng.uniform(30, 50)), k, 16 * f, 48, rng.uniform(0, 6.3))
    elif kind == "steady_line":
        add_tone(signal, tone_amplitude(tile, k, rng.uniform(100, 400)), k, 0, PULSES, rng.uniform(0, 6.3))
    elif kind == "square":
        f = rng.randrange(detect.FRAMES - 1)
        amplitude = tone_amplitude(tile, k, rng.uniform(22, 30), HALF_BIN_GAIN)
        add_tone(signal, amplitude, k + 0.5, 16 * f, 32, rng.uniform(0, 6.3))
    elif kind == "block":
        f = rng.randrange(detect.FRAMES - 2)
        add_tone(signal, tone_amplitude(tile, k, rng.uniform(150, 300)), k, 16 * f, 48, rng.uniform(0, 6.3))
    elif kind == "chirp":
        start = rng.randrange(detect.BINS)
        amplitude = tone_amplitude(tile, k, 80)
        for frame in range(detect.FRAMES):
            add_tone(signal, amplitude, start + frame, 16 * frame, 16, rng.uniform(0, 6.3))
    else:
        raise ValueError(f"unknown interference {kind}")


def scene(rng, kind=None):
    sigma = rng.uniform(20, 200)
    signal = noise(rng, sigma)
    if rng.random() < 0.85:
        amplitude = min(sigma * 10 ** rng.uniform(0, 1.2), 2500)
        other = weather(rng, amplitude, rng.uniform(0, 16), rng.uniform(0.85, 0.99))
        signal = [a + b for a, b in zip(signal, other)]
    if kind is not None:
        add_interference(rng, signal, kind)
    return signal


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def dwell_beats(samples, channel, gate, last_at=PULSES - 1, users=None):
    user = channel << 12 | gate
    beats = []
    for n, tdata in enumerate(samples):
        beats.append((tdata, user if users is None else users[n], n == last_at))
    return beats


def tag(rng, index):
    return index % 16, rng.randrange(4096)


INTERFERENCE = [None, "spike", "burst", "line", "square", "impulse", "block", "spikes", "steady_line", "chirp"]


def workload_beats(rng, dwells):
    beats = []
    for index in range(dwells):
        kind = INTERFERENCE[index % len(INTERFERENCE)] if index % 3 else None
        channel, gate = tag(rng, index)
        beats += dwell_beats(quantize(scene(rng, kind)), channel, gate)
    return beats


def clutter_beats(rng, dwells):
    signals = []
    for level in (20000, 30000, -32768):
        signals.append([complex(level, level)] * PULSES)
    signals.append([complex(32767, -32768)] * PULSES)
    for k in (1, 4, 8, 15):
        signal = [0j] * PULSES
        add_tone(signal, 32767, k, 0, PULSES)
        signals.append(signal)
    diagonal = [complex(32767, 32767) * (-1) ** n for n in range(PULSES)]
    signals.append(diagonal)
    signal = [0j] * PULSES
    add_tone(signal, 32767, 2.5, 0, PULSES)
    signals.append(signal)
    while len(signals) < dwells:
        signal = scene(rng)
        level = rng.uniform(15000, 28000)
        signals.append([value + complex(level, -level) for value in signal])

    beats = []
    for index, signal in enumerate(signals):
        channel, gate = tag(rng, index)
        beats += dwell_beats(quantize(signal), channel, gate)
    return beats


def masked_beats(rng, dwells):
    signals = []
    chirp = scene(rng)
    add_interference(rng, chirp, "chirp")
    signals.append(chirp)
    alternate = scene(rng)
    for f in range(0, detect.FRAMES, 2):
        add_burst(rng, alternate, 3000, 16 * f, 16)
    signals.append(alternate)
    signals.append([0j] * PULSES)
    signals.append([complex(1200, -800)] * PULSES)
    steady = [0j] * PULSES
    add_tone(steady, 5000, 3, 0, PULSES)
    signals.append(steady)
    while len(signals) < dwells:
        kind = "chirp" if len(signals) % 2 else "block"
        signals.append(scene(rng, kind))

    beats = []
    for index, signal in enumerate(signals):
        channel, gate = tag(rng, index)
        beats += dwell_beats(quantize(signal), channel, gate)
    return beats


def malformed_beats(rng):
    # (pulses sent, tlast at the end, extra samples after a long dwell)
    plan = [
        (128, True, 0),
        (41, True, 0),
        (128, True, 0),
        (1, True, 0),
        (127, True, 0),
        (128, False, 5),
        (128, False, 1),
        (16, True, 0),
        (128, False, 37),
        (17, True, 0),
        (2, True, 0),
        (128, False, 200),
        (128, True, 0),
        (96, True, 0),
        (128, True, 0),
    ]
    beats = []
    for index, (pulses, last, extra) in enumerate(plan):
        channel, gate = tag(rng, index)
        kind = rng.choice(INTERFERENCE)
        samples = quantize(scene(rng, kind))[:pulses]
        users = [channel << 12 | gate] + [rng.randrange(65536) for _ in range(pulses - 1)]
        beats += dwell_beats(samples, channel, gate, pulses - 1 if last else -1, users)
        if extra:
            tail = quantize(noise(rng, 500, extra))
            beats += [(tdata, rng.randrange(65536), n == extra - 1) for n, tdata in enumerate(tail)]
    return beats


def random_beats(rng, dwells):
    beats = []
    for index in range(dwells):
        scale = 2 ** rng.uniform(0, 15)
        signal = [complex(rng.uniform(-scale, scale), rng.uniform(-scale, scale)) for _ in range(PULSES)]
        for _ in range(rng.randrange(4)):
            f = rng.randrange(detect.FRAMES)
            span = rng.choice([16, 32, 48])
            add_tone(signal, rng.uniform(0, 32000), rng.uniform(0, 16), 16 * f, span, rng.uniform(0, 6.3))
        channel, gate = tag(rng, index)
        beats += dwell_beats(quantize(signal), channel, gate)
    return beats


def random_config(rng, excise):
    threshold = rng.randrange(0x010, 0x400)
    return threshold | excise << 12 | rng.randrange(2) << 13 | rng.randrange(2) << 14


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def load_cases(directory=CASES):
    with open(directory / "cases.toml", "rb") as handle:
        return tomllib.load(handle)


def build_case(case):
    rng = random.Random(case["seed"])
    kind = case["kind"]
    if kind == "workload":
        beats = workload_beats(rng, case["dwells"])
    elif kind == "clutter":
        beats = clutter_beats(rng, case["dwells"])
    elif kind == "masked":
        beats = masked_beats(rng, case["dwells"])
    elif kind == "malformed":
        beats = malformed_beats(rng)
    elif kind == "random":
        beats = random_beats(rng, case["dwells"])
    else:
        raise ValueError(f"unknown case kind {kind}")

    if kind == "random":
        config = random_config(rng, 1)
        config_alt = random_config(rng, 0)
    else:
        config = case.get("config", DEFAULT_CONFIG)
        config_alt = case.get("config_alt", config)

    files = {}
    records = run_stream(beats, config)
    files["input.hex"] = [f"{tlast << 48 | tuser << 32 | tdata:013x}" for tdata, tuser, tlast in beats]
    files["records.hex"] = [f"{record:032x}" for record in records]
    if config_alt != config:
        files["records_alt.hex"] = [f"{record:032x}" for record in run_stream(beats, config_alt)]
    files["info.hex"] = [f"{len(beats):08x}", f"{len(records):08x}", f"{config:08x}", f"{config_alt:08x}"]
    return files, beats, (config, config_alt)


def build_fft(settings):
    rng = random.Random(settings["seed"])
    frames = [
        [(-32768, -32768)] * 16,
        [(32767, 32767)] * 16,
        [(32767, -32768)] * 16,
        [(-32768, -32768) if n == 8 else (0, 0) for n in range(16)],
        [(32767, 32767) if n % 2 else (-32767, -32767) for n in range(16)],
        [(0, 0)] * 16,
    ]
    for k in (1, 3, 5, 7):
        frames.append([(round(32767 * math.cos(2 * math.pi * k * n / 16)), round(32767 * math.sin(2 * math.pi * k * n / 16)))
                       for n in range(16)])
    while len(frames) < settings["frames"]:
        frames.append([(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(16)])

    samples = []
    bins = []
    for frame in frames:
        samples += [f"{join_sample(*value):08x}" for value in frame]
        spectrum = fft16(window(frame))
        for address in LOAD_ORDER:
            real, imaginary = spectrum[address]
            bins.append(f"{to_unsigned(imaginary, 18) << 18 | to_unsigned(real, 18):09x}")
    return {"samples.hex": samples, "bins.hex": bins, "info.hex": [f"{len(frames):08x}"]}


def generate(directory=CASES):
    cases = load_cases(directory)
    outputs = {}
    for case in cases["case"]:
        files, _, _ = build_case(case)
        for name, lines in files.items():
            outputs[Path(case["name"]) / name] = lines
    for name, lines in build_fft(cases["fft"]).items():
        outputs[Path("fft") / name] = lines
    return outputs


def write(directory=CASES):
    outputs = generate(directory)
    for relative, lines in outputs.items():
        path = directory / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines) + "\n")
    return outputs


def compare(directory=CASES):
    differences = []
    outputs = generate(directory)
    for relative, lines in outputs.items():
        path = directory / relative
        if not path.exists():
            differences.append(f"{relative} missing")
        elif path.read_text() != "\n".join(lines) + "\n":
            differences.append(f"{relative} differs from the generator")
    names = {case["name"] for case in load_cases(directory)["case"]} | {"fft"}
    for path in sorted(directory.glob("*/*.hex")):
        if path.parent.name in names and path.relative_to(directory) not in outputs:
            differences.append(f"{path.relative_to(directory)} is not generated")
    return differences


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

def check_coverage(directory=CASES):
    failures = []
    for case in load_cases(directory)["case"]:
        _, beats, configs = build_case(case)
        for key, config in (("require", configs[0]), ("require_alt", configs[1])):
            figures = coverage(beats, config)
            for name, least in case.get(key, {}).items():
                if figures[name] < least:
                    failures.append(f"{case['name']} under {config:#06x} has {figures[name]} {name}, fewer than {least}")
    return failures


def coverage(beats, config):
    figures = {
        "dwells": 0, "unflagged": 0, "flagged": 0, "frame_masked": 0, "all_frames_masked": 0,
        "empty": 0, "short": 0, "long": 0,
        "single_cells": 0, "small_clusters_of_four": 0, "big_clusters": 0, "whole_frames": 0,
    }
    for dwell in split_dwells(beats):
        result = process_dwell(dwell, Config.from_word(config))
        figures["dwells"] += 1
        figures["unflagged"] += not result.status["flagged"]
        figures["all_frames_masked"] += Config.from_word(config).excise and all(result.frame_masked)
        for name in ("flagged", "frame_masked", "empty", "short", "long"):
            figures[name] += result.status[name]
        for cells in detect.clusters(result.flags):
            if len(cells) == 1:
                figures["single_cells"] += 1
            elif len(cells) == 4 and detect.fits_two_by_two(cells):
                figures["small_clusters_of_four"] += 1
            elif not detect.fits_two_by_two(cells):
                figures["big_clusters"] += 1
        figures["whole_frames"] += sum(all(line) for line in result.flags)
    return figures
