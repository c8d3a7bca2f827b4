# Cut one flop's clock pin from a DEF

import re
import sys

source, target = sys.argv[1:3]

# Find the first flop clock pin in the nets
connection = re.compile(r"\(\s*(\S+\$_\S+)\s+CLK\s*\)")
cut = ""
in_nets = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets and not cut:
            match = connection.search(line)
            if match:
                cut = match.group(1)
                line = line[:match.start()] + line[match.end():]
        writer.write(line)

if not cut:
    print("cut_clock_pin: FAIL, no flop clock pin found in %s" % source)
    sys.exit(1)
print("cut_clock_pin: %s/CLK taken off its net in %s" % (cut, target))
