DESIGN_TOP ?= casarca
BUILD_DIR ?= build/casarca
FLOW_DIR ?= flow
FLOW_SDC ?= flow/sdc/flow.sdc
NUM_CORES ?= 8

# SYNTHESIS
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*_pkg.sv rtl/*.sv | awk '!seen[$$0]++')

# FLOORPLAN
# Sized from the first placed netlist: 0.85 mm2 of cells after scan and repair, about
# 0.93 mm2 once the tree and hold repair are in, plus 0.867 mm2 of SRAM, at 52% of the
# core and 1.3 times as high as wide. The margin takes the core ring and pad escapes.
CORE_WIDTH ?= 1632
CORE_HEIGHT ?= 2120
CORE_MARGIN ?= 35

# PLACEMENT
PLACE_DENSITY ?= 0.60

export DESIGN_TOP BUILD_DIR FLOW_DIR FLOW_SDC NUM_CORES RTL_FILES CORE_WIDTH CORE_HEIGHT CORE_MARGIN PLACE_DENSITY
