DESIGN_TOP ?= casarca
BUILD_DIR ?= build/casarca
FLOW_DIR ?= flow
FLOW_SDC ?= flow/sdc/flow.sdc
NUM_CORES ?= 8

# SYNTHESIS
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*_pkg.sv rtl/*.sv | awk '!seen[$$0]++')

# FLOORPLAN
# Utilization counts every cell but fill on the routed database, where the tree,
# the repair buffers and the antenna diodes have been added. The first routed pass
# held 1.840 mm2 of cells and macros (0.974 mm2 of cells and 0.867 mm2 of SRAM).
# At 52% that needs 3.54 mm2 of core, which at 1.3 times as high as wide is
# 1650 x 2145 um. The die is then 2855 um high, and each of the west and east pad
# rows has room for its 24 pads of 80 um (1920 um). The margin takes the core
# supply ring and the pad escapes.
CORE_WIDTH ?= 1650
CORE_HEIGHT ?= 2145
CORE_MARGIN ?= 35

# PLACEMENT
PLACE_DENSITY ?= 0.60

export DESIGN_TOP BUILD_DIR FLOW_DIR FLOW_SDC NUM_CORES RTL_FILES CORE_WIDTH CORE_HEIGHT CORE_MARGIN PLACE_DENSITY
