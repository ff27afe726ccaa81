# ============================================================================
# Makefile : build, test and sign-off targets of Ravenna-VHE
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/ravenna_vhe.toml
THREADS := 4

.PHONY: all test bench model signoff ci

all: place

# Function checks (the CI test command)
test:
	signoff run $(CONFIG) --only lock,design,bench

bench:
	scripts/run_bench.sh

# Protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

include Makefile.flow

ci: test place early flow-check
