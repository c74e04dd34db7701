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

# The top reads the routed copy's views, so the copy goes first.
all:
	$(MAKE) --no-print-directory copy-views
	$(MAKE) --no-print-directory final

# CHECKS RUN ON EVERY LANDING
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(OUT)/bench

# CI
# The copy through global placement, its placed abstract, and the top on that
# abstract through placement; the early checks and the floorplan checks of
# both levels.
CI_COPY_VIEWS := $(CURDIR)/build/copy/abstract

SIGNOFF_EARLY_ARGS ?=
early: global_place
	signoff run $(SIGNOFF_CFG) --early $(FLOW_RESULTS)/3_3_place_gp.odb $(SIGNOFF_EARLY_ARGS) --out $(OUT)/early

# The top's early check and floorplan check read finished databases only, so
# they run side by side once the top is placed. The top's floorplan check
# needs the legalized placement: on a global placement its macro keep-out
# item fails (1,642 cells inside the halos of the top8 trial).
ci-top:
	$(MAKE) --no-print-directory -j1 place DDRC_COPY_VIEWS=$(CI_COPY_VIEWS)
	$(MAKE) --no-print-directory -j2 -o place -o global_place early check_floorplan DDRC_COPY_VIEWS=$(CI_COPY_VIEWS) \
	  SIGNOFF_EARLY_ARGS="-D copy_views=$(CI_COPY_VIEWS)"

# Each level's flow steps share its build folder, so a level's steps run in
# order; the bench runs beside them. Once the copy's abstract is written from
# its global placement, the copy's checks run beside the top's steps.
ci-flow:
	$(MAKE) --no-print-directory -j1 copy-abstract
	$(MAKE) --no-print-directory -j2 copy-ci ci-top

ci:
	$(MAKE) --no-print-directory -j2 bench ci-flow

# FULL SIGN-OFF
# Both levels, each with its own sign-off, then the project's checks. The
# copy's sign-off runs beside the top's flow, which reads only the copy's
# views; each flow's steps stay in order (-j1). A sign-off that fails does
# not stop the other level's: the target runs both and the checks, and
# fails at the end if any of them failed. A flow that fails stops it.
signoff:
	$(MAKE) --no-print-directory copy-views
	@mkdir -p $(OUT); rm -f $(OUT)/copy.status; \
	{ $(MAKE) --no-print-directory copy-signoff; echo $$? > $(OUT)/copy.status; } & \
	$(MAKE) --no-print-directory -j1 final; top=$$?; \
	wait; copy=$$(cat $(OUT)/copy.status 2>/dev/null || echo missing); \
	if [ $$top -ne 0 ]; then echo "make signoff: the top's flow failed ($$top); copy sign-off exit $$copy" >&2; exit 1; fi; \
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(OUT)/full; full=$$?; \
	$(MAKE) --no-print-directory -k checks; checks=$$?; \
	echo "make signoff: copy sign-off exit $$copy, top sign-off exit $$full, checks exit $$checks"; \
	[ "$$copy" = 0 ] && [ $$full -eq 0 ] && [ $$checks -eq 0 ]

# PROTOCOL MODELS (outside CI)
model:
	scripts/run_models.sh

clean:
	rm -rf build/flow build/copy build/signoff $(VIEWS_DIR) $(VIEWS_WORK)

# HAND-OFF VIEWS
# Each level gets its own folder and manifest, build/views/ddrc_copy first
# and then build/views/ddrc, whose timing models are written on the copy's
# hand-off Liberty of the same corner.
# Routed views read the database that each level's sign-off run exported
# beside its extraction, because the SPEF uses that database's names, and
# the flow's GDS. They need make copy-signoff and make signoff first.
# VIEWS_UNROUTED=1 is a trial on databases without wires (VIEWS_COPY_DB,
# VIEWS_TOP_DB): the Liberty rests on placement estimates, a clock without
# its tree stays ideal, and there is no GDS and no SPEF.
VIEWS_DIR      ?= build/views
VIEWS_WORK     ?= build/views_work
VIEWS_UNROUTED ?= 0
VIEWS_THREADS  ?= 3
VIEWS_COPY_SIGNOFF ?= $(COPY_OUT)
VIEWS_TOP_SIGNOFF  ?= $(OUT)/full

