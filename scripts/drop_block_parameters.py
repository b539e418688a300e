#!/usr/bin/env python3
# Drop parameter overrides on hard macro instances

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drop_block_parameters.py NETLIST MODULE...")
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()

    # OpenSTA's reader takes no parameters on an instance; a hard macro was
    # built with one value, so each dropped override is printed for review
    for module in sys.argv[2:]:
        pattern = re.compile(r"(\b%s\s*)#\((.*?)\)(\s*\\?[\w.\[\]$]+\s*\()" % re.escape(module), re.S)

        def drop(match):
            values = " ".join(match.group(2).split())
            print(f"netlist: {module} instance dropped parameters {values}")
            return match.group(1) + match.group(3)

        text, count = pattern.subn(drop, text)
        print(f"netlist: {count} instances of {module}")
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
