#!/usr/bin/env python3
"""Write black-box modules with the port lists of the named RTL units."""

import re
import sys
from pathlib import Path


def header(path, name):
    text = Path(path).read_text()
    match = re.search(r"^module\s+" + re.escape(name) + r"\b.*?^\);", text, re.S | re.M)
    if not match:
        sys.exit(f"unit_ports: no port list of {name} in {path}")
    return match.group(0)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: unit_ports.py OUTPUT RTL_FILE...")
    output = Path(sys.argv[1])
    lines = ["// Black-box port lists of the units outside the ring proof, written by unit_ports.py from the RTL", ""]
    for path in sys.argv[2:]:
        name = Path(path).stem
        print(f"unit_ports: {name}")
        lines += ["(* blackbox *)", header(path, name), "endmodule", ""]
    output.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
