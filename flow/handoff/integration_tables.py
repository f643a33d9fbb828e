import argparse
import json
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="output folder of signoff run")
parser.add_argument("--pinout", required=True, help="pinout.tsv of make handoff")
parser.add_argument("--layout", required=True, help="session folder of scripts/layout_targets.tcl")
parser.add_argument("--interface", default="doc/interface.rst")
parser.add_argument("--doc", default="doc/integration.rst")
parser.add_argument("--run", required=True, help="run name, as in the run table")
parser.add_argument("--commit", required=True)
options = parser.parse_args()

MODES = ["func", "shift", "capture", "bist", "tap"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
GENERATOR = "flow/handoff/integration_tables.py"


def fail(text):
    print("integration_tables: " + text)
    sys.exit(1)


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines


# INTERFACE
# Pin functions in both modes come from the Ports and Test mode tables.
def rst_table(text, title):
    found = re.search(r"\n%s\n[=\-]+\n(.*?)(?=\n\S[^\n]*\n[=\-]{3,}\n|\Z)" % re.escape(title), text, re.S)
    if not found:
        fail("no section %s in %s" % (title, options.interface))
    rows, row = [], None
    for line in found.group(1).split("\n"):
        start = re.match(r"^   \* - (.*)$", line)
        more = re.match(r"^     - (.*)$", line)
        if start:
            row = [start.group(1)]
            rows.append(row)
        elif more and row is not None:
            row.append(more.group(1))
        elif row is not None and line.startswith("       ") and line.strip():
            row[-1] += " " + line.strip()
    return rows[1:]


def expand(cell):
    pins = []
    for name, high, low in re.findall(r"``(\w+)(?:\[(\d+):(\d+)\])?``", cell):
        if high:
            pins += ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
        else:
            pins.append(name)
    return pins


with open(options.interface) as handle:
    interface = handle.read()
functions, test_functions = {}, {}
for row in rst_table(interface, "Ports"):
    for pin in expand(row[0]):
        functions[pin] = row[3].strip() or "clock"
for row in rst_table(interface, "Test mode"):
    for index, pin in enumerate(expand(row[0])):
        function = row[1].strip()
        chain = re.match(r"scan (in|out), chains (\d+) to (\d+)", function)
        if chain:
            function = "scan %s, chain %d" % (chain.group(1), int(chain.group(2)) + index)
        test_functions[pin] = function

# PINOUT
SUPPLIES = {"VDD": "core supply, 1.2 V", "VSS": "core ground", "IOVDD": "pad supply, 3.3 V", "IOVSS": "pad ground"}
DIRECTIONS = {"sg13g2_IOPadIn": "in", "sg13g2_IOPadOut30mA": "out", "sg13g2_IOPadTriOut30mA": "out, tri-state"}
pinout = []
with open(options.pinout) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        pad = dict(zip(header, line.rstrip("\n").split("\t")))
        port = pad["port"]
        if port in SUPPLIES:
            direction, supply, function, test = "supply", port, SUPPLIES[port], "as functional"
        else:
            if port not in functions:
                fail("port %s is not in the Ports table of %s" % (port, options.interface))
            direction = DIRECTIONS.get(pad["cell"], pad["cell"])
            supply = "IOVDD, VDD"
            function = functions[port]
            test = test_functions.get(port, "as functional")
        pinout.append(["%s %s" % (pad["side"], pad["order"]), "``%s``" % port, "``%s``" % pad["cell"], direction,
                       supply, function, test, "%s, %s" % (pad["bond_x_um"], pad["bond_y_um"])])
pinout_block = list_table(["Side, order", "Port", "Cell", "Dir", "Supply", "Function", "Test mode", "Bond pad centre (um)"],
                          pinout, [8, 10, 14, 6, 8, 24, 14, 12])

# TIMING
report_path = os.path.join(options.signoff, "report.json")
if not os.path.isfile(report_path):
    fail("%s is missing" % report_path)
with open(report_path) as handle:
    report = json.load(handle)
slack = report.get("checks", {}).get("slack")
if not slack:
    fail("%s holds no slack check" % report_path)
items = {item["name"]: item for item in slack["items"]}
SLACK = re.compile(r"^(-?[\d.]+) ns.*?(?:; (\d+) of \d+ endpoints miss, by ([\d.]+) ns in all)?$")


def parse(name):
    if name not in items:
        return None
    found = SLACK.match(items[name]["text"])
    if not found:
        fail("unreadable slack item %s: %s" % (name, items[name]["text"]))
    value, misses, total = found.groups()
    return float(value), int(misses or 0), -float(total or 0)


timing_rows = []
for mode in MODES:
    for corner in CORNERS:
        setup = [parse("%s/%s/%s" % (kind, mode, corner)) for kind in ("setup", "output_setup")]
        hold = [parse("%s/%s/%s" % (kind, mode, corner)) for kind in ("hold", "output_hold")]
        setup = [entry for entry in setup if entry]
        hold = [entry for entry in hold if entry]
        if not setup or not hold:
            fail("mode %s corner %s is missing from the slack check" % (mode, corner))
        timing_rows.append(["``%s``" % mode, "``%s``" % corner, "%.3f" % min(entry[0] for entry in setup),
                            "%.3f" % sum(entry[2] for entry in setup), str(sum(entry[1] for entry in setup)),
                            "%.3f" % min(entry[0] for entry in hold), str(sum(entry[1] for entry in hold))])
timing_block = list_table(["Mode", "Corner", "Setup WNS (ns)", "Setup TNS (ns)", "Setup misses", "Hold WNS (ns)", "Hold misses"],
                          timing_rows)


# The worst setup path of each mode at the slow corner, cut to its ends and sums.
def worst_path(mode):
    path = os.path.join(options.signoff, "timing", mode, CORNERS[0], "setup.rpt")
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path) as handle:
        blocks = re.split(r"\n(?=Startpoint:)", handle.read())
    worst, worst_slack = None, None
    for block in blocks:
        found = re.search(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if found and (worst_slack is None or float(found.group(1)) < worst_slack):
            worst, worst_slack = block, float(found.group(1))
    if worst is None:
        fail("no path in %s" % path)
    excerpt, sums = [], set()
    for line in worst.split("\n"):
        if re.match(r"^(Startpoint|Endpoint|Path Group|Path Type):|^\s+\(", line):
            excerpt.append(line.rstrip())
            continue
        found = re.search(r"(data arrival time|data required time|slack \()", line)
        if found and found.group(1) not in sums:
            excerpt.append(line.rstrip())
            sums.add(found.group(1))
    return excerpt


path_blocks = []
for mode in MODES:
    path_blocks += ["``%s``, %s::" % (mode, CORNERS[0]), ""]
    path_blocks += ["   " + line for line in worst_path(mode)]
    path_blocks.append("")

# POWER AND IR
figures = report.get("figures", {})
ir = report.get("checks", {}).get("ir", {})
ir_text = "; ".join("%s: %s" % (item["name"], item["text"].strip()) for item in ir.get("items", [])) or "no result"


def layout_session(name):
    path = os.path.join(options.layout, name + ".log")
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^(PASS|FAIL)\s+IR drop \w+ (VDD|VSS)\s+([\d.]+)% of 1.2 V, estimated \(([\d.]+) mV .*1.25 x ([\d.]+) mW", line)
            if found:
                rows[found.group(2)] = (found.group(3), found.group(4), found.group(5))
    return rows


power_rows = []
if "power_mw" in figures:
    core = figures["power_mw"] - figures.get("pad_power_mw", 0.0)
    power_rows.append(["workload (bench test=workload), typical", "%.1f mW, %.1f mW without pads" % (figures["power_mw"], core),
                       "sign-off ir (%s): %s" % (ir.get("status", "not run"), ir_text), ""])
else:
    power_rows.append(["workload", "not in %s" % report_path, "", ""])
for session, label in (("bist", "BIST on all ten macros, set activities"), ("shift", "scan shift, set activities")):
    rows = layout_session(session)
    if not rows:
        power_rows.append([label, "not measured (no %s.log in %s)" % (session, options.layout), "", ""])
        continue
    drawn = next(iter(rows.values()))[2]
    power_rows.append([label, "%s mW without pads" % drawn] + ["%s%% (%s mV)" % rows[net][:2] if net in rows else "not measured" for net in ("VDD", "VSS")])
power_block = list_table(["Scenario", "Power, typical corner", "Static drop VDD at 1.25 x", "Static drop VSS at 1.25 x"], power_rows)

# DOCUMENT
source = "run %s at commit %s, sign-off folder %s" % (options.run, options.commit, os.path.basename(os.path.normpath(options.signoff)))
blocks = {
    "pinout": pinout_block,
    "timing": textwrap.wrap("Figures of %s, verdict %s." % (source, report.get("verdict", "unknown")), 80) + [""] + timing_block,
    "paths": path_blocks,
    "power": textwrap.wrap("Figures of %s, and of the BIST and shift sessions of the layout targets on the same database."
                           % source, 80) + [""] + power_block,
}
with open(options.doc) as handle:
    text = handle.read()
for name, lines in blocks.items():
    begin = ".. begin %s, written by %s" % (name, GENERATOR)
    end = ".. end %s" % name
    pattern = re.compile(re.escape(begin) + r"\n.*?\n" + re.escape(end), re.S)
    if not pattern.search(text):
        fail("no %s block in %s" % (name, options.doc))
    body = "\n".join([begin, ""] + [line.rstrip() for line in lines] + ["", end])
    text = pattern.sub(lambda match: body, text)
with open(options.doc, "w") as handle:
    handle.write(text)
print("integration_tables: %s filled from %s" % (options.doc, source))
