#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# damage.sh
# Flow constraints with a misspelled scan enable port
# ------------------------------------------------------------------------------
set -euo pipefail

# The scan enable loses its input delays, which leaves every scan flop's
# enable pin unconstrained and names a port that does not exist
sed -e 's/\$scan_enable$/[get_ports scan_enable]/' \
    -e '/ring_outside .*-add_delay \$scan_enable/d' \
    -e '/ring_outside .*-add_delay \[get_ports scan_enable\]/d' "$1" > "$2"
cmp -s "$1" "$2" && { echo "damage.sh: nothing was damaged"; exit 1; }
exit 0
