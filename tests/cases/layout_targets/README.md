# Bad inputs for the layout target script

These inputs make `scripts/layout_targets.tcl` fail, so that we can see each kind of failure at least once. Each one runs on any database that the flow writes, from the clock tree stage on:

    LIMITS=tests/cases/layout_targets/tight.limits \
    DB=build/casarca/cts.odb CHAINS=build/casarca/scan_chains.txt \
    openroad -exit -no_init -threads 4 scripts/layout_targets.tcl

| input | given as | expected result |
|---|---|---|
| `tight.limits` | `LIMITS` | every target that can be measured fails against its tightened limit, and the script exits 1 |
| `loose.limits` | `LIMITS` | `limit file` fails, because a limit may only be tightened, and the script exits 1 |
| `missing_flop.chains` | `CHAINS` | `scan wirelength` cannot be measured, because the listed flop is not in the database, and the script exits 1 |

A limit file holds one limit a line, by the names `insertion_ns`, `skew_ns`, `scan_wire_pct`, `hold_area_pct` and `ir_drop_pct`.
