"""Netlist copy without some outputs."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_outputs: no module header in %s" % source)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("drop_outputs: %s has no port %s" % (source, ", ".join(missing)))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire\1%s;" % port, text, count=1)
        if count != 1:
            sys.exit("drop_outputs: no output declaration of %s" % port)
    open(copy, "w").write(text)
    print("drop_outputs: %s written without %s" % (copy, ", ".join(ports)))


if __name__ == "__main__":
    main()
