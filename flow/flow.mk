FLOW_THREADS := 8
CELL_LIST_DIR := build/cell_list
FLOW_RESULTS := build/renamer
FLOW_REPORTS := $(FLOW_RESULTS)/reports
FLOW_LOGS := $(FLOW_RESULTS)/logs
ORFS_WORK := $(CURDIR)/$(FLOW_RESULTS)/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/renamer/base/1_2_yosys.v
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
OPENROAD_RUN := set -o pipefail; mkdir -p $(FLOW_LOGS); RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
	CELL_LIST_DIR=$(CELL_LIST_DIR) TMPDIR=/tmp openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

.PHONY: cell-list synth floorplan place cts route eco final gds check-cells check-floorplan check-slvt ci-flow FORCE_HASH

# CONTENT STAMPS
# A stage depends on the checksums of its sources, which are rewritten only
# when the content changes, so a fresh checkout with a kept build/ redoes only
# the stages whose inputs really changed.
HASH_DIR := build/hash
hashed = $(addprefix $(HASH_DIR)/,$(addsuffix .sha,$(1)))

$(HASH_DIR)/%.sha: % FORCE_HASH
	@mkdir -p $(dir $@); sha256sum $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CELL LIST
cell-list: $(CELL_LIST_DIR)/dont_use.txt

$(CELL_LIST_DIR)/dont_use.txt: $(call hashed,scripts/cell_list.py)
	python3 scripts/cell_list.py build $(CELL_LIST_DIR)

# SYNTHESIS
synth: $(FLOW_RESULTS)/1_synth.v

$(FLOW_RESULTS)/1_synth.v: $(call hashed,$(RTL_FILES) design.json flow/config.mk flow/renamer.sdc constraints/func.sdc) \
		$(CELL_LIST_DIR)/dont_use.txt
	set -o pipefail; mkdir -p $(FLOW_LOGS); TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$$(cat $(CELL_LIST_DIR)/dont_use.txt)" \
		synth 2>&1 | tee $(FLOW_LOGS)/1_synth.log
	cp $(ORFS_NETLIST) $@

# FLOORPLAN, PINS, POWER GRID, TAPS AND SCAN FLOPS
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

pins/renamer.pins: $(call hashed,pins/make_pin_order.py)
	python3 pins/make_pin_order.py $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.v $(call hashed,pins/renamer.pins flow/load.tcl flow/design.tcl \
		flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/renamer.sdc constraints/func.sdc)
	$(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_floorplan.log

# PLACEMENT AND SCAN CHAINS
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call hashed,flow/load.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
		flow/layout_image.py flow/unit_image.py flow/renamer.sdc constraints/func.sdc)
	$(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_place.log
	python3 flow/layout_image.py $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.png
	python3 flow/unit_image.py $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place_units.png

# CLOCK TREE AND REPAIR AT BOTH CORNERS
LATE_STAGE_TCL := flow/load_corners.tcl flow/design.tcl flow/reports.tcl flow/renamer.sdc constraints/func.sdc

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call hashed,$(LATE_STAGE_TCL) flow/cts.tcl flow/scan_restitch.tcl)
	$(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/4_cts.log

# ROUTING
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call hashed,$(LATE_STAGE_TCL) flow/global_route.tcl)
	$(OPENROAD_RUN) flow/global_route.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_grt.log

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(call hashed,$(LATE_STAGE_TCL) flow/route.tcl)
	$(OPENROAD_RUN) flow/route.tcl 2>&1 | tee $(FLOW_LOGS)/5_route.log

# TIMING ECO ON THE ROUTED DATABASE
eco: $(FLOW_RESULTS)/5_3_eco_vt.odb

