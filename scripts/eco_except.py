#!/usr/bin/env python3
"""Write the [frozen] except list of an ECO's sign-off configuration from the registers that its stage added.

The sign-off's placement freeze does not count fillers, so the fillers that new cells replace are not listed; any
other cell that the stage removed stops the script, since the change removes none."""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# except list, written by scripts/eco_except.py from the ECO stage's added.txt"
END = "# end of the except list"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path)
    parser.add_argument("--removed", type=Path, required=True)
    parser.add_argument("--added", type=Path, required=True)
    args = parser.parse_args()

    removed = [line.strip() for line in args.removed.read_text().splitlines() if line.strip()]
    fillers = [name for name in removed if name.startswith("FILLER_")]
    others = [name for name in removed if not name.startswith("FILLER_")]
    if others:
        sys.exit(f"eco_except: the stage removed cells that are not fillers: {' '.join(others[:10])}")
    registers = [line.split()[0] for line in args.added.read_text().splitlines()
                 if line.strip() and line.split()[1].startswith("SDF")]
    if not registers:
        sys.exit("eco_except: the stage added no register")

    lines = [BEGIN, "except = ["]
    lines.append("  # registers that the change adds, hung on a leaf of the control clock's tree")
    lines += [f'  "{name}",' for name in registers]
    lines += ["]", END]

    text = args.config.read_text()
    block = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if block.search(text):
        text = block.sub("\n".join(lines), text)
    else:
        anchor = "\n[[goal]]"
        if anchor not in text:
            sys.exit(f"eco_except: {args.config} has no [[goal]] to put the list ahead of")
        text = text.replace(anchor, "\n" + "\n".join(lines) + "\n" + anchor, 1)
    args.config.write_text(text)
    print(f"eco_except: {len(registers)} registers listed in {args.config}, {len(fillers)} fillers removed")


if __name__ == "__main__":
    main()
