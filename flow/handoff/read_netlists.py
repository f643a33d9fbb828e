import re
import sys

plain, powered = sys.argv[1], sys.argv[2]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def instances(path):
    found, current = {}, None
    with open(path) as handle:
        for line in handle:
            start = INSTANCE.match(line)
            if start and start.group(1) not in ("module", "input", "output", "inout", "wire"):
                current = start.group(2)
                found[current] = [start.group(1), set()]
            if current is not None:
                found[current][1].update(re.findall(r"\.(\w+)\s*\(", line))
                if line.rstrip().endswith(");"):
                    current = None
    return found


# Both netlists must hold the same cells, and the second every supply pin of the
# standard cells.
signal = instances(plain)
supplied = instances(powered)
missing = sorted(set(signal) ^ set(supplied))
unpowered = [name for name, (master, pins) in supplied.items()
             if master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner"))
             and not {"VDD", "VSS"} <= pins]
print("%s  netlists: %d and %d cells, %d differ, %d standard cells without VDD and VSS"
      % ("PASS" if not missing and not unpowered else "FAIL", len(signal), len(supplied), len(missing), len(unpowered)))
if missing or unpowered:
    print("read_netlists: first %s" % " ".join((missing + unpowered)[:5]))
    sys.exit(1)
print("read_netlists: the netlists read back")
