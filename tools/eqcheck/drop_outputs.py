#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of its top module turned into plain wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST COPY TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_outputs.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_outputs.py: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    start, end = header.span(1)
    text = text[:start] + kept + text[end:]

    # The declarations stay as wires, so the cells that drove the ports keep their nets.
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_outputs.py: found {count} declarations of output {port} in {top}")
    text = text[:body_start] + body + text[body_end:]

    with open(target, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
