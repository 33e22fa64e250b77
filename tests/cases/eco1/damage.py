# ----------------------------------------------------------------------------
# damage.py
# ECO 1 patch with one changed context line
# ----------------------------------------------------------------------------

import re
import sys

TARGET = "rtl/rfix_config_ring.sv"
WORD   = re.compile(r"[A-Za-z_]\w*")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: damage.py PATCH OUTPUT")
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")

    # First context line with a name in it, inside the hunks of the ring
    in_target = False
    in_hunk = False
    for index, line in enumerate(lines):
        if line.startswith("diff --git "):
            in_target = line.endswith(f" b/{TARGET}")
            in_hunk = False
        elif line.startswith("@@ "):
            in_hunk = in_target
        elif in_hunk and line.startswith(" ") and WORD.search(line):
            break
    else:
        sys.exit(f"{source}: no context line with a name in the hunks of {TARGET}")

    name = WORD.search(lines[index])
    lines[index] = lines[index][:name.end()] + "_damaged" + lines[index][name.end():]
    open(target, "w").write("\n".join(lines))
    print(f"{target}: context line {index + 1}, in {TARGET}, reads '{lines[index][1:].strip()}'")


if __name__ == "__main__":
    main()
