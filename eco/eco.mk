# RELEASE 1.2 ECO
# The frozen release 1.1 builds as before. Its patches are applied to a copy
# of the sources under build/eco/src, which is synthesized on its own, and
# the ECO stage edits 1.1's final database into build/eco.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/flush_counters_rtl.patch eco/flush_counters_bench.patch
ECO_COPIED := rtl tb tests constraints design.json flow/config.mk flow/renamer.sdc
ECO_ORFS := $(CURDIR)/$(ECO_DIR)/orfs

.PHONY: eco-src eco-synth eco-stage eco-bench

# PATCHED COPY
# design.json of the copy names its files from the copy's root, for the
# synthesis. build/eco/design.json names them from the project's root, for
# the sign-off.
eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(call hashed,$(ECO_PATCHES) $(shell find $(filter-out design.json flow/%,$(ECO_COPIED)) -type f) \
		design.json flow/config.mk flow/renamer.sdc)
	rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)/flow
	cp -a $(filter-out flow/%,$(ECO_COPIED)) $(ECO_SRC)/
	cp -a $(filter flow/%,$(ECO_COPIED)) $(ECO_SRC)/flow/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-bench: $(ECO_DIR)/design.json
	signoff run signoff/renamer_eco.toml -j $(JOBS) --only lock,design,bench --out build/signoff/eco_bench

# SYNTHESIS OF THE PATCHED COPY
# Run from the project's root, like the flow's own synthesis, because the
# flow's SDC reads constraints/func.sdc from there.
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_NETLIST := $(ECO_ORFS)/results/asap7/renamer/base/1_2_yosys.v

eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/design.json $(CELL_LIST_DIR)/dont_use.txt
	set -o pipefail; mkdir -p $(ECO_LOGS); TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/config.mk WORK_HOME=$(ECO_ORFS) NUM_CORES=$(FLOW_THREADS) \
		DONT_USE_CELLS="$$(cat $(CELL_LIST_DIR)/dont_use.txt)" synth 2>&1 | tee $(ECO_LOGS)/1_synth.log
	cp $(ECO_NETLIST) $@

# CONES OF THE PATCH
$(ECO_DIR)/cones.tcl: $(ECO_DIR)/1_synth.v $(FLOW_RESULTS)/1_synth.v $(call hashed,eco/cone_patch.py)
	python3 eco/cone_patch.py $(ECO_DIR)/1_synth.v $(FLOW_RESULTS)/1_synth.v $@ \
		--join 'u_reg_port\.flush_word\[\d+\]' --join 'u_reg_port\.hold_load' | tee $(ECO_LOGS)/cones.log

# ECO STAGE ON RELEASE 1.1'S FINAL DATABASE
eco-stage: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_DIR)/cones.tcl \
		$(call hashed,$(LATE_STAGE_TCL) eco/flush_counters.tcl eco/extract.tcl flow/route_image.py)
	set -o pipefail; mkdir -p $(ECO_LOGS); RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(ECO_REPORTS) ECO_DIR=$(ECO_DIR) \
		ECO_THREADS=$(FLOW_THREADS) CELL_LIST_DIR=$(CELL_LIST_DIR) TMPDIR=/tmp openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit \
		eco/flush_counters.tcl 2>&1 | tee $(ECO_LOGS)/6_eco.log
	python3 flow/route_image.py $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.png

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	set -o pipefail; $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_ORFS) \
		RESULTS_DIR=$(CURDIR)/$(ECO_DIR) LOG_DIR=$(CURDIR)/$(ECO_LOGS) OBJECTS_DIR=$(ECO_ORFS)/objects/gds \
		GDS_ALLOW_EMPTY='fake.*' do-gds 2>&1 | tee $(ECO_LOGS)/6_gds.log

# HAND-OFF VIEWS OF RELEASE 1.2
# The flow's own view scripts, on the ECO's database, one corner a session.
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_VIEWS := $(addprefix $(ECO_HANDOFF)/,renamer.gds renamer.lef renamer.v renamer_logic.v renamer_tech.tcl \
	renamer_ss.spef renamer_ff.spef renamer_ss.lib renamer_ff.lib renamer_func.sdc renamer_shift.sdc \
	renamer_func_ss.sdc renamer_func_ff.sdc renamer_shift_ss.sdc renamer_shift_ff.sdc renamer.pins)
ECO_VIEW_SETUP := $(ECO_HANDOFF)/renamer.v $(ECO_HANDOFF)/renamer_tech.tcl
ECO_VIEW_RUN := set -o pipefail; mkdir -p $(ECO_LOGS); export HANDOFF_DIR=$(ECO_HANDOFF); RESULTS_DIR=$(ECO_DIR) \
	REPORTS_DIR=$(ECO_REPORTS) CELL_LIST_DIR=$(CELL_LIST_DIR) TMPDIR=/tmp openroad -threads $(FLOW_THREADS) \
	-no_init -no_splash -exit

.PHONY: eco-handoff eco-compare check-compare-faults eco-signoff eco-checks signoff-eco

