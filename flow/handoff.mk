# HAND-OFF VIEWS
# The views are made from the final database and the sign-off folder that `make signoff`
# left, and never start the flow: a missing or foreign input stops them.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_SIGNOFF ?= build/signoff_full
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift capture bist tap
HANDOFF_SCRIPTS = $(FLOW_DIR)/handoff
HANDOFF_ENV = BUILD_DIR=$(BUILD_DIR) HANDOFF_DIR=$(HANDOFF_DIR) DESIGN_TOP=$(DESIGN_TOP) FLOW_DIR=$(FLOW_DIR)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_STA = sta -no_init -no_splash -exit

.PHONY: handoff handoff-views handoff-read floorplan-picture integration-tables

handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-read

handoff-views:
	python3 $(HANDOFF_SCRIPTS)/inputs.py $(BUILD_DIR) $(HANDOFF_SIGNOFF) "$(HANDOFF_CORNERS)"
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS)
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(BUILD_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN_TOP).v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.spef || exit 1; \
	done
	$(HANDOFF_ENV) $(OPENROAD) -log $(HANDOFF_LOGS)/views.log $(HANDOFF_SCRIPTS)/views.tcl
	$(HANDOFF_ENV) $(OPENROAD) -log $(HANDOFF_LOGS)/scan_chains.log $(HANDOFF_SCRIPTS)/scan_chains.tcl
	for mode in $(HANDOFF_MODES); do \
	    MODE=$$mode $(HANDOFF_ENV) $(OPENROAD) -log $(HANDOFF_LOGS)/sdc_$$mode.log $(HANDOFF_SCRIPTS)/mode_sdc.tcl || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner $(HANDOFF_ENV) $(OPENROAD) -log $(HANDOFF_LOGS)/model_$$corner.log $(HANDOFF_SCRIPTS)/timing_model.tcl || exit 1; \
	done

# READ-BACK
# Each view is read by a tool other than its writer: LEF and GDS by KLayout, the
# timing models, SDC and SPEF by OpenSTA against the netlist, the chain definition and
# the netlist with supplies by Python against the netlist. Every mode is read at the
# slow corner, and the functional mode at each corner with that corner's SPEF. Every
# read runs, and the target fails if any failed.
handoff-read:
	status=0; \
	die=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $(BUILD_DIR)/final.def); \
	klayout -zz -r $(HANDOFF_SCRIPTS)/read_layout.py -rd top=$(DESIGN_TOP) -rd lef=$(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	    -rd gds=$(HANDOFF_DIR)/$(DESIGN_TOP).gds -rd pinout=$(HANDOFF_DIR)/pinout.tsv \
	    -rd die_width=$${die% *} -rd die_height=$${die#* } || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner INTERFACE_DOC=doc/interface.rst $(HANDOFF_ENV) $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/read_model.tcl \
	        > $(HANDOFF_LOGS)/read_model_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|Error|read_model)' $(HANDOFF_LOGS)/read_model_$$corner.log; \
	done; \
	for run in $(addsuffix :slow_1p08V_125C,$(HANDOFF_MODES)) func:typ_1p20V_25C func:fast_1p32V_m40C; do \
	    MODE=$${run%:*} CORNER=$${run#*:} $(HANDOFF_ENV) $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/read_sdc.tcl \
	        > $(HANDOFF_LOGS)/read_sdc_$${run%:*}_$${run#*:}.log 2>&1 || { status=1; echo "FAIL  SDC $$run, see $(HANDOFF_LOGS)/read_sdc_$${run%:*}_$${run#*:}.log"; }; \
	    grep -E '^(Error|read_sdc)' $(HANDOFF_LOGS)/read_sdc_$${run%:*}_$${run#*:}.log; \
	done; \
	python3 $(HANDOFF_SCRIPTS)/read_chains.py $(HANDOFF_DIR)/$(DESIGN_TOP)_scan_chains.txt $(HANDOFF_DIR)/$(DESIGN_TOP).v || status=1; \
	python3 $(HANDOFF_SCRIPTS)/read_netlists.py $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP)_pg.v || status=1; \
	if [ $$status -ne 0 ]; then echo "HANDOFF FAIL: a view did not read back"; exit 1; fi; \
	echo "HANDOFF PASS: every view in $(HANDOFF_DIR) reads back"

# FLOORPLAN BY UNIT
# The placed chip with its cells coloured by unit, 900 pixels high, for the
# specification. It reads the database as it is and starts no stage.
PICTURE_DB ?= $(BUILD_DIR)/final.odb
PICTURE_PNG ?= doc/$(DESIGN_TOP)_units.png

floorplan-picture:
	@test -f $(PICTURE_DB) || { echo "floorplan-picture: $(PICTURE_DB) is missing"; exit 1; }
	PICTURE_DB=$(PICTURE_DB) PICTURE_CELLS=$(BUILD_DIR)/picture_cells.tsv $(OPENROAD) $(HANDOFF_SCRIPTS)/cell_dump.tcl > /dev/null
	klayout -zz -r $(HANDOFF_SCRIPTS)/floorplan_picture.py -rd cells_file=$(BUILD_DIR)/picture_cells.tsv \
	    -rd png=$(PICTURE_PNG) -rd height=900

# INTEGRATION TABLES
# Pinout, timing per mode, worst paths, power and IR in doc/integration.rst, from the
# hand-off pinout, a sign-off folder and the BIST and shift sessions that
# scripts/layout_targets.tcl left. The release run names itself:
#   make integration-tables TABLE_RUN=<run> TABLE_COMMIT=<commit>
LAYOUT_CHECKS ?= build/checks/layout
TABLE_COMMIT ?= $(shell git rev-parse --short HEAD)

integration-tables:
	@test -n "$(TABLE_RUN)" || { echo "integration-tables: set TABLE_RUN to the run's name"; exit 1; }
	python3 $(HANDOFF_SCRIPTS)/integration_tables.py --signoff $(HANDOFF_SIGNOFF) --pinout $(HANDOFF_DIR)/pinout.tsv \
	    --layout $(LAYOUT_CHECKS) --run "$(TABLE_RUN)" --commit $(TABLE_COMMIT)