ifeq ($(VIEWS_UNROUTED),1)
VIEWS_COPY_DB ?= $(COPY_RESULTS)/3_place.odb
VIEWS_TOP_DB  ?= $(FLOW_RESULTS)/3_place.odb
VIEWS_KIND    := unrouted trial, Liberty on placement estimates, no GDS and no SPEF
VIEWS_CLOCKS  := ideal
VIEWS_COPY_ORIGIN := $(VIEWS_COPY_DB)
VIEWS_TOP_ORIGIN  := $(VIEWS_TOP_DB)
VIEWS_COPY_INPUTS := $(VIEWS_COPY_DB)
VIEWS_TOP_INPUTS  := $(VIEWS_TOP_DB)
else
VIEWS_COPY_DB   := $(VIEWS_COPY_SIGNOFF)/layout/final.odb
VIEWS_TOP_DB    := $(VIEWS_TOP_SIGNOFF)/layout/final.odb
VIEWS_COPY_SPEF := $(VIEWS_COPY_SIGNOFF)/parasitics
VIEWS_TOP_SPEF  := $(VIEWS_TOP_SIGNOFF)/parasitics
VIEWS_COPY_GDS  := $(COPY_RESULTS)/6_final.gds
VIEWS_TOP_GDS   := $(FLOW_RESULTS)/6_final.gds
VIEWS_KIND      := routed, SPEF from the sign-off extraction, GDS from the flow
VIEWS_COPY_ORIGIN := $(VIEWS_COPY_DB), exported by sign-off from $(COPY_RESULTS)/6_final.odb
VIEWS_TOP_ORIGIN  := $(VIEWS_TOP_DB), exported by sign-off from $(FLOW_RESULTS)/6_final.odb
VIEWS_COPY_INPUTS := $(VIEWS_COPY_DB) $(VIEWS_COPY_SIGNOFF)/layout/export.tcl \
                     $(VIEWS_COPY_SPEF)/SS.spef $(VIEWS_COPY_SPEF)/FF.spef \
                     $(COPY_RESULTS)/6_final.odb $(VIEWS_COPY_GDS)
VIEWS_TOP_INPUTS  := $(VIEWS_TOP_DB) $(VIEWS_TOP_SIGNOFF)/layout/export.tcl \
                     $(VIEWS_TOP_SPEF)/SS.spef $(VIEWS_TOP_SPEF)/FF.spef \
                     $(FLOW_RESULTS)/6_final.odb $(VIEWS_TOP_GDS)
endif

VIEWS_INPUTS := $(VIEWS_COPY_INPUTS) $(VIEWS_TOP_INPUTS) \
                $(foreach level,ddrc_copy ddrc,constraints/$(level)_func.sdc constraints/$(level)_shift.sdc)
VIEWS_FILES   = $(1).lef $(1)_ss.lib $(1)_ff.lib $(1).v $(1)_pg.v $(1)_func.sdc $(1)_shift.sdc \
                $(if $(filter 1,$(VIEWS_UNROUTED)),,$(1).gds $(1)_ss.spef $(1)_ff.spef)

# Sign-off must have exported and extracted the flow's final database, and
# no later flow run may have replaced it. The export script in sign-off's
# layout folder names the database it read (set ::so::odb).
define views_signoff_origin
	@exported=$$(sed -n 's/^set ::so::odb "\(.*\)"$$/\1/p' $(1)/layout/export.tcl); \
	if [ "$$(realpath -m "$$exported")" != "$$(realpath -m $(2))" ]; then \
	  echo "views: $(1) was exported from '$$exported', not from $(2)" >&2; exit 1; \
	fi; \
	if [ $(2) -nt $(1)/parasitics/SS.spef ]; then \
	  echo "views: $(2) is newer than the extraction in $(1); run its sign-off again" >&2; exit 1; \
	fi
endef

# One openroad session a corner: level, corner, script, database, extraction
define views_session
	set -o pipefail; \
	DDRC_CORNER=$(2) DDRC_LIBS="$$(cat $(VIEWS_WORK)/$(1)/$(2).libs)" DDRC_DB=$(4) \
	DDRC_SDC=$(VIEWS_WORK)/$(1)/func_model.sdc DDRC_SPEF_DIR=$(5) DDRC_UNROUTED=$(VIEWS_UNROUTED) \
	DDRC_UNBUILT_CLOCKS=$(VIEWS_CLOCKS) \
	DDRC_PLATFORM=$(FLOW_HOME)/platforms/asap7 DDRC_VIEWS=$(VIEWS_DIR)/$(1) \
	DDRC_SOURCES=$(VIEWS_WORK)/$(1)/sources \
	  openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(3) 2>&1 | tee $(VIEWS_WORK)/$(1)/$(2).log
