# ----------------------------------------------------------------------------
# damage.py
# Configuration ring whose rst_n keeps the configuration
# ----------------------------------------------------------------------------

import re
import sys

# The reset branch of the pending configuration holds its value instead of
# loading the default
RESET_LOAD = re.compile(r"^(\s*)pending <= DEFAULT_CONFIG;$", re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: damage.py CONFIG_RING OUTPUT")
    source, target = sys.argv[1:3]
    text = open(source).read()
    damaged, count = RESET_LOAD.subn(r"\1pending <= pending;", text)
    if count != 1:
        sys.exit(f"{source}: expected one reset load of the pending configuration, found {count}")
    open(target, "w").write(damaged)
    print(f"{target}: rst_n keeps the pending configuration")


if __name__ == "__main__":
    main()
