include flow/config.mk

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
# Every stage that loads a database sources flow/rc.tcl (the fitted wire model)
# through flow/setup.tcl, so it counts among every stage's inputs.
STAGE_TCL = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/rc.tcl $(FLOW_SDC) $(FLOW_DIR)/sdc/common.sdc $(FLOW_DIR)/sdc/mode_pins.sdc
STAMP = $(FLOW_DIR)/stamp.sh

.PHONY: synth floorplan global_place place cts route eco eco2 eco3 eco4 eco5 finish ci ci-function ci-flow ci-early ci-targets \
	signoff report snapshot drop-maps early clean-flow FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
eco2: $(BUILD_DIR)/eco2.odb
eco3: $(BUILD_DIR)/eco3.odb
eco4: $(BUILD_DIR)/eco4.odb
eco5: $(BUILD_DIR)/eco5.odb
finish: $(BUILD_DIR)/final.gds

# STAGE STAMPS
# Each stamp holds a hash of its stage's scripts, inputs and settings and is rewritten
# only when that hash changes. Stages depend on stamps instead of source dates, so a
# fresh checkout over an intact build/ rebuilds only what changed in content.
$(BUILD_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ "$(DESIGN_TOP)" design.json $(RTL_FILES) $(FLOW_DIR)/synth.tcl

$(BUILD_DIR)/floorplan.stamp: FORCE
	@$(STAMP) $@ "$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN)" $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pads.tcl \
	    $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/scan.tcl $(STAGE_TCL)

$(BUILD_DIR)/global_place.stamp: FORCE
	@$(STAMP) $@ "$(PLACE_DENSITY)" $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl $(STAGE_TCL)

$(BUILD_DIR)/place.stamp: FORCE
	@$(STAMP) $@ "" $(FLOW_DIR)/detail_place.tcl $(STAGE_TCL)

$(BUILD_DIR)/cts.stamp: FORCE
	@$(STAMP) $@ "" $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/transmit.tcl $(FLOW_DIR)/sdc/func.sdc $(STAGE_TCL)

$(BUILD_DIR)/grt.stamp: FORCE
	@$(STAMP) $@ "" $(FLOW_DIR)/global_route.tcl $(STAGE_TCL)

$(BUILD_DIR)/route.stamp: FORCE
	@$(STAMP) $@ "" $(FLOW_DIR)/route.tcl $(STAGE_TCL)

$(BUILD_DIR)/eco.stamp: FORCE
	@$(STAMP) $@ "" $(FLOW_DIR)/eco.tcl $(STAGE_TCL)

$(BUILD_DIR)/eco2.stamp: FORCE
	@$(STAMP) $@ "2" $(FLOW_DIR)/eco.tcl $(STAGE_TCL)

$(BUILD_DIR)/eco3.stamp: FORCE
	@$(STAMP) $@ "3" $(FLOW_DIR)/eco.tcl $(STAGE_TCL)

$(BUILD_DIR)/eco4.stamp: FORCE
	@$(STAMP) $@ "4" $(FLOW_DIR)/eco.tcl $(STAGE_TCL)

$(BUILD_DIR)/eco5.stamp: FORCE
	@$(STAMP) $@ "5" $(FLOW_DIR)/eco.tcl $(STAGE_TCL)

$(BUILD_DIR)/finish.stamp: FORCE
	@$(STAMP) $@ "$(LEF_FILES) $(GDS_FILES)" $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/fill.py $(STAGE_TCL)

# STAGES
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	mkdir -p $(BUILD_DIR)
	yosys -c $(FLOW_DIR)/synth.tcl -l $(BUILD_DIR)/synth.log > /dev/null
	awk '/sg13g2_buf_/ {buffers += $$1} /cells$$/ && !total {total = $$1} END {print "cells", total, "without buffers", total - buffers}' $(BUILD_DIR)/synth_stat.txt
	grep "Chip area" $(BUILD_DIR)/synth_stat.txt

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log $(FLOW_DIR)/floorplan.tcl

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/global_place.stamp
	$(OPENROAD) -log $(BUILD_DIR)/global_place.log $(FLOW_DIR)/place.tcl

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/global_place.odb $(BUILD_DIR)/place.stamp
	$(OPENROAD) -log $(BUILD_DIR)/place.log $(FLOW_DIR)/detail_place.tcl

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(BUILD_DIR)/cts.stamp
	$(OPENROAD) -log $(BUILD_DIR)/cts.log $(FLOW_DIR)/cts.tcl

# Detailed routing starts from grt.odb, so a failed or changed detailed route
# does not repeat global routing.
$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/grt.stamp
	$(OPENROAD) -log $(BUILD_DIR)/grt.log $(FLOW_DIR)/global_route.tcl

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/grt.odb $(BUILD_DIR)/route.stamp
	$(OPENROAD) -log $(BUILD_DIR)/route.log $(FLOW_DIR)/route.tcl

# The ECO round repairs on parasitics extracted from the routed wires and routes
# again what it changed; each later pass does the same on the wires of the pass
# before. The fourth and fifth repair only what the third left short.
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(BUILD_DIR)/eco.stamp
	ECO_PASS=1 $(OPENROAD) -log $(BUILD_DIR)/eco.log $(FLOW_DIR)/eco.tcl

$(BUILD_DIR)/eco2.odb: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco2.stamp
	ECO_PASS=2 $(OPENROAD) -log $(BUILD_DIR)/eco2.log $(FLOW_DIR)/eco.tcl

$(BUILD_DIR)/eco3.odb: $(BUILD_DIR)/eco2.odb $(BUILD_DIR)/eco3.stamp
	ECO_PASS=3 $(OPENROAD) -log $(BUILD_DIR)/eco3.log $(FLOW_DIR)/eco.tcl

$(BUILD_DIR)/eco4.odb: $(BUILD_DIR)/eco3.odb $(BUILD_DIR)/eco4.stamp
	ECO_PASS=4 $(OPENROAD) -log $(BUILD_DIR)/eco4.log $(FLOW_DIR)/eco.tcl

$(BUILD_DIR)/eco5.odb: $(BUILD_DIR)/eco4.odb $(BUILD_DIR)/eco5.stamp
	ECO_PASS=5 $(OPENROAD) -log $(BUILD_DIR)/eco5.log $(FLOW_DIR)/eco.tcl

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
	$(PLATFORM_DIR)/lef/bondpad_70x70.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
	$(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds

# The layer file names its LEFs relative to the DEF's folder, or the GDS loses its vias.
# The SRAM LEFs name bit cell kit cells that have no layout of their own, which the
# stream step would count as errors. The seal ring cell's width runs along y, so the
# die height goes in as its width.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/eco5.odb $(BUILD_DIR)/finish.stamp
	$(OPENROAD) -log $(BUILD_DIR)/finish.log $(FLOW_DIR)/finish.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(BUILD_DIR)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(BUILD_DIR) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY="RM_IHPSG13_1P_BITKIT_16x2_.*" klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(BUILD_DIR)/final.def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$(BUILD_DIR)/routed.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py
	die=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $(BUILD_DIR)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$${die#* } -rd height=$${die% *} -rd input=$(BUILD_DIR)/routed.gds -rd output=$(BUILD_DIR)/sealed.gds
	klayout -zz -rd design_name=$(DESIGN_TOP) -rd input=$(BUILD_DIR)/sealed.gds -rd output=$@ -r $(FLOW_DIR)/fill.py

# CI
# The function checks do not touch the layout, so they run beside the flow. The flow
# keeps NUM_CORES threads and signoff gets the rest of a 15-core machine.
SIGNOFF_CORES ?= 6

ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-layout

ci-function:
	signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/ci_function

ci-layout: ci-flow
	$(MAKE) ci-early
	$(MAKE) ci-targets

ci-flow: global_place
	$(OPENROAD) -log $(BUILD_DIR)/ci_flow.log $(FLOW_DIR)/checks.tcl

ci-early:
	signoff run signoff/$(DESIGN_TOP).toml -j $(NUM_CORES) --early $(BUILD_DIR)/global_place.odb --out build/ci_early

ci-targets:
	DB=$(BUILD_DIR)/global_place.odb CHAINS=$(BUILD_DIR)/scan_chains.txt $(OPENROAD) scripts/check_targets.tcl

# SIGN-OFF
# Every stage the flow reaches, the whole sign-off run and the project's own checks on
# the final database. Each check runs even when an earlier one fails, and the target
# fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff: finish
	status=0; \
	signoff run signoff/$(DESIGN_TOP).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff_full || status=1; \
	scripts/xcheck.sh $(BUILD_DIR)/final.v || status=1; \
	DB=$(BUILD_DIR)/final.odb CHAINS=$(BUILD_DIR)/scan_chains.txt scripts/scan_shift.sh || status=1; \
	NETLIST=$(BUILD_DIR)/final.v scripts/bist_gate.sh || status=1; \
	DB=$(BUILD_DIR)/final.odb CHAINS=$(BUILD_DIR)/scan_chains.txt $(OPENROAD) scripts/check_targets.tcl || status=1; \
	DB=$(BUILD_DIR)/final.odb CHAINS=$(BUILD_DIR)/scan_chains.txt $(OPENROAD) scripts/layout_targets.tcl || status=1; \
	exit $$status

# REPORTS
# Timing of one stage, one corner a session: setup at the slow corner in func and tap
# (where tdo is judged), hold at the fast corner in func. Reports and pictures read the
# databases as they are and never start a rebuild, so they have no prerequisites.
REPORT_STAGE ?= place
report:
	for run in func:slow tap:slow func:fast; do \
	    REPORT_MODE=$${run%:*} FLOW_CORNERS=$${run#*:} REPORT_STAGE=$(REPORT_STAGE) \
	        $(OPENROAD) -log $(BUILD_DIR)/report_$${run%:*}_$${run#*:}.log $(FLOW_DIR)/report.tcl || exit 1; \
	done

# Pad ring and grid of the floorplan, the placed chip and the routed chip, as pictures
# about as wide as the die is, 900 pixels high.
SNAPSHOT_DIR ?= build/flow2
SNAPSHOT_SIZE = -rd width=760 -rd height=900

snapshot:
	mkdir -p $(SNAPSHOT_DIR)
	for stage in floorplan place; do \
	    test -f $(BUILD_DIR)/$$stage.odb || continue; \
	    echo "read_db $(BUILD_DIR)/$$stage.odb; write_def $(BUILD_DIR)/$$stage.def" | $(OPENROAD) > /dev/null || exit 1; \
	done
	klayout -zz -r $(FLOW_DIR)/snapshot.py -rd source=$(BUILD_DIR)/floorplan.def -rd lefs="$(LEF_FILES)" \
	    -rd layers="TopMetal2 TopMetal1 Metal5" $(SNAPSHOT_SIZE) -rd png=$(SNAPSHOT_DIR)/$(DESIGN_TOP)_floorplan.png
	test ! -f $(BUILD_DIR)/place.def || klayout -zz -r $(FLOW_DIR)/snapshot.py -rd source=$(BUILD_DIR)/place.def \
	    -rd lefs="$(LEF_FILES)" -rd layers="Metal1" $(SNAPSHOT_SIZE) -rd png=$(SNAPSHOT_DIR)/$(DESIGN_TOP)_place.png
	test ! -f $(BUILD_DIR)/final.def || klayout -zz -r $(FLOW_DIR)/snapshot.py -rd source=$(BUILD_DIR)/final.def \
	    -rd lefs="$(LEF_FILES)" -rd layers="Metal2 Metal3 Metal4 Metal5" $(SNAPSHOT_SIZE) \
	    -rd png=$(SNAPSHOT_DIR)/$(DESIGN_TOP)_route.png

# Static drop maps of the worst scenario for each rail, from the final database.
drop-maps:
	for session in bist shift; do \
	    LAYOUT_SESSION=$$session DB=$(BUILD_DIR)/final.odb CHAINS=$(BUILD_DIR)/scan_chains.txt \
	        WORK=build/checks/layout $(OPENROAD) scripts/layout_targets.tcl; \
	done
	python3 scripts/drop_maps.py build/checks/layout build/checks/layout/maps

early: place
	signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD_DIR)/place.odb

clean-flow:
	rm -f $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.stamp $(BUILD_DIR)/synth.v

-include model/model.mk
-include flow/handoff.mk
