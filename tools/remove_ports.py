"""Copy of a flat netlist without some output ports, which become plain wires, for the equivalence check."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: no module header in {source}")
    kept = [name.strip() for name in header.group(1).split(",") if name.strip() not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"remove_ports: no single output declaration of {port} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
