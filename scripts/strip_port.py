#!/usr/bin/env python3
"""Writes a copy of a flat Verilog netlist whose top module lacks the named
output ports. They become plain wires, so whatever drove them stays."""
import re
import sys


def strip(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("strip_port: module %s not found" % top)
    end = text.index("endmodule", start.end())
    head_end = text.index(");", start.end())
    body = text[start.start():end]
    header = text[start.start():head_end + 2]
    names = [n.strip() for n in header[header.index("(") + 1:-2].split(",")]
    missing = [p for p in ports if p not in names]
    if missing:
        sys.exit("strip_port: %s not a port of %s" % (", ".join(missing), top))
    kept = [n for n in names if n not in ports]
    new_header = "module %s (%s);" % (top, ",\n    ".join(kept))
    rest = body[len(header):]
    for port in ports:
        rest, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, rest, flags=re.M)
        if count != 1:
            sys.exit("strip_port: no output declaration of %s" % port)
    return text[:start.start()] + new_header + rest + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_port.py IN OUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))


if __name__ == "__main__":
    main()
