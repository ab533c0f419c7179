SHELL := /bin/bash
CONFIG := signoff/renamer.toml
JOBS ?= 8
SIGNOFF := signoff run $(CONFIG) -j $(JOBS)

.PHONY: help lock bench mutants coverage unit params reset-x reset-paths scan unit-count early ci signoff handoff check-handoff check-handoff-faults \
	compare-views check-compare-faults check-spares check-figures check-spares-faults check-figures-faults

help:
	@echo "make bench      lock, design and testbench checks on the RTL"
	@echo "make mutants    mutant draw against the testbench"
	@echo "make unit       unit tests of the free list, snapshots and register port"
	@echo "make params     testbench at NUM_PREGS 320 and 512"
	@echo "make reset-x    four-state reset simulation in Icarus"
	@echo "make reset-paths  no kept register has its reset in its enable, clock gate or data (RTL and damaged copies)"
	@echo "make scan       shift simulation through every scan chain"
	@echo "make unit-count cells by unit from a hierarchical synthesis"
	@echo "make place      synthesis and the flow through placement"
	@echo "make early      early sign-off on the placed database"
	@echo "make ci         everything that CI runs"
	@echo "make gds        the flow through clock tree, routing, ECO and GDS"
	@echo "make handoff    GDS, LEF, Liberty, netlists, SPEF, SDC and set-up script in build/handoff"
	@echo "make signoff    whole sign-off and the project checks"
	@echo "make check-handoff         hand-off LEF and Liberty against the netlist, die and pin order (HANDOFF_DIR)"
	@echo "make check-handoff-faults  the hand-off check on damaged copies of the views"
	@echo "make compare-views         an earlier release's views (REFERENCE_VIEWS) against build/handoff"
	@echo "make check-compare-faults  the view comparison on damaged copies of the views"
	@echo "make check-spares, check-figures  spare cells, clock rules, hold buffers and scan hops of FIGURES_DB"
	@echo "make check-spares-faults, check-figures-faults  those checks on damaged copies"

# SIGN-OFF GROUPS
lock:
	signoff lock

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

early: build/renamer/3_place.odb
	$(SIGNOFF) --early build/renamer/3_place.odb --out build/signoff/early

# The whole sign-off runs on the final database and GDS, then the project's
# own checks, which run even when the sign-off fails. It takes hours.
# RECORD=--record writes the figures to runs/signoff.csv.
signoff: gds handoff
	status=0; $(SIGNOFF) $(RECORD) || status=1; bash scripts/project_checks.sh || status=1; exit $$status

# PROJECT SIMULATIONS
unit:
	bash tests/unit/run.sh

params:
	bash tests/sim/run_params.sh

reset-x:
	bash tests/sim/reset_x.sh

reset-paths:
	python3 scripts/check_reset_paths.py
	bash tests/reset/reset_paths_damaged.sh

SCAN_DB ?= build/renamer/6_final.odb

scan:
	bash tests/scan/shift_sim.sh $(SCAN_DB)

unit-count:
	bash scripts/unit_count.sh runs/excerpts/unit_count.txt

ci:
	bash .ci/checks.sh

# HAND-OFF CHECKS
check-handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) openroad -threads 1 -no_init -no_splash -exit scripts/check_handoff.tcl

check-handoff-faults:
	bash tests/handoff/damaged.sh $(HANDOFF_DIR)

# Views of an earlier release, built from its own commit, against this one's.
compare-views:
	@[ -n "$(REFERENCE_VIEWS)" ] || { echo "compare-views: set REFERENCE_VIEWS to an earlier release's view folder"; exit 1; }
	python3 scripts/compare_views.py $(REFERENCE_VIEWS) $(HANDOFF_DIR)

check-compare-faults:
	bash tests/handoff/compare_damaged.sh $(HANDOFF_DIR)

# PROJECT FIGURES
# The spare cells, hold buffers and scan hops of a database, and each check
# on damaged copies of it.
FIGURES_DB ?= build/renamer/6_final.odb
FIGURES_SPEF ?= build/renamer/6_final.spef

check-spares:
	DESIGN_DB=$(FIGURES_DB) openroad -threads 1 -no_init -no_splash -exit scripts/check_spares.tcl

check-figures:
	python3 scripts/check_clock_rules.py $(FIGURES_DB:.odb=.def)
	DESIGN_DB=$(FIGURES_DB) openroad -threads 1 -no_init -no_splash -exit scripts/check_hold_buffers.tcl
	DESIGN_DB=$(FIGURES_DB) DESIGN_SPEF=$(FIGURES_SPEF) openroad -threads 4 -no_init -no_splash -exit scripts/check_scan_hops.tcl

check-spares-faults:
	bash tests/spares/damaged.sh $(FIGURES_DB)

check-figures-faults:
	bash tests/figures/clock_rules_damaged.sh $(FIGURES_DB:.odb=.def)
	bash tests/figures/damaged.sh $(FIGURES_DB) $(FIGURES_SPEF)

-include flow/flow.mk