$(FLOW_RESULTS)/5_2_eco.odb: $(FLOW_RESULTS)/5_route.odb $(call hashed,$(LATE_STAGE_TCL) flow/eco.tcl)
	$(OPENROAD_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/5_2_eco.log

# THRESHOLD SWAP ON SETUP PATHS
$(FLOW_RESULTS)/5_3_eco_vt.odb: $(FLOW_RESULTS)/5_2_eco.odb $(call hashed,$(LATE_STAGE_TCL) flow/eco_vt.tcl)
	$(OPENROAD_RUN) flow/eco_vt.tcl 2>&1 | tee $(FLOW_LOGS)/5_3_eco_vt.log

# FILL, FINAL VIEWS AND PICTURE
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_3_eco_vt.odb $(call hashed,$(LATE_STAGE_TCL) flow/final.tcl flow/route_image.py)
	$(OPENROAD_RUN) flow/final.tcl 2>&1 | tee $(FLOW_LOGS)/6_final.log
	python3 flow/route_image.py $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.png

# GDS
# Streamed by the platform's own KLayout set-up with the results folder as
# its reference, because the LEF paths of its technology file count from the
# DEF's folder. Neither macro has a layout in the kit, so their cells are
# allowed to stay empty (fake.*).
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	set -o pipefail; $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
		RESULTS_DIR=$(CURDIR)/$(FLOW_RESULTS) LOG_DIR=$(CURDIR)/$(FLOW_LOGS) OBJECTS_DIR=$(ORFS_WORK)/objects/gds \
		GDS_ALLOW_EMPTY='fake.*' do-gds 2>&1 | tee $(FLOW_LOGS)/6_gds.log

# CHECKS
check-cells: $(CELL_LIST_DIR)/dont_use.txt
	python3 scripts/cell_list.py check $(CELL_LIST_DIR) $(FLOW_RESULTS)/1_synth.v $(FLOW_RESULTS)/3_place.odb

check-slvt: $(CELL_LIST_DIR)/dont_use.txt
	python3 scripts/cell_list.py slvt $(CELL_LIST_DIR) $(FLOW_RESULTS)/3_place.odb

CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	export DESIGN_DB=$(CHECK_DB); $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

ci-flow: place
	$(MAKE) check-cells check-slvt check-floorplan

# HAND-OFF VIEWS
# Every view is written from the final database into build/handoff. The
# Liberty models and the constraints are written one corner per session.
HANDOFF_DIR := build/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,renamer.gds renamer.lef renamer.v renamer_logic.v renamer_tech.tcl \
	renamer_ss.spef renamer_ff.spef renamer_ss.lib renamer_ff.lib renamer_func.sdc renamer_shift.sdc \
	renamer_func_ss.sdc renamer_func_ff.sdc renamer_shift_ss.sdc renamer_shift_ff.sdc renamer.pins)
HANDOFF_SETUP := $(HANDOFF_DIR)/renamer.v $(HANDOFF_DIR)/renamer_tech.tcl

handoff: $(HANDOFF_VIEWS)
	set -o pipefail; HANDOFF_DIR=$(HANDOFF_DIR) openroad -threads 1 -no_init -no_splash -exit scripts/check_handoff.tcl \
		2>&1 | tee $(FLOW_LOGS)/handoff_check.log

$(HANDOFF_DIR)/renamer.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR); cp $< $@

$(HANDOFF_DIR)/renamer.pins: $(call hashed,pins/renamer.pins)
	mkdir -p $(HANDOFF_DIR); cp pins/renamer.pins $@

$(HANDOFF_DIR)/renamer.lef $(HANDOFF_DIR)/renamer.v $(HANDOFF_DIR)/renamer_logic.v $(HANDOFF_DIR)/renamer_tech.tcl \
		$(HANDOFF_DIR)/renamer_ss.spef $(HANDOFF_DIR)/renamer_ff.spef &: $(FLOW_RESULTS)/6_final.odb \
		$(CELL_LIST_DIR)/dont_use.txt $(call hashed,flow/handoff.tcl pins/renamer.pins)
	export HANDOFF_DIR=$(HANDOFF_DIR); $(OPENROAD_RUN) flow/handoff.tcl 2>&1 | tee $(FLOW_LOGS)/handoff.log

$(HANDOFF_DIR)/renamer_%.lib: $(HANDOFF_DIR)/renamer_%.spef $(HANDOFF_SETUP) \
		$(call hashed,flow/handoff_session.tcl flow/handoff_liberty.tcl constraints/func.sdc)
	export HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$*; $(OPENROAD_RUN) flow/handoff_liberty.tcl 2>&1 \
		| tee $(FLOW_LOGS)/handoff_$*_lib.log

$(HANDOFF_DIR)/renamer_func_%.sdc: $(HANDOFF_DIR)/renamer_%.spef $(HANDOFF_SETUP) \
		$(call hashed,flow/handoff_session.tcl flow/handoff_sdc.tcl constraints/func.sdc)
	export HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* HANDOFF_MODE=func; $(OPENROAD_RUN) flow/handoff_sdc.tcl 2>&1 \
		| tee $(FLOW_LOGS)/handoff_func_$*_sdc.log

$(HANDOFF_DIR)/renamer_shift_%.sdc: $(HANDOFF_DIR)/renamer_%.spef $(HANDOFF_SETUP) \
		$(call hashed,flow/handoff_session.tcl flow/handoff_sdc.tcl constraints/shift.sdc)
	export HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* HANDOFF_MODE=shift; $(OPENROAD_RUN) flow/handoff_sdc.tcl 2>&1 \
		| tee $(FLOW_LOGS)/handoff_shift_$*_sdc.log

# The constraints without a corner in their name are the slow corner's.
$(HANDOFF_DIR)/renamer_func.sdc $(HANDOFF_DIR)/renamer_shift.sdc: $(HANDOFF_DIR)/renamer_%.sdc: $(HANDOFF_DIR)/renamer_%_ss.sdc
	cp $< $@
