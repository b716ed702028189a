#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""

import re
import sys


def main(source, target, ports, physical):
    text = open(source).read()
    for port in ports:
        # Remove the port from the module header and declare it as a wire
        text, count = re.subn(r"(module\s+\w+\s*\([^;]*?),\s*%s\s*\)" % re.escape(port), r"\1)", text, count=1)
        if not count:
            text, count = re.subn(r"(module\s+\w+\s*\([^;]*?)\b%s\s*,\s*" % re.escape(port), r"\1", text, count=1)
        if not count:
            sys.exit("eqcheck_netlist: port %s is not in the module header" % port)
        text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), r"wire \1%s;" % port, text)
        if not count:
            sys.exit("eqcheck_netlist: port %s has no output declaration" % port)
        print("eqcheck_netlist: %s is now an inner wire" % port)
    dropped = 0
    for cell in physical:
        text, count = re.subn(r"^\s*%s\s+\S+\s*\(\s*\)\s*;\s*$\n?" % re.escape(cell), "", text, flags=re.M)
        dropped += count
    print("eqcheck_netlist: dropped %d cells without logic" % dropped)
    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: eqcheck_netlist.py SOURCE TARGET PORT.. [--drop CELL..]")
    words = sys.argv[3:]
    ports = words[: words.index("--drop")] if "--drop" in words else words
    physical = words[words.index("--drop") + 1 :] if "--drop" in words else []
    main(sys.argv[1], sys.argv[2], ports, physical)
