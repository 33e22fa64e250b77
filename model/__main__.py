# ----------------------------------------------------------------------------
# __main__.py
# Command line of the reference model
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

from . import check, schedule, vectors

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "rfix_fft_schedule_pkg.sv"
DOCUMENT = ROOT / "doc" / "fft_schedule.rst"
SCRATCH = ROOT / "build" / "model"


def report(results):
    failed = 0
    for name, passed, failures in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
        if not passed:
            failed += 1
            for line in failures[:5]:
                print(f"      {line}")
    print(f"{len(results) - failed} of {len(results)} checks passed")
    return 1 if failed else 0


def model_check(_):
    SCRATCH.mkdir(parents=True, exist_ok=True)
    return report(check.run(SCRATCH))


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

def generated_schedule():
    times, drains, log = schedule.search()
    table = schedule.make_table(times, drains)
    errors, figures = schedule.check_table(table)
    if errors:
        raise RuntimeError(f"search returned a table that breaks the rules: {errors[0]}")
    return table, figures, log, times


def schedule_write(_):
    table, figures, log, _ = generated_schedule()
    for lifetime, latency, found, nodes in log:
        print(f"lifetime {lifetime} latency {latency}: {'found' if found else 'none'} after {nodes} nodes")
    PACKAGE.write_text(schedule.package_text(table))
    DOCUMENT.write_text(schedule.document_text(table, figures))
    print(f"wrote {PACKAGE.relative_to(ROOT)} and {DOCUMENT.relative_to(ROOT)}")
    return 0


def same_text(path, text):
    return path.exists() and path.read_text() == text


def schedule_compare(_):
    table, figures, _, _ = generated_schedule()
    package = schedule.package_text(table)
    results = []
    for path, text in ((PACKAGE, package), (DOCUMENT, schedule.document_text(table, figures))):
        results.append((f"{path.relative_to(ROOT)} equals its generator", same_text(path, text), ["committed file differs"]))

    SCRATCH.mkdir(parents=True, exist_ok=True)
    altered = SCRATCH / "altered_schedule_pkg.sv"
    altered.write_text(package.replace("4'd8", "4'd9", 1))
    results.append(("comparison rejects an altered package", not same_text(altered, package), ["no difference seen"]))
    altered.unlink()
    return report(results)


def schedule_check(_):
    results = []
    table = schedule.parse_package(PACKAGE.read_text())
    errors, figures = schedule.check_table(table)
    results.append(("committed table obeys the static rules", not errors, errors))
    errors, runs = schedule.simulate_all(table)
    frames = sum(count for _, count, _ in runs)
    results.append((f"register file simulation, {frames} frames, gaps 0 to 40 and empty frames", not errors, errors))

    times = {key: issued[0] for key, issued in schedule.table_times(table)[0].items()}
    natural = schedule.natural_drain_table(times)
    errors, _ = schedule.check_table(natural)
    results.append(("static rules reject the natural-order drain", bool(errors), ["no error"]))
    errors, _ = schedule.simulate_all(natural, frames_per_gap=2, mixed_windows=20)
    corrupted = any("holds" in line or "found frame" in line for line in errors)
    results.append(("simulation corrupts bins under the natural-order drain", corrupted, ["no wrong bin"]))

    late = schedule.late_drain_table(times)
    errors, late_figures = schedule.check_table(late)
    gap_rule_only = len(errors) == 1 and "next sample" in errors[0] and late_figures["lifetime"] <= schedule.LIFETIME_LIMIT
    results.append(("static rules reject a drain after the gap window", gap_rule_only, errors or ["no error"]))
    errors, runs = schedule.simulate_all(late, frames_per_gap=4, mixed_windows=40)
    clean = [name for name, _, count in runs if count == 0]
    expected = ["gap 0", "gap 1"]
    results.append(("simulation of that table fails with every gap of 2 or more", clean == expected,
                    [f"clean runs {clean}"]))

    status = report(results)
    print("figures of the committed table:")
    print(f"  least issue distance, producer to dependent   {figures['butterfly_distance']} slots")
    print(f"  least distance, load write-back to first read {figures['load_distance']} slot")
    print(f"  longest lifetime, load write-back to drain    {figures['lifetime']} slots")
    print(f"  first and last drain after the window start   slots {figures['first_drain']} and {figures['latency']}")
    print(f"  windows spanned by one frame                  {figures['windows']}")
    return status


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

def vectors_write(_):
    outputs = vectors.write()
    failures = vectors.check_coverage()
    print(f"wrote {len(outputs)} files under tests/cases")
    for line in failures:
        print(f"FAIL  {line}")
    return 1 if failures else 0


def vectors_compare(_):
    differences = vectors.compare()
    failures = vectors.check_coverage()
    results = [
        ("committed vectors equal their generator", not differences, differences),
        ("cases reach their required coverage", not failures, failures),
    ]
    return report(results)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", help="self-checks of the model").set_defaults(run=model_check)

    schedule_parser = commands.add_parser("schedule", help="FFT schedule table")
    schedule_commands = schedule_parser.add_subparsers(dest="action", required=True)
    schedule_commands.add_parser("check", help="check the committed table").set_defaults(run=schedule_check)
    schedule_commands.add_parser("write", help="search and write the package and document").set_defaults(run=schedule_write)
    schedule_commands.add_parser("compare", help="compare the committed files with the search").set_defaults(run=schedule_compare)

    vector_parser = commands.add_parser("vectors", help="test vectors in tests/cases")
    vector_commands = vector_parser.add_subparsers(dest="action", required=True)
    vector_commands.add_parser("write", help="write every case").set_defaults(run=vectors_write)
    vector_commands.add_parser("compare", help="compare the committed cases with the generator").set_defaults(run=vectors_compare)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
