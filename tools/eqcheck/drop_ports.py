#!/usr/bin/env python3
# ============================================================================
# drop_ports.py   Turn output ports of a netlist into wires
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Top module alone
    start = re.search(r"^module\s+\\?%s\s*\(" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", start.end())
    header_end = text.find(");", start.end())
    if end < 0 or header_end < 0 or header_end > end:
        sys.exit(f"drop_ports: module {args.top} is not complete")

    # Port list
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports: port {port} not in the header of {args.top}")
        names.remove(port)
    header = text[start.start():start.end()] + ",\n    ".join(names)

    # Declarations become wires
    body = text[header_end:end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: {count} output declarations of {port} in {args.top}")

    with open(args.output, "w") as handle:
        handle.write(text[:start.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
