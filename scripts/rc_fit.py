#!/usr/bin/env python3
"""Fits the per-layer wire resistance and capacitance that the flow's estimates use
to the kit's extraction of a routed database, and writes flow/rc.tcl.

Input: the folder that scripts/rc_layers.tcl wrote (extracted.spef, layers.txt).
Each signal net's extracted capacitance is fitted as a sum over the routing layers
of capacitance per um times its routed length there, plus a constant per net (pin
shapes and vias); its resistance as resistance per um times length plus resistance
per via on each cut layer. Least squares over every routed signal net.
Run: python3 scripts/rc_fit.py WORK flow/rc.tcl "source of the data"
"""
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = [("via:Metal1", "Via1"), ("via:Metal2", "Via2"), ("via:Metal3", "Via3"),
        ("via:Metal4", "Via4"), ("via:Metal5", "TopVia1")]
# The sign-off times the slow corner at the extraction rules' maximum capacitance
# and the fast corner at their minimum, 1.12 and 0.88 times the nominal extraction
# (flow/eco.tcl, PARASITICS, which reads these values from flow/rc.tcl).
SPREAD = {"slow": 1.12, "fast": 0.88}
MIN_NETS = 1000


def read_spef(path):
    names, cap, res = {}, {}, {}
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                parts = line.split(None, 1)
                if parts and parts[0][1:].isdigit() and len(parts) == 2:
                    names[parts[0]] = parts[1].strip().replace("\\", "")
                    continue
                if line.strip() and not line.startswith("*"):
                    continue
                section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) < 3:
                    raise ValueError(f"{path}: unparsed net line: {line.strip()}")
                net = names.get(parts[1], parts[1].replace("\\", ""))
                cap[net] = float(parts[2])
                res[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and line.strip():
                parts = line.split()
                if len(parts) < 4:
                    raise ValueError(f"{path}: unparsed resistor line: {line.strip()}")
                res[net] += float(parts[3])
    if not cap:
        raise ValueError(f"{path}: no net in the extraction")
    return cap, res


def read_layers(path):
    nets = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) < 2 or len(parts) % 2:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            values = dict(zip(parts[2::2], map(float, parts[3::2])))
            nets.append((parts[0], parts[1], values))
    return nets


def solve(rows, targets):
    """Least squares by the normal equations, Gaussian elimination with pivoting."""
    n = len(rows[0])
    a = [[0.0] * n for _ in range(n)]
    b = [0.0] * n
    for row, y in zip(rows, targets):
        for i in range(n):
            if row[i]:
                b[i] += row[i] * y
                for j in range(n):
                    a[i][j] += row[i] * row[j]
    for col in range(n):
        pivot = max(range(col, n), key=lambda r: abs(a[r][col]))
        if abs(a[pivot][col]) < 1e-30:
            raise ValueError(f"column {col} of the fit has no data")
        a[col], a[pivot] = a[pivot], a[col]
        b[col], b[pivot] = b[pivot], b[col]
        for r in range(col + 1, n):
            f = a[r][col] / a[col][col]
            for c in range(col, n):
                a[r][c] -= f * a[col][c]
            b[r] -= f * b[col]
    x = [0.0] * n
    for r in range(n - 1, -1, -1):
        x[r] = (b[r] - sum(a[r][c] * x[c] for c in range(r + 1, n))) / a[r][r]
    return x


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    work, target, source = sys.argv[1:]
    cap, res = read_spef(f"{work}/extracted.spef")
    nets = [net for net in read_layers(f"{work}/layers.txt")
            if net[1] == "SIGNAL" and net[0] in cap and any(net[2].get(l, 0) for l in LAYERS)]
    if len(nets) < MIN_NETS:
        raise SystemExit(f"rc_fit: {len(nets)} routed signal nets found in the extraction, under {MIN_NETS}")
    c_rows = [[net[2].get(l, 0.0) for l in LAYERS] + [1.0] for net in nets]
    r_rows = [[net[2].get(l, 0.0) for l in LAYERS] + [net[2].get(k, 0.0) for k, _ in CUTS] for net in nets]
    c_fit = solve(c_rows, [cap[net[0]] for net in nets])
    r_fit = solve(r_rows, [res[net[0]] for net in nets])
    if min(c_fit[:len(LAYERS)]) <= 0 or min(r_fit) <= 0:
        raise SystemExit(f"rc_fit: a fitted value is not positive: C {c_fit}, R {r_fit}")
    lengths = [sum(net[2].get(l, 0.0) for net in nets) for l in LAYERS]
    fitted = sum(sum(r[i] * c_fit[i] for i in range(len(r))) for r in c_rows)
    extracted = sum(cap[net[0]] for net in nets)
    large = [(row, cap[net[0]]) for row, net in zip(c_rows, nets) if cap[net[0]] > 0.1]
    large_ratio = sum(y for _, y in large) / sum(sum(r[i] * c_fit[i] for i in range(len(r))) for r, _ in large)
    lines = [
        "# Generated by scripts/rc_fit.py from scripts/rc_layers.tcl's data; do not edit.",
        f"# Data: {source}.",
        f"# Fit over {len(nets)} routed signal nets; routed length (um) "
        + ", ".join(f"{l} {v:.0f}" for l, v in zip(LAYERS, lengths)) + ".",
        f"# Extracted over fitted capacitance: {extracted / fitted:.3f} over all nets, {large_ratio:.3f} "
        f"over the {len(large)} nets above 0.1 pF; constant per net {c_fit[-1] * 1000:.3f} fF (not modelled).",
        "# The platform's wire model (set_wire_rc) stays for placement and the tree; the layer",
        "# values below replace the platform's for estimates from global routes, at each",
        "# corner with the capacitance spread that the sign-off applies (slow 1.12, fast 0.88).",
        "# Units: kohm/um and pF/um (nominal) for layers, kohm for vias.",
        "source $::platform/setRC.tcl",
    ]
    lines.append("# Sessions that load one corner only set that corner's values.")
    lines.append("# flow/eco.tcl reads its extraction at the same spread.")
    lines.append("set ::rc_spread {" + " ".join(f"{c} {v}" for c, v in SPREAD.items()) + "}")
    lines.append("set rc_layers {")
    for i, layer in enumerate(LAYERS):
        lines.append(f"    {layer} {{{r_fit[i] / 1000:.4e} {c_fit[i]:.4e}}}")
    lines.append("}")
    lines.append("set rc_vias {")
    for j, (_, via) in enumerate(CUTS):
        lines.append(f"    {via} {r_fit[len(LAYERS) + j] / 1000:.4e}")
    lines.append("}")
    lines += [
        "foreach corner $::corners {",
        "    set spread [dict get $::rc_spread $corner]",
        "    dict for {layer values} $rc_layers {",
        "        lassign $values resistance capacitance",
        "        set_layer_rc -corner $corner -layer $layer -resistance $resistance \\",
        "            -capacitance [format %.4e [expr {$capacitance * $spread}]]",
        "    }",
        "    dict for {via resistance} $rc_vias {",
        "        set_layer_rc -corner $corner -via $via -resistance $resistance",
        "    }",
        "}",
    ]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"rc_fit: {len(nets)} nets; C pF/um " + ", ".join(f"{l} {c:.4e}" for l, c in zip(LAYERS, c_fit))
          + f"; R ohm/um " + ", ".join(f"{l} {r:.4f}" for l, r in zip(LAYERS, r_fit)))


if __name__ == "__main__":
    main()