eco-handoff: $(ECO_VIEWS)
	set -o pipefail; HANDOFF_DIR=$(ECO_HANDOFF) DESIGN_DB=$(ECO_DIR)/6_final.odb openroad -threads 1 -no_init -no_splash \
		-exit scripts/check_handoff.tcl 2>&1 | tee $(ECO_LOGS)/handoff_check.log

# The outline, pins and arcs of the 1.2 views against release 1.1's, and what
# changed in their values.
ECO_COMPARE := set -o pipefail; mkdir -p $(ECO_LOGS); python3 scripts/compare_views.py $(HANDOFF_DIR) $(ECO_HANDOFF) 2>&1 \
	| tee $(ECO_LOGS)/views_compare.log

eco-compare: $(ECO_VIEWS) $(HANDOFF_VIEWS)
	$(ECO_COMPARE)

check-compare-faults:
	bash tests/handoff/compare_damaged.sh $(HANDOFF_DIR)

$(ECO_HANDOFF)/renamer.gds: $(ECO_DIR)/6_final.gds
	mkdir -p $(ECO_HANDOFF); cp $< $@

$(ECO_HANDOFF)/renamer.pins: $(call hashed,pins/renamer.pins)
	mkdir -p $(ECO_HANDOFF); cp pins/renamer.pins $@

$(ECO_HANDOFF)/renamer.lef $(ECO_HANDOFF)/renamer.v $(ECO_HANDOFF)/renamer_logic.v $(ECO_HANDOFF)/renamer_tech.tcl \
		$(ECO_HANDOFF)/renamer_ss.spef $(ECO_HANDOFF)/renamer_ff.spef &: $(ECO_DIR)/6_final.odb \
		$(CELL_LIST_DIR)/dont_use.txt $(call hashed,flow/handoff.tcl pins/renamer.pins)
	mkdir -p $(ECO_HANDOFF); $(ECO_VIEW_RUN) flow/handoff.tcl 2>&1 | tee $(ECO_LOGS)/handoff.log

$(ECO_HANDOFF)/renamer_%.lib: $(ECO_HANDOFF)/renamer_%.spef $(ECO_VIEW_SETUP) \
		$(call hashed,flow/handoff_session.tcl flow/handoff_liberty.tcl constraints/func.sdc)
	export HANDOFF_CORNER=$*; $(ECO_VIEW_RUN) flow/handoff_liberty.tcl 2>&1 | tee $(ECO_LOGS)/handoff_$*_lib.log

$(ECO_HANDOFF)/renamer_func_%.sdc: $(ECO_HANDOFF)/renamer_%.spef $(ECO_VIEW_SETUP) \
		$(call hashed,flow/handoff_session.tcl flow/handoff_sdc.tcl constraints/func.sdc)
	export HANDOFF_CORNER=$* HANDOFF_MODE=func; $(ECO_VIEW_RUN) flow/handoff_sdc.tcl 2>&1 \
		| tee $(ECO_LOGS)/handoff_func_$*_sdc.log

$(ECO_HANDOFF)/renamer_shift_%.sdc: $(ECO_HANDOFF)/renamer_%.spef $(ECO_VIEW_SETUP) \
		$(call hashed,flow/handoff_session.tcl flow/handoff_sdc.tcl constraints/shift.sdc)
	export HANDOFF_CORNER=$* HANDOFF_MODE=shift; $(ECO_VIEW_RUN) flow/handoff_sdc.tcl 2>&1 \
		| tee $(ECO_LOGS)/handoff_shift_$*_sdc.log

$(ECO_HANDOFF)/renamer_func.sdc $(ECO_HANDOFF)/renamer_shift.sdc: $(ECO_HANDOFF)/renamer_%.sdc: \
		$(ECO_HANDOFF)/renamer_%_ss.sdc
	cp $< $@

# SIGN-OFF OF RELEASE 1.2
# The base of release 1.1 is built first, then the patched copy, the ECO
# stage and the views of both releases. The view comparison, the sign-off and
# the project checks each run even when one before them fails.
ECO_SIGNOFF := signoff run signoff/renamer_eco.toml -j $(JOBS)

eco-signoff: $(ECO_DIR)/6_final.gds eco-handoff
	$(ECO_SIGNOFF) $(RECORD) --out build/signoff/renamer_eco

ECO_CHECKS := CHECK_RESULTS=$(ECO_DIR) CHECK_PLACED=$(ECO_DIR)/5_1_eco_place.odb CHECK_SOURCES=$(ECO_SRC) \
	CHECK_LOGS=$(ECO_DIR)/project_checks bash scripts/project_checks.sh

eco-checks:
	$(ECO_CHECKS)

signoff-eco: gds $(ECO_DIR)/6_final.gds eco-handoff $(HANDOFF_VIEWS)
	status=0; ($(ECO_COMPARE)) || status=1; $(ECO_SIGNOFF) $(RECORD) --out build/signoff/renamer_eco || status=1; \
		$(ECO_CHECKS) || status=1; exit $$status
