"""Output port made an inner wire.

Usage: python3 drop_port.py TOP PORT IN.v OUT.v
Reads a flat Verilog netlist, takes PORT out of the header of module TOP and
declares it as a wire, so that an equivalence check leaves it out. Writes
OUT.v. Exits 1 if the port is not an output of TOP.
"""
import re
import sys


def drop_port(text, top, port):
    # Header of the top module
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        raise SystemExit("drop_port: no module %s" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit("drop_port: %s is not in the header of %s" % (port, top))
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    # Declaration as a wire
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
    if count != 1:
        raise SystemExit("drop_port: no output declaration of %s" % port)
    return text


def main():
    top, port, source, target = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_port(text, top, port))


if __name__ == "__main__":
    main()
