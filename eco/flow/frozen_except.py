#!/usr/bin/env python3
"""The [frozen] except list of the ECO's sign-off configuration.

frozen_except.py CHANGES.txt            print the list that the patch gives
frozen_except.py CHANGES.txt CONFIG     fail unless CONFIG's list is that list
"""

import re
import sys
import tomllib
from pathlib import Path


def removed(changes):
    cells = {}
    for line in Path(changes).read_text().splitlines():
        match = re.match(r"removed (\S+) (\S+) \(old cone of (\S+)\)$", line)
        if match:
            cells[match.group(1)] = match.group(3)
    if not cells:
        raise SystemExit(f"{changes}: no removed cell")
    return cells


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    cells = removed(sys.argv[1])
    if len(sys.argv) == 2:
        print("# Written by eco/flow/frozen_except.py from " + sys.argv[1])
        print("except = [")
        for register in sorted(set(cells.values())):
            names = sorted(name for name, owner in cells.items() if owner == register)
            print(f"  # old cone of {register}")
            print("  " + ", ".join(f'"{name}"' for name in names) + ",")
        print("]")
        return
    config = tomllib.loads(Path(sys.argv[2]).read_text())
    listed = set(config.get("frozen", {}).get("except", []))
    missing = sorted(set(cells) - listed)
    extra = sorted(listed - set(cells))
    for name in missing:
        print(f"FAIL frozen except: {name} is removed by the patch but not listed")
    for name in extra:
        print(f"FAIL frozen except: {name} is listed but the patch does not remove it")
    if missing or extra:
        sys.exit(1)
    print(f"PASS frozen except: {len(cells)} removed cells, each listed")


if __name__ == "__main__":
    main()
