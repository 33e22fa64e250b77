# ----------------------------------------------------------------------------
# damage.py
# Sequencer with a forced wait that the no-stall simulation must reject
# ----------------------------------------------------------------------------

import re
import sys

# A window may start only after a cycle without one, so back-to-back windows
# become two cycles apart while frames are in flight
START = re.compile(r"^(\s*assign\s+start\s*=\s*boundary\s*&&\s*!read_phase\s*&&)(\s*\(frame_take \|\| in_flight\);)$",
                   re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: damage.py SEQUENCER OUTPUT")
    source, target = sys.argv[1:3]
    text = open(source).read()
    damaged, count = START.subn(r"\1 !window_active &&\2", text)
    if count != 1:
        sys.exit(f"{source}: expected one window start condition, found {count}")
    open(target, "w").write(damaged)
    print(f"{target}: window start waits for a cycle without a window")


if __name__ == "__main__":
    main()
