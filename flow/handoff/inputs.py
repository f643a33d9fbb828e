import hashlib
import json
import os
import sys

build, signoff = sys.argv[1], sys.argv[2]
corners = sys.argv[3].split()
missing = []
for name in ("final.odb", "final.v", "final.gds", "scan_chains.txt"):
    if not os.path.isfile(os.path.join(build, name)):
        missing.append(os.path.join(build, name))
for corner in corners:
    spef = os.path.join(signoff, "parasitics", corner + ".spef")
    if not os.path.isfile(spef):
        missing.append(spef)
report = os.path.join(signoff, "report.json")
if not os.path.isfile(report):
    missing.append(report)
if missing:
    for path in missing:
        print("handoff: %s is missing" % path)
    print("handoff: the views are made from the final database of make signoff, which must have run first")
    sys.exit(1)

# The parasitics must come from the sign-off of this very database.
with open(report) as handle:
    inputs = json.load(handle).get("inputs", {})
signed = [digest for path, digest in inputs.items() if path.endswith("final.odb")]
digest = hashlib.sha256()
with open(os.path.join(build, "final.odb"), "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)
if signed != [digest.hexdigest()]:
    print("handoff: %s was not signed off in %s (sign-off read %s)" % (os.path.join(build, "final.odb"), signoff, signed or "no database"))
    sys.exit(1)
print("handoff: %s is the database signed off in %s" % (os.path.join(build, "final.odb"), signoff))
