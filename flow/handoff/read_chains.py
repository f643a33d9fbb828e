import re
import sys

definition, netlist = sys.argv[1], sys.argv[2]
failures = []


def check(passed, text):
    print(("PASS  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


# NETLIST INSTANCES
# Escaped names end at the first blank, as Verilog escapes do.
cells = {}
pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")
with open(netlist) as handle:
    for line in handle:
        found = pattern.match(line)
        if found:
            cells[found.group(2).lstrip("\\")] = found.group(1)

# DEFINITION
chains = {}
current = None
with open(definition) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "chain":
            current = chains.setdefault(int(words[1]), {"elements": []})
        elif words[0] == "end":
            current = None
        elif current is not None and len(fields) == 7:
            current["elements"].append(fields)
        elif current is not None:
            current[words[0]] = words[1:]

check(sorted(chains) == list(range(8)), "eight chains (%s)" % " ".join(str(chain) for chain in sorted(chains)))
lengths = []
for number, chain in sorted(chains.items()):
    flops = [element for element in chain["elements"] if element[1] == "flop"]
    lockups = [element for element in chain["elements"] if element[1] == "lockup"]
    lengths.append(len(flops))
    unknown = [element[2] for element in chain["elements"] if cells.get(element[2].replace("\\", "")) != element[3]]
    positions = [int(element[0]) for element in flops]
    check(not unknown and positions == list(range(len(flops)))
          and int(chain["length"][0]) == len(flops) and int(chain["lockup_latches"][0]) == len(lockups),
          "chain %d: %s to %s, %d flops, %d lockup latches, every cell in the netlist%s"
          % (number, chain["scan_in"][0], chain["scan_out"][0], len(flops), len(lockups),
             (", not found " + " ".join(unknown[:3])) if unknown else ""))
if lengths:
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    check(spread <= 2.0, "chain lengths %d to %d, spread %.2f%% of the longest" % (min(lengths), max(lengths), spread))

if failures:
    print("read_chains: %d checks fail" % len(failures))
    sys.exit(1)
print("read_chains: the chain definition reads back")
