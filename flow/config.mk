DESIGN_TOP ?= casarca
BUILD_DIR ?= build/casarca
FLOW_DIR ?= flow
FLOW_SDC ?= flow/sdc/flow.sdc
NUM_CORES ?= 8

# SYNTHESIS
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*_pkg.sv rtl/*.sv | awk '!seen[$$0]++')

# FLOORPLAN
# Placement holds about 0.835 mm2 of cells (0.728 mm2 from synthesis, grown by the
# scan flops, repair buffers and ties) and 0.867 mm2 of SRAM. At 52% that needs
# 3.27 mm2 of core, which at 1.3 times as high as wide is 1587 x 2063 um. The die is
# then 2775 um high, and each of the west and east pad rows (2135 um between the
# corner cells) takes its 24 pads of 80 um (1920 um). The margin takes the core
# supply ring and the pad escapes.
CORE_WIDTH ?= 1587
CORE_HEIGHT ?= 2063
CORE_MARGIN ?= 35

# PLACEMENT
PLACE_DENSITY ?= 0.60

export DESIGN_TOP BUILD_DIR FLOW_DIR FLOW_SDC NUM_CORES RTL_FILES CORE_WIDTH CORE_HEIGHT CORE_MARGIN PLACE_DENSITY
