# ----------------------------------------------------------------------------
# schedule.py
# FFT schedule search, table checker and emitters
# ----------------------------------------------------------------------------

import random
import re
from dataclasses import dataclass

from .fft import bitrev4, butterfly, fft16, stage_pairs, window
from .numerics import TWIDDLE

SLOTS = 32
ENTRIES = 32
RESULT_DELAY = 6
LOAD_DELAY = 3
LIFETIME_LIMIT = 63
GAP_LENGTHS = range(0, 41)
CHECK_SEED = 20260
NODE_LIMIT = 200000

BUTTERFLIES = [(stage, top, bottom, k) for stage in range(1, 5) for top, bottom, k in stage_pairs(stage)]
LOAD_ORDER = [bitrev4(n) for n in range(16)]


@dataclass(frozen=True)
class Slot:
    stage: int
    top: int
    bottom: int
    twiddle: int
    age: int
    drain_valid: bool
    drain_address: int
    drain_age: int


# ----------------------------------------------------------------------------
# Dependences
# ----------------------------------------------------------------------------

def load_write(address):
    return 2 * bitrev4(address) + LOAD_DELAY


def producer(stage, address):
    for candidate in BUTTERFLIES:
        if candidate[0] == stage - 1 and address in candidate[1:3]:
            return candidate
    return None


def consumer(stage, address):
    for candidate in BUTTERFLIES:
        if candidate[0] == stage + 1 and address in candidate[1:3]:
            return candidate
    return None


def earliest_drains(times, order=LOAD_ORDER):
    last_write = {}
    for (stage, top, bottom, _), time in times.items():
        if stage == 4:
            last_write[top] = time + RESULT_DELAY
            last_write[bottom] = time + RESULT_DELAY
    drains = []
    previous = -1
    for address in order:
        previous = max(previous + 1, last_write[address] + 1)
        drains.append(previous)
    return drains


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def search_bound(lifetime, latency, node_limit=NODE_LIMIT):
    # Depth-first search over issue times with every butterfly between its
    # earliest and latest start; a residue matching over the butterflies left
    # prunes every node, so an infeasible bound fails at once.
    deadline = [min(2 * n + LOAD_DELAY + lifetime, latency - 15 + n) for n in range(16)]

    latest = {}
    for entry in sorted(BUTTERFLIES, key=lambda item: -item[0]):
        stage, top, bottom, _ = entry
        if stage == 4:
            latest[entry] = min(deadline[bitrev4(top)], deadline[bitrev4(bottom)]) - RESULT_DELAY - 1
        else:
            latest[entry] = min(latest[consumer(stage, top)], latest[consumer(stage, bottom)]) - RESULT_DELAY - 1

    order = sorted(BUTTERFLIES, key=lambda item: (item[0], latest[item]))
    used = [False] * SLOTS
    placed = {}
    nodes = 0

    def earliest(entry):
        stage, top, bottom, _ = entry
        if stage == 1:
            return max(load_write(top), load_write(bottom)) + 1
        start = 0
        for address in (top, bottom):
            source = producer(stage, address)
            ready = placed[source] if source in placed else earliest(source)
            start = max(start, ready + RESULT_DELAY + 1)
        return start

    def residues_left(remaining):
        owner = {}

        def augment(entry, seen):
            low = earliest(entry)
            high = latest[entry]
            for time in range(low, min(high, low + SLOTS - 1) + 1):
                residue = time % SLOTS
                if used[residue] or residue in seen:
                    continue
                seen.add(residue)
                if residue not in owner or augment(owner[residue], seen):
                    owner[residue] = entry
                    return True
            return False

        return all(augment(entry, set()) for entry in remaining)

    def place(index):
        nonlocal nodes
        nodes += 1
        if nodes > node_limit:
            raise RuntimeError(f"schedule search passed {node_limit} nodes")
        if index == len(order):
            return True
        if not residues_left(order[index:]):
            return False
        entry = order[index]
        for time in range(earliest(entry), latest[entry] + 1):
            if used[time % SLOTS]:
                continue
            used[time % SLOTS] = True
            placed[entry] = time
            if place(index + 1):
                return True
            used[time % SLOTS] = False
            del placed[entry]
        return False

    if not place(0):
        return None, nodes
    return dict(placed), nodes


