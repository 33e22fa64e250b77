# ----------------------------------------------------------------------------
# stream.py
# Dwells, configuration and 128-bit records
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from . import detect
from .fft import frame_spectrum, power, split_sample
from .numerics import to_signed, to_unsigned

PULSES = 128
DEFAULT_CONFIG = 0x70A0

STATUS_BITS = {
    "power_sat":    0,
    "lag_sat":      1,
    "empty":        2,
    "short":        3,
    "long":         4,
    "frame_masked": 5,
    "flagged":      6,
    "new_config":   7,
}


@dataclass(frozen=True)
class Config:
    threshold: int
    excise: bool
    neighbour: bool
    frame: bool

    @classmethod
    def from_word(cls, word):
        return cls(
            threshold=word & 0xFFF,
            excise=bool(word >> 12 & 1),
            neighbour=bool(word >> 13 & 1),
            frame=bool(word >> 14 & 1),
        )


@dataclass
class Dwell:
    samples: list
    channel: int
    gate: int
    short: bool = False
    long: bool = False


@dataclass
class Result:
    tile: list
    flags: list
    kept: list
    frame_masked: list
    fields: dict
    status: dict
    record: int


# ----------------------------------------------------------------------------
# Dwell boundaries
# ----------------------------------------------------------------------------

def split_dwells(beats):
    dwells = []
    samples = []
    user = 0
    discarding = False

    for tdata, tuser, tlast in beats:
        if discarding:
            if tlast:
                discarding = False
            continue

        if not samples:
            user = tuser
        samples.append(tdata)
        if not tlast and len(samples) < PULSES:
            continue

        dwell = Dwell(samples + [0] * (PULSES - len(samples)), user >> 12 & 0xF, user & 0xFFF)
        dwell.short = bool(tlast) and len(samples) < PULSES
        dwell.long = not tlast
        dwells.append(dwell)
        discarding = dwell.long
        samples = []

    return dwells


# ----------------------------------------------------------------------------
# One dwell
# ----------------------------------------------------------------------------

def power_tile(samples):
    tile = []
    for f in range(detect.FRAMES):
        frame = [split_sample(tdata) for tdata in samples[16 * f:16 * f + 16]]
        tile.append([power(value) for value in frame_spectrum(frame)])
    return tile


def pack_record(fields, status, channel, gate, count):
    status_byte = 0
    for name, bit in STATUS_BITS.items():
        if status.get(name):
            status_byte |= 1 << bit
    return (
        to_unsigned(fields["power"], 32)
        | to_unsigned(fields["lag_re"], 32) << 32
        | to_unsigned(fields["lag_im"], 32) << 64
        | count << 96
        | status_byte << 104
        | channel << 112
        | gate << 116
    )


def unpack_record(record):
    status_byte = record >> 104 & 0xFF
    return {
        "power": record & 0xFFFFFFFF,
        "lag_re": to_signed(record >> 32, 32),
        "lag_im": to_signed(record >> 64, 32),
        "count": record >> 96 & 0xFF,
        "status": {name: bool(status_byte >> bit & 1) for name, bit in STATUS_BITS.items()},
        "channel": record >> 112 & 0xF,
        "gate": record >> 116 & 0xFFF,
    }


def process_tile(tile, config, channel=0, gate=0, short=False, long=False, new_config=False):
    flags = detect.flag_tile(tile, config.threshold)
    cells = detect.cell_mask(flags, config.neighbour)
    frames = detect.frame_mask(flags, config.frame)

    kept = [[True] * detect.BINS for _ in range(detect.FRAMES)]
    if config.excise:
        kept = [[not cells[f][k] and not frames[f] for k in range(detect.BINS)] for f in range(detect.FRAMES)]

    total, lag_real, lag_imaginary, count = detect.accumulate(tile, kept)
    fields = detect.moment_fields(total, lag_real, lag_imaginary, count)
    status = {
        "power_sat": fields["power_sat"],
        "lag_sat": fields["lag_sat"],
        "empty": fields["empty"],
        "short": short,
        "long": long,
        "frame_masked": config.excise and any(frames),
        "flagged": any(any(line) for line in flags),
        "new_config": new_config,
    }
    record = pack_record(fields, status, channel, gate, count)
    return Result(tile, flags, kept, frames, fields, status, record)


def process_dwell(dwell, config, new_config=False):
    return process_tile(power_tile(dwell.samples), config, dwell.channel, dwell.gate, dwell.short, dwell.long, new_config)


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

def run_stream(beats, config_word=DEFAULT_CONFIG, captured=True, details=False):
    # With captured set, the configuration is taken to have arrived by a ring
    # update before the first beat, so the first record carries new_config.
    config = Config.from_word(config_word)
    results = []
    for index, dwell in enumerate(split_dwells(beats)):
        results.append(process_dwell(dwell, config, new_config=captured and index == 0))
    if details:
        return results
    return [result.record for result in results]
