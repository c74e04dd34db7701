# Coesite-DDRC build: make (GDS and views), make ci, make signoff, make model
SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CFG := signoff/ddrc.toml
OUT         := build/signoff

include flow/flow.mk

.PHONY: all ci bench mutants early signoff model views clean

all: final views

# CHECKS RUN ON EVERY LANDING
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(OUT)/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only mutants --out $(OUT)/mutants

early: place
	signoff run $(SIGNOFF_CFG) --early $(FLOW_RESULTS)/3_place.odb --out $(OUT)/early

ci: bench early check_floorplan

# FULL SIGN-OFF
signoff: final
	signoff run $(SIGNOFF_CFG) --out $(OUT)/full

# PROTOCOL MODELS (outside CI)
model:
	scripts/run_models.sh

clean:
	rm -rf build/flow build/signoff
