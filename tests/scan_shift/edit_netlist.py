"""Bad copies of a routed netlist for the scan flush's self-test"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sg13g2_sdfrbpq_\d+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name


def read(path):
    text = open(path).read()
    flops = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
        flops[plain(match.group(3))] = {"span": match.span(), "name": match.group(3), "pins": pins,
                                        "head": match.group(1), "cell": match.group(2)}
    return text, flops


def is_spare(name):
    return re.match(r"^spare_\d+_\d+_\d+$", name) is not None


def tied(net):
    return re.match(r"^spare_\d+_\d+_low_\d+$", net) is not None


def write(text, flops, changes, out):
    """Writes the netlist with the given flops' pins replaced."""
    for name in sorted(changes, key=lambda n: flops[n]["span"][0], reverse=True):
        flop = flops[name]
        pins = dict(flop["pins"])
        pins.update(changes[name])
        body = ",\n".join("    .%s(%s)" % (pin, net + " " if net.startswith("\\") else net) for pin, net in pins.items())
        start, end = flop["span"]
        text = text[:start] + "%s%s %s (\n%s\n  );" % (flop["head"], flop["cell"], flop["name"], body) + text[end:]
    open(out, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("case", choices=["splice", "unchain"])
    parser.add_argument("out")
    args = parser.parse_args()
    text, flops = read(args.netlist)
    unused = [n for n, f in flops.items() if is_spare(n) and tied(f["pins"].get("D", ""))]
    chained = [n for n, f in flops.items() if not is_spare(n) and f["pins"].get("SCD")
               and not tied(f["pins"]["SCD"])]
    if not unused or not chained:
        sys.exit("edit_netlist: no unused spare flop or no chained flop in %s" % args.netlist)

    # Cut an unused spare into a chain before a chain flop
    if args.case == "splice":
        spare, flop = sorted(unused)[0], sorted(chained)[0]
        changes = {spare: {"SCD": flops[flop]["pins"]["SCD"], "Q": "selftest_spliced"},
                   flop: {"SCD": "selftest_spliced"}}
        print("edit_netlist: unused spare %s cut into the chain before %s" % (spare, flop))

    # Take a used spare off its chain, or give an unused one a D and no chain
    else:
        used = [n for n, f in flops.items() if is_spare(n) and not tied(f["pins"].get("D", ""))]
        if used:
            spare = sorted(used)[0]
            q = flops[spare]["pins"]["Q"]
            after = [n for n, f in flops.items() if f["pins"].get("SCD") == q]
            if len(after) != 1:
                sys.exit("edit_netlist: %s feeds %d scan inputs" % (spare, len(after)))
            changes = {after[0]: {"SCD": flops[spare]["pins"]["SCD"]}, spare: {"SCD": flops[unused[0]]["pins"]["D"]}}
            print("edit_netlist: used spare %s taken off its chain, %s joined to the flop before it" % (spare, after[0]))
        else:
            spare, flop = sorted(unused)[0], sorted(chained)[0]
            changes = {spare: {"D": flops[flop]["pins"]["Q"]}}
            print("edit_netlist: spare %s given D from %s, off the chains" % (spare, flop))
    write(text, flops, changes, args.out)


if __name__ == "__main__":
    main()