def search():
    # The drain of address 0 waits for a chain of four butterflies behind
    # sample 15, which bounds the lifetime from below, so the search starts
    # there and raises each bound until a table exists.
    lifetime = lower_lifetime_bound()
    first_drain = lifetime + LOAD_DELAY
    log = []
    while lifetime <= LIFETIME_LIMIT:
        for latency in range(first_drain + 15, 3 * SLOTS):
            times, nodes = search_bound(lifetime, latency)
            log.append((lifetime, latency, times is not None, nodes))
            if times is not None:
                return times, earliest_drains(times), log
        lifetime += 1
    raise RuntimeError("no schedule within the lifetime limit")


def lower_lifetime_bound():
    ready = {}
    for entry in BUTTERFLIES:
        stage, top, bottom, _ = entry
        if stage == 1:
            ready[entry] = max(load_write(top), load_write(bottom)) + 1
        else:
            ready[entry] = max(ready[producer(stage, address)] for address in (top, bottom)) + RESULT_DELAY + 1
    first = LOAD_ORDER[0]
    final = next(entry for entry in BUTTERFLIES if entry[0] == 4 and first in entry[1:3])
    return ready[final] + RESULT_DELAY + 1 - load_write(first)


# ----------------------------------------------------------------------------
# Table form
# ----------------------------------------------------------------------------

