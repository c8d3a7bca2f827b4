"""Bad copies of a routed DEF for the floorplan check's self-test"""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


class Nets:
    def __init__(self, lines):
        self.lines = lines
        self.start = next(k for k, line in enumerate(lines) if line.startswith("NETS "))
        self.end = next(k for k in range(self.start, len(lines)) if lines[k].startswith("END NETS"))
        self.statements = []
        current = ""
        for line in lines[self.start + 1:self.end]:
            current += line
            if line.rstrip().endswith(";"):
                self.statements.append(current)
                current = ""
        self.net_of = {}
        self.pins_of = {}
        for index, text in enumerate(self.statements):
            name = plain(text.split()[1])
            self.pins_of[name] = []
            for inst, pin in CONNECTION.findall(self.head(text)):
                self.net_of[(plain(inst), pin)] = index
                self.pins_of[name].append((plain(inst), pin))

    @staticmethod
    def head(text):
        cut = re.search(r"\s\+\s", text)
        return text[:cut.start()] if cut else text.rsplit(";", 1)[0]

    def name(self, index):
        return plain(self.statements[index].split()[1])

    def move(self, inst, pin, target):
        """Moves one pin from its net to the net with the given statement index."""
        index = self.net_of[(inst, pin)]
        text = self.statements[index]
        head = self.head(text)
        for match in CONNECTION.finditer(head):
            if plain(match.group(1)) == inst and match.group(2) == pin:
                token = match.group(0)
                self.statements[index] = head[:match.start()] + head[match.end():] + text[len(head):]
                break
        else:
            sys.exit("edit_def: %s/%s not found" % (inst, pin))
        text = self.statements[target]
        name = text.split()[1]
        after = text.index(name) + len(name)
        self.statements[target] = text[:after] + " " + token + text[after:]
        self.net_of[(inst, pin)] = target

    def add(self, name, connections):
        self.statements.append("    - %s %s ;\n" % (name, " ".join("( %s %s )" % item for item in connections)))
        return len(self.statements) - 1

    def write(self, path):
        header = re.sub(r"^NETS \d+", "NETS %d" % len(self.statements), self.lines[self.start])
        with open(path, "w") as handle:
            handle.writelines(self.lines[:self.start])
            handle.write(header)
            handle.writelines(self.statements)
            handle.writelines(self.lines[self.end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("case", choices=["splice", "unchain"])
    parser.add_argument("out")
    args = parser.parse_args()
    lines = open(args.layout).readlines()
    nets = Nets(lines)
    raw = {}
    for line in lines:
        match = re.match(r"\s*-\s+(\S+)\s+sg13g2_sdfrbpq_\d+", line)
        if match:
            raw[plain(match.group(1))] = match.group(1)
    spare = re.compile(r"^spare_\d+_\d+_\d+$")
    tie = re.compile(r"^spare_\d+_\d+_low_\d+$")

    def net(inst, pin):
        index = nets.net_of.get((inst, pin))
        return None if index is None else nets.name(index)

    unused = sorted(f for f in raw if spare.match(f) and tie.match(net(f, "D") or ""))
    used = sorted(f for f in raw if spare.match(f) and net(f, "D") and not tie.match(net(f, "D")))
    chained = sorted(f for f in raw if not spare.match(f) and net(f, "SCD") and not tie.match(net(f, "SCD")))
    if not unused or not chained:
        sys.exit("edit_def: no unused spare flop or no chained flop in %s" % args.layout)

    # Cut an unused spare into a chain before a chain flop
    if args.case == "splice":
        flop, cut = unused[0], chained[0]
        nets.move(flop, "SCD", nets.net_of[(cut, "SCD")])
        index = nets.add("selftest_spliced", [(raw[flop], "Q")])
        nets.move(cut, "SCD", index)
        print("edit_def: unused spare %s cut into the chain before %s" % (flop, cut))

    # Take a used spare off its chain
    else:
        if not used:
            sys.exit("edit_def: %s is no ECO layout, it has no used spare flop" % args.layout)
        flop = used[0]
        after = [(inst, pin) for inst, pin in nets.pins_of[net(flop, "Q")] if pin == "SCD"]
        if len(after) != 1:
            sys.exit("edit_def: %s feeds %d scan inputs" % (flop, len(after)))
        nets.move(after[0][0], "SCD", nets.net_of[(flop, "SCD")])
        nets.move(flop, "SCD", nets.net_of[(unused[0], "D")])
        print("edit_def: used spare %s taken off its chain, %s joined to the flop before it" % (flop, after[0][0]))
    nets.write(args.out)


if __name__ == "__main__":
    main()