endef

# One level: level, script, database, extraction, GDS, origin, flow command
define views_level
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	sed '/^set_driving_cell/d' constraints/$(1)_func.sdc > $(VIEWS_WORK)/$(1)/func_model.sdc
	$(7) print-SLOW_LIB_FILES | sed 's/^[^:]*: //' > $(VIEWS_WORK)/$(1)/SS.libs
	$(7) print-FAST_LIB_FILES | sed 's/^[^:]*: //' > $(VIEWS_WORK)/$(1)/FF.libs
	$(call views_session,$(1),SS,$(2),$(3),$(4))
	$(call views_session,$(1),FF,$(2),$(3),$(4))
	$(if $(filter ddrc_copy,$(1)),python3 flow/copy/view_lef.py $(VIEWS_DIR)/$(1)/$(1).lef $(COPY_VIEW_M6_OPEN))
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(VIEWS_DIR)/$(1)
	printf '%s %s\n' $(1)_func.sdc constraints/$(1)_func.sdc $(1)_shift.sdc constraints/$(1)_shift.sdc \
	  >> $(VIEWS_WORK)/$(1)/sources
	$(if $(5),cp $(5) $(VIEWS_DIR)/$(1)/$(1).gds)
	$(if $(5),echo "$(1).gds $(5)" >> $(VIEWS_WORK)/$(1)/sources)
	set -e; cd $(VIEWS_DIR)/$(1); \
	work=$(abspath $(VIEWS_WORK))/$(1); \
	for file in $(call VIEWS_FILES,$(1)); do \
	  test -s $$file && grep -q "^$$file " $$work/sources || { echo "views: $(1) has no $$file" >&2; exit 1; }; \
	done; \
	macros=$$(cat $$work/SS.libs $$work/FF.libs | tr ' ' '\n' | grep -v -e /asap7sc7p5t_ -e '^$$' | sort -u); \
	state=$$(git -C $(CURDIR) status --porcelain --untracked-files=no | grep -q . && echo dirty || echo clean); \
	{ \
	  echo "level     $(1)"; \
	  echo "views     $(VIEWS_KIND)"; \
	  echo "database  $(6)"; \
	  echo "          modified $$(date -u -r $(abspath $(3)) '+%Y-%m-%d %H:%M UTC')"; \
	  echo "macros    $$(echo $${macros:-none} | sed 's/ /\n          /g')"; \
	  echo "checkout  $$(git -C $(CURDIR) describe --always --dirty) ($$(git -C $(CURDIR) rev-parse HEAD)), $$state"; \
	  echo; \
	  printf '%-18s %11s  %s\n' file bytes source; \
	  while read -r file source; do \
	    size=$$(stat -c %s $$file); \
	    printf '%-18s %11s  %s\n' $$file $$size "$$source"; \
	  done < $$work/sources; \
	} > manifest.txt
endef

views:
	@for input in $(VIEWS_INPUTS); do \
	  test -s $$input || { echo "views: missing input $$input" >&2; exit 1; }; \
	done
ifneq ($(VIEWS_UNROUTED),1)
	$(call views_signoff_origin,$(VIEWS_COPY_SIGNOFF),$(COPY_RESULTS)/6_final.odb)
	$(call views_signoff_origin,$(VIEWS_TOP_SIGNOFF),$(FLOW_RESULTS)/6_final.odb)
endif
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	$(call views_level,ddrc_copy,flow/copy/views.tcl,$(VIEWS_COPY_DB),$(VIEWS_COPY_SPEF),$(VIEWS_COPY_GDS),$(VIEWS_COPY_ORIGIN),$(COPY_ORFS))
	$(call views_level,ddrc,scripts/views.tcl,$(VIEWS_TOP_DB),$(VIEWS_TOP_SPEF),$(VIEWS_TOP_GDS),$(VIEWS_TOP_ORIGIN),$(ORFS) DDRC_COPY_VIEWS=$(abspath $(VIEWS_DIR)/ddrc_copy))
