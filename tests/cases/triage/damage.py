#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage.py
# Path report with a stage line that no parser knows
# ----------------------------------------------------------------------------
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().splitlines()

# The first empty line after the first endpoint gets a stage row whose cell
# has lost its parentheses
start = next(number for number, line in enumerate(lines) if line.startswith("Endpoint:"))
gap = next(number for number in range(start + 1, len(lines)) if not lines[number].strip())
gap = next(number for number in range(gap + 1, len(lines)) if not lines[number].strip())
lines[gap] = "     7   99.1940    0.6263   ^ place14097/X sg13g2_buf_1"

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("\n".join(lines) + "\n")
