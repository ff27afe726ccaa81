# ============================================================================
# Makefile : build, test and sign-off targets of Ravenna-VHE
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/ravenna_vhe.toml
THREADS := 4

.PHONY: all test bench model signoff ci revb-check revb-src revb-bench revb-synth revb-eco xcheck scan-shift check-cases

all: place

# Function checks (the CI test command)
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

bench:
	scripts/run_bench.sh

# Protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

include Makefile.flow

# Revision B needs every pick-stage hit and mse register of revision A
revb-check: synth
	python3 scripts/check_revb_registers.py build/flow/1_synth.v rtl/vhe_pkg.sv
	bash tests/cases/revb_missing_mse.sh build/flow/1_synth.v rtl/vhe_pkg.sv

# Revision B sources: rtl/ with eco/revb.patch, and a design file whose
# list names the patched copy and whose runs are eco/revb_runs.txt
REVB := build/revb

revb-src:
	rm -rf $(REVB)/rtl $(REVB)/design.json
	mkdir -p $(REVB)
	cp -r rtl design.json $(REVB)/
	patch -p1 -d $(REVB) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < eco/revb.patch
	jq --arg dir $(REVB)/ --rawfile runs eco/revb_runs.txt \
	  '.files |= map($$dir + .) | .bench.plusargs = ($$runs | split("\n") | map(select(length > 0)))' \
	  design.json > $(REVB)/design.json

revb-bench: revb-src
	scripts/run_bench.sh $(REVB)/design.json eco/revb_runs.txt $(REVB)/bench

# Revision B netlist, with revision A's synthesis script and settings. The
# copies differ only in their paths, so that revision A's build/flow stays
# as it is.
revb-synth: revb-src
	rm -rf $(REVB)/flow
	mkdir -p $(REVB)/flow
	cp -r flow/constraints $(REVB)/flow/
	cp flow/config.mk $(REVB)/flow/config.mk
	sed -e 's|^build=build/flow$$|build=$(REVB)/flow|' \
	    -e 's|"$$PWD/flow/config.mk"|"$$PWD/$(REVB)/flow/config.mk"|' \
	    flow/scripts/synth.sh > $(REVB)/flow/synth.sh
	bash $(REVB)/flow/synth.sh $(THREADS)

# Revision B logic on revision A's routed database, up to global routing,
# proved against revision B's netlist and held to the ECO cell count
REVB_START    ?= build/flow/10_final.odb
REVB_OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)

revb-eco: revb-synth
	mkdir -p $(REVB)/flow/logs
	REVB_START_ODB=$(REVB_START) \
	  $(REVB_OPENROAD) -log $(REVB)/flow/logs/9_revb_eco.log flow/scripts/revb_eco.tcl
	python3 scripts/revb_equiv.py $(REVB)/flow/1_synth.v $(REVB)/flow/9_revb_placed.v $(REVB)/equiv
	ECO_START=$(REVB_START) ECO_RESULT=$(REVB)/flow/9_revb_placed.odb \
	  $(REVB_OPENROAD) -log $(REVB)/flow/logs/9_revb_count.log scripts/eco_count.tcl
	bash tests/cases/eco_count_moved_macro.sh $(REVB_START)

# No control output may be unknown after reset, in four-state simulation
xcheck: synth
	scripts/reset_xcheck.sh build/flow/1_synth.v

# Every scan chain of the placed database flushes a pseudo-random pattern
scan-shift: place
	scripts/scan_shift.sh build/flow/6_place.odb build/flow/scan_chains.txt

# Each own check, shown to fail on its bad input
check-cases: place
	bash tests/cases/revb_missing_mse.sh build/flow/1_synth.v rtl/vhe_pkg.sv
	bash tests/cases/reset_xcheck_no_reset.sh build/flow/1_synth.v
	bash tests/cases/rotated_macro.sh
	bash tests/cases/slvt_share.sh
	bash tests/cases/scan_shift_cut_chain.sh

# Full sign-off of the final layout, with the checks that it does not make.
# The first run after a change that moves the main figures takes
# SIGNOFF_FLAGS=--record, and runs/signoff.csv is then committed.
SIGNOFF_FLAGS ?=

signoff: gds
	scripts/scan_shift.sh build/flow/10_final.odb build/flow/scan_chains.txt
	scripts/reset_xcheck.sh build/flow/10_final.v
	python3 scripts/check_final_report.py build/flow/reports/10_final.rpt
	bash tests/cases/final_report_slvt.sh
	signoff run $(CONFIG) -j 8 --out build/signoff/full $(SIGNOFF_FLAGS)

ci: test place revb-check xcheck early flow-check