def make_table(times, drains, order=LOAD_ORDER):
    entries = [None] * SLOTS
    drain_at = {}
    for address, time in zip(order, drains):
        drain_at[time % SLOTS] = (address, time // SLOTS)
    for (stage, top, bottom, k), time in times.items():
        slot = time % SLOTS
        if entries[slot] is not None:
            raise ValueError(f"two butterflies in slot {slot}")
        address, age = drain_at.get(slot, (0, 0))
        entries[slot] = Slot(stage, top, bottom, k, time // SLOTS, slot in drain_at, address, age)
    return entries


def table_times(table):
    times = {}
    drains = {}
    for slot, entry in enumerate(table):
        key = (entry.stage, entry.top, entry.bottom, entry.twiddle)
        times.setdefault(key, []).append(entry.age * SLOTS + slot)
        if entry.drain_valid:
            drains.setdefault(entry.drain_address, []).append(entry.drain_age * SLOTS + slot)
    return times, drains


# ----------------------------------------------------------------------------
# Static rules
# ----------------------------------------------------------------------------

def check_table(table):
    errors = []
    figures = {}
    times, drains = table_times(table)

    # One butterfly of each kind per window
    for key, issued in times.items():
        if key not in BUTTERFLIES:
            errors.append(f"slot entry {key} is not a butterfly of the transform")
        elif len(issued) != 1:
            errors.append(f"butterfly {key} issued {len(issued)} times a window")
    for key in BUTTERFLIES:
        if key not in times:
            errors.append(f"butterfly {key} never issued")
    if errors:
        return errors, figures
    issue = {key: issued[0] for key, issued in times.items()}

    # Read after write
    butterfly_distance = []
    load_distance = []
    for (stage, top, bottom, k), time in issue.items():
        for address in (top, bottom):
            if stage == 1:
                gap = time - load_write(address)
                load_distance.append(gap)
                if gap < 1:
                    errors.append(f"stage 1 butterfly on {top},{bottom} reads address {address} {gap} slots after its load")
            else:
                source = producer(stage, address)
                gap = time - issue[source]
                butterfly_distance.append(gap)
                if gap < RESULT_DELAY + 1:
                    errors.append(f"stage {stage} butterfly on {top},{bottom} issues {gap} slots after its producer")

    # Drains
    for address in range(16):
        if len(drains.get(address, [])) != 1:
            errors.append(f"address {address} drained {len(drains.get(address, []))} times a window")
    if errors:
        return errors, figures
    drain = {address: times_[0] for address, times_ in drains.items()}

    sequence = sorted(range(16), key=lambda address: drain[address])
    if sequence != LOAD_ORDER:
        errors.append(f"drain order {sequence} differs from the load order")
    span = max(drain.values()) - min(drain.values())
    if span >= SLOTS:
        errors.append(f"drains of one frame span {span} slots, so frames interleave")

    last_write = {}
    for (stage, top, bottom, _), time in issue.items():
        if stage == 4:
            last_write[top] = time + RESULT_DELAY
            last_write[bottom] = time + RESULT_DELAY
    lifetimes = []
    for address in range(16):
        time = drain[address]
        loaded = load_write(address)
        lifetimes.append(time - loaded)
        if time <= last_write[address]:
            errors.append(f"address {address} drained in slot {time}, not after its write-back in slot {last_write[address]}")
        if time - loaded > LIFETIME_LIMIT:
            errors.append(f"address {address} lives {time - loaded} slots")
        if time > loaded + 2 * SLOTS:
            errors.append(f"address {address} drained in slot {time}, after the reload in slot {loaded + 2 * SLOTS}")
        if time >= 3 * SLOTS:
            errors.append(f"address {address} drained in slot {time}, after the window that reads its next sample")

    figures = {
        "butterfly_distance": min(butterfly_distance),
        "load_distance": min(load_distance),
        "lifetime": max(lifetimes),
        "windows": max(drain.values()) // SLOTS + 1,
        "latency": max(drain.values()),
        "first_drain": min(drain.values()),
    }
    return errors, figures


# ----------------------------------------------------------------------------
# Cycle simulation
# ----------------------------------------------------------------------------

class Register:
    __slots__ = ("frame", "level", "value")

    def __init__(self, frame, level, value):
        self.frame = frame
        self.level = level
        self.value = value


def simulate(table, frames, gaps):
    # frames[w] is the new frame of window w (16 samples) or None when empty,
    # gaps[w] the idle cycles before window w + 1. Loads and write-backs land
    # at fixed cycles whatever the gaps, as in the hardware.
    errors = []
    depth = max(max(entry.age for entry in table), max(entry.drain_age for entry in table))
    windows = len(frames) + depth + 1
    frames = list(frames) + [None] * (depth + 1)
    gaps = list(gaps) + [0] * (windows - len(gaps))

    reference = {}
    for index, samples in enumerate(frames):
        if samples is not None:
            stages = []
            fft16(window(samples), stages=stages)
            reference[index] = stages

    starts = []
    cycle = 0
    for index in range(windows):
        starts.append(cycle)
        cycle += SLOTS + gaps[index]

    registers = [None] * ENTRIES
    writes = {}
    drained = []

    def schedule_write(at, port, entry, register):
        writes.setdefault(at, []).append((port, entry, register))

    def check_operand(index, level, address, register, what):
        if register is None or register.frame != index or register.level != level:
            found = "nothing" if register is None else f"frame {register.frame} level {register.level}"
            errors.append(f"{what}: expected frame {index} level {level} at address {address}, found {found}")
            return False
        if register.value != reference[index][level][address]:
            errors.append(f"{what}: frame {index} address {address} holds a wrong value")
            return False
        return True

    for index in range(windows):
        start = starts[index]
        end = starts[index + 1] if index + 1 < windows else start + SLOTS + 2 * SLOTS
        for cycle in range(start, end):
            slot = cycle - start
            if slot < SLOTS:
                entry = table[slot]

                # Load of the new frame
                if slot % 2 == 0 and frames[index] is not None:
                    n = slot // 2
                    address = bitrev4(n)
                    value = reference[index][0][address]
                    schedule_write(cycle + LOAD_DELAY, "W2", (index % 2) * 16 + address, Register(index, 0, value))

                # Butterfly
                frame = index - entry.age
                bank = frame % 2
                a = registers[bank * 16 + entry.top]
                b = registers[bank * 16 + entry.bottom]
                what = f"window {index} slot {slot} stage {entry.stage}"
                result = (None, None)
                if frame in reference:
                    level = entry.stage - 1
                    if check_operand(frame, level, entry.top, a, what) and check_operand(frame, level, entry.bottom, b, what):
                        result = butterfly(a.value, b.value, TWIDDLE[entry.twiddle])
                schedule_write(cycle + RESULT_DELAY, "W0", bank * 16 + entry.top, Register(frame, entry.stage, result[0]))
                schedule_write(cycle + RESULT_DELAY, "W1", bank * 16 + entry.bottom, Register(frame, entry.stage, result[1]))

                # Drain
                if entry.drain_valid:
                    frame = index - entry.drain_age
                    if frame in reference:
                        register = registers[(frame % 2) * 16 + entry.drain_address]
                        if check_operand(frame, 4, entry.drain_address, register, f"window {index} slot {slot} drain"):
                            drained.append((frame, entry.drain_address))
                        else:
                            drained.append((frame, None))

            # Write-backs at the end of the cycle
            landing = writes.pop(cycle, [])
            targets = [entry for _, entry, _ in landing]
            if len(set(targets)) != len(targets):
                errors.append(f"cycle {cycle}: two ports write one entry")
            for _, entry, register in sorted(landing, key=lambda item: item[0]):
                registers[entry] = register

    expected = [(index, address) for index in sorted(reference) for address in LOAD_ORDER]
    if drained != expected and not errors:
        errors.append("drained bins leave out of order or incomplete")
    return errors, len(reference)


def random_frame(rng):
    return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(16)]


def simulate_all(table, seed=CHECK_SEED, frames_per_gap=24, mixed_windows=600):
    rng = random.Random(seed)
    errors = []
    runs = []

    extreme = [[(-32768, -32768)] * 16, [(32767, -32768)] * 16, [(32767, 32767) if n % 2 else (-32768, -32768) for n in range(16)]]
    for gap in GAP_LENGTHS:
        frames = extreme + [random_frame(rng) for _ in range(frames_per_gap)]
        found, count = simulate(table, frames, [gap] * len(frames))
        errors += [f"gap {gap}: {message}" for message in found[:3]]
        runs.append((f"gap {gap}", count, len(found)))

    frames = []
    gaps = []
    for _ in range(mixed_windows):
        frames.append(None if rng.random() < 0.2 else random_frame(rng))
        gaps.append(rng.choice([0, 0, 0, rng.randrange(1, 41)]))
    found, count = simulate(table, frames, gaps)
    errors += [f"mixed: {message}" for message in found[:3]]
    runs.append(("mixed gaps and empty frames", count, len(found)))
    return errors, runs


# ----------------------------------------------------------------------------
# Package and document
# ----------------------------------------------------------------------------

PACKAGE_FIELDS = [
    ("butterfly_a",   "logic [3:0]", "top",           4),
    ("butterfly_b",   "logic [3:0]", "bottom",        4),
    ("butterfly_k",   "logic [2:0]", "twiddle",       3),
    ("butterfly_age", "logic [1:0]", "age",           2),
    ("drain_valid",   "logic",       "drain_valid",   1),
    ("drain_address", "logic [3:0]", "drain_address", 4),
    ("drain_age",     "logic [1:0]", "drain_age",     2),
]

GENERATOR = "python3 -m model schedule write"
LABELS = {"butterfly_a": "Butterflies by slot", "drain_valid": "Drains by slot"}


def package_text(table):
    # Each table is a function of the slot, because Icarus rejects array
    # parameters, packed or unpacked.
    lines = [
        "// ----------------------------------------------------------------------------",
        "// rfix_fft_schedule_pkg.sv",
        f"// FFT schedule table, generated by {GENERATOR}",
        "// ----------------------------------------------------------------------------",
        "",
        "package rfix_fft_schedule_pkg;",
        "",
        "  localparam int SLOTS = 32;",
    ]
    for name, kind, field, width in PACKAGE_FIELDS:
        base = "b" if width == 1 else "d"
        lines.append("")
        if name in LABELS:
            lines.append(f"  // {LABELS[name]}")
        lines.append(f"  function automatic {kind} {name}(input logic [4:0] slot);")
        lines.append("    case (slot)")
        for slot, entry in enumerate(table):
            label = f"5'd{slot}:"
            lines.append(f"      {label:<7} return {width}'{base}{int(getattr(entry, field))};")
        lines.append("    endcase")
        lines.append("  endfunction")
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


def parse_package(text):
    columns = {}
    for name, _, field, _ in PACKAGE_FIELDS:
        match = re.search(rf"function automatic logic(?: \[\d+:0\])? {name}\(.*?endfunction", text, re.S)
        if match is None:
            raise ValueError(f"{name} missing from the package")
        rows = re.findall(r"5'd(\d+):\s*return\s+\d+'[bd](\d+);", match.group(0))
        if [int(slot) for slot, _ in rows] != list(range(SLOTS)):
            raise ValueError(f"{name} does not list slots 0 to {SLOTS - 1} in order")
        columns[field] = [int(value) for _, value in rows]
    table = []
    for slot in range(SLOTS):
        top = columns["top"][slot]
        bottom = columns["bottom"][slot]
        span = bottom - top
        stage = span.bit_length() if span > 0 and span & (span - 1) == 0 else 0
        table.append(Slot(stage, top, bottom, columns["twiddle"][slot], columns["age"][slot],
                          bool(columns["drain_valid"][slot]), columns["drain_address"][slot], columns["drain_age"][slot]))
    return table


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return ["   " + line for line in lines]


def document_text(table, figures):
    rows = []
    for slot, entry in enumerate(table):
        load = f"x[{slot // 2}] to {bitrev4(slot // 2)}" if slot % 2 == 0 else ""
        drain = f"{entry.drain_address}" if entry.drain_valid else ""
        drain_age = f"{entry.drain_age}" if entry.drain_valid else ""
        rows.append([slot, load, entry.stage, entry.age, entry.top, entry.bottom, entry.twiddle, drain, drain_age])
    header = ["Slot", "Load", "Stage", "Age", "A", "B", "k", "Drain bin", "Drain age"]

    figure_rows = [
        ["Least issue distance, producer to dependent butterfly", f"{figures['butterfly_distance']} slots"],
        ["Least distance, load write-back to first read", f"{figures['load_distance']} slot"
         + ("" if figures["load_distance"] == 1 else "s")],
        ["Longest address lifetime, load write-back to drain", f"{figures['lifetime']} slots"],
        ["First and last drain after the frame's window start",
         f"slots {figures['first_drain']} and {figures['latency']}"],
        ["Windows spanned by one frame", f"{figures['windows']}"],
    ]

    lines = [
        "..",
        "   ----------------------------------------------------------------------------",
        "   fft_schedule.rst",
        f"   FFT schedule table, generated by {GENERATOR}",
        "   ----------------------------------------------------------------------------",
        "",
        "5.4.1 Generated table",
        "~~~~~~~~~~~~~~~~~~~~~",
        "",
        "The table below gives each slot of a window. Age 0 is the window's new",
        "frame and age ``a`` the frame that started ``a`` windows earlier. A load",
        "reads sample ``x[n]`` of the new frame and writes it to the address shown,",
        "a butterfly combines addresses A and B with twiddle ``W16^k``, and a drain",
        "reads the bin at the address shown, which is also its bin number.",
        "",
        ".. table:: FFT schedule",
        "",
    ]
    lines += rst_table(header, rows)
    lines += [
        "",
        "The search proves that no table has a shorter longest lifetime, or, at",
        "that lifetime, an earlier last drain. The figures of the table follow.",
        "",
        ".. table:: FFT schedule figures",
        "",
    ]
    lines += rst_table(["Figure", "Value"], figure_rows)
    lines.append("")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Deliberately broken tables
# ----------------------------------------------------------------------------

def natural_drain_table(times):
    order = list(range(16))
    return make_table(times, earliest_drains(times, order), order)


def late_drain_table(times):
    # Every lifetime stays within 63, but the last bin drains in the window
    # after the one that reads its next sample.
    drains = earliest_drains(times)
    last = 3 * SLOTS
    first = last - SLOTS + 1
    late = [max(time, first + n) for n, time in enumerate(drains[:15])] + [last]
    return make_table(times, late)
