# Coesite-DDRC build: make (GDS and views), make ci, make signoff, make model
SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CFG := signoff/ddrc.toml
OUT         := build/signoff
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=

include flow/flow.mk
include flow/copy.mk
include scripts/checks.mk

.PHONY: all ci ci-flow ci-top bench early signoff model views clean

all: final views

# CHECKS RUN ON EVERY LANDING
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(OUT)/bench

# CI
# The copy through global placement, its placed abstract, and the top on that
# abstract through global placement; the early checks and the floorplan
# checks of both levels.
CI_COPY_VIEWS := $(CURDIR)/build/copy/abstract

SIGNOFF_EARLY_ARGS ?=
early: global_place
	signoff run $(SIGNOFF_CFG) --early $(FLOW_RESULTS)/3_3_place_gp.odb $(SIGNOFF_EARLY_ARGS) --out $(OUT)/early

ci-top: copy-abstract
	$(MAKE) --no-print-directory early check_floorplan DDRC_COPY_VIEWS=$(CI_COPY_VIEWS) \
	  SIGNOFF_EARLY_ARGS="-D copy_views=$(CI_COPY_VIEWS)"

# The flow steps share build folders, so they run in order, beside the bench,
# and without the parallel jobs that the flow's own make does not allow.
ci-flow:
	$(MAKE) --no-print-directory -j1 copy-ci
	$(MAKE) --no-print-directory -j1 copy-check-floorplan
	$(MAKE) --no-print-directory -j1 ci-top

ci:
	$(MAKE) --no-print-directory -j2 bench ci-flow

# FULL SIGN-OFF
signoff: final
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(OUT)/full
	$(MAKE) --no-print-directory -k checks
	scripts/reset_sim.sh

# PROTOCOL MODELS (outside CI)
model:
	scripts/run_models.sh

clean:
	rm -rf build/flow build/copy build/signoff $(VIEWS_DIR) $(VIEWS_WORK)

# HAND-OFF VIEWS
# VIEWS_UNROUTED=1 accepts a database without wires for a trial: its Liberty
# rests on placement estimates, and it gets no SPEF and no GDS.
VIEWS_DIR      ?= build/views
VIEWS_WORK     ?= build/views_work
# With the sign-off extraction, the views read the database that sign-off
# exported beside it, since the extraction's names are that database's.
VIEWS_DB       ?= $(if $(VIEWS_SPEF_DIR),$(VIEWS_SPEF_DIR)/../layout/final.odb,$(FLOW_RESULTS)/6_final.odb)
VIEWS_GDS      ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_UNROUTED ?= 0

# The sign-off extraction is used when its folder exists or when SPEF_DIR is
# given, and must then hold both corners. Otherwise each session extracts.
SPEF_DIR       ?= build/signoff/full/parasitics
VIEWS_SPEF_DIR  = $(if $(filter-out file,$(origin SPEF_DIR))$(wildcard $(SPEF_DIR)),$(SPEF_DIR))

# Every input must be there before the first session starts.
VIEWS_INPUTS    = $(VIEWS_DB) $(if $(filter 1,$(VIEWS_UNROUTED)),,$(VIEWS_GDS)) \
                  $(if $(VIEWS_SPEF_DIR),$(VIEWS_SPEF_DIR)/SS.spef $(VIEWS_SPEF_DIR)/FF.spef)

define views_session
	set -o pipefail; \
	DDRC_CORNER=$(1) DDRC_LIBS="$$(cat $(VIEWS_WORK)/$(1).libs)" DDRC_DB=$(VIEWS_DB) \
	DDRC_SDC=$(VIEWS_WORK)/ddrc_func_model.sdc DDRC_SPEF_DIR=$(VIEWS_SPEF_DIR) \
	DDRC_UNROUTED=$(VIEWS_UNROUTED) DDRC_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	DDRC_VIEWS=$(VIEWS_DIR) DDRC_SOURCES=$(VIEWS_WORK)/sources \
	  openroad -exit -no_init -no_splash -threads 2 scripts/views.tcl 2>&1 | tee $(VIEWS_WORK)/$(1).log
endef

views: $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(abspath $(VIEWS_DB))),final)
	ls -l $(VIEWS_INPUTS)
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	sed '/^set_driving_cell/d' constraints/ddrc_func.sdc > $(VIEWS_WORK)/ddrc_func_model.sdc
	$(ORFS) print-SLOW_LIB_FILES | sed 's/^[^:]*: //' > $(VIEWS_WORK)/SS.libs
	$(ORFS) print-FAST_LIB_FILES | sed 's/^[^:]*: //' > $(VIEWS_WORK)/FF.libs
	$(call views_session,SS)
	$(call views_session,FF)
	cp constraints/ddrc_func.sdc constraints/ddrc_shift.sdc $(VIEWS_DIR)
	printf '%s %s\n' ddrc_func.sdc constraints/ddrc_func.sdc ddrc_shift.sdc constraints/ddrc_shift.sdc >> $(VIEWS_WORK)/sources
ifeq ($(VIEWS_UNROUTED),1)
	@echo "views: no GDS for an unrouted trial"
else
	cp $(VIEWS_GDS) $(VIEWS_DIR)/ddrc.gds
	echo "ddrc.gds $(VIEWS_GDS)" >> $(VIEWS_WORK)/sources
endif
	cd $(VIEWS_DIR) && set -e && { \
	  printf '%-14s %11s  %s\n' file bytes source; \
	  while read -r file source; do \
	    size=$$(stat -c %s $$file); \
	    printf '%-14s %11s  %s\n' $$file $$size "$$source"; \
	  done < $(abspath $(VIEWS_WORK))/sources; \
	} > manifest.txt
