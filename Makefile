# Coesite-DDRC build: make (GDS and views), make ci, make signoff, make model
SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CFG := signoff/ddrc.toml
OUT         := build/signoff

include flow/flow.mk
include scripts/checks.mk

.PHONY: all ci bench early signoff model views clean

all: final views

# CHECKS RUN ON EVERY LANDING
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(OUT)/bench

# CI stops after detailed placement
early: place
	signoff run $(SIGNOFF_CFG) --early $(FLOW_RESULTS)/3_place.odb --out $(OUT)/early

ci: bench early check_floorplan

# FULL SIGN-OFF
signoff: final
	signoff run $(SIGNOFF_CFG) --out $(OUT)/full
	$(MAKE) --no-print-directory -k checks
	scripts/reset_sim.sh

# PROTOCOL MODELS (outside CI)
model:
	scripts/run_models.sh

clean:
	rm -rf build/flow build/signoff

# HAND-OFF VIEWS
views: final
	@echo "views: GDS, LEF, Liberty, netlist, SPEF and SDC are not written yet (routing is open)"; exit 1
