#!/usr/bin/env python3
# Deliberate test bug: writes a copy of a final netlist in which the first inverter that
# synthesis placed becomes a clock inverter of the same function, so that the design
# figures' count of clock cells on data paths can be seen to fail.
#
# usage: clock_cell_swap.py NETLIST COPY
import re
import sys
from pathlib import Path

CLOCK_MASTER = "CKINVDCx8_ASAP7_75t_L"

# Synthesized cells are named _N_, and clock tree, repair and spare cells otherwise.
INVERTER = re.compile(r"^(\s*)(INVx\d+_ASAP7_75t_S?L)(\s+)(_\d+_)(\s)")


def main():
    if len(sys.argv) != 3:
        sys.exit(f"usage: {sys.argv[0]} NETLIST COPY")
    lines = Path(sys.argv[1]).read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        match = INVERTER.match(line)
        if match:
            lines[index] = INVERTER.sub(lambda found: found.group(1) + CLOCK_MASTER + found.group(3)
                                        + found.group(4) + found.group(5), line, count=1)
            Path(sys.argv[2]).write_text("".join(lines))
            print(f"swapped {match.group(4)} {match.group(2)} {CLOCK_MASTER}")
            return
    sys.exit(f"{sys.argv[1]} has no synthesized inverter")


if __name__ == "__main__":
    main()
