#!/usr/bin/env python3
"""Copies a flat netlist with some output ports of the top turned into inner wires, for an equivalence job."""

import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"^module %s\s*\((.*?)\);" % re.escape(top), text, re.S | re.M)
    if not header:
        sys.exit(f"strip_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {source} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"\1wire\2%s;" % port, text, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: {count} declarations of {port} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
