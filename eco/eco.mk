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
