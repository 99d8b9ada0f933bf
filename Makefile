SHELL := /bin/bash
.DEFAULT_GOAL := synth

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# build/ may be a link made by hand; where it is missing, a plain folder is made
$(shell mkdir -p "$$(readlink -m build)")

include stamps.mk

# run-time views of the SRAM
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB := build/views/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := build/views/$(SRAM).lef
SRAM_VIEWS := $(SRAM_LIB) $(SRAM_LEF)

$(STAMPS)/views.sha: HASHED = scripts/views.tcl $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM).lef

$(SRAM_VIEWS) &: $(STAMPS)/views.sha
	tclsh scripts/views.tcl build/views

views: $(SRAM_VIEWS)

# layout results that the sign-off runs read
PLACED_DEF ?= build/pnr/3_place.def
PLACED_NETLIST ?= build/pnr/3_place.v
FINAL_DEF ?= build/pnr/final.def
FINAL_GDS ?= build/pnr/final.gds

# synthesis, equivalence and sign-off runs
include tools/synth.mk

synth: build/syn/bcd.v

# hand-off views of the 72 MHz base and of the 75 MHz ECO revision (make handoff, or handoff-base
# and handoff-eco alone)
HANDOFF_BASE_DIR = build/handoff/base
HANDOFF_ECO_DIR = build/handoff/eco

# floorplan, placement, routing, the ECO round and the hand-off views
-include tools/pnr.mk
PNR_DIR ?= build/pnr

# each layout stage writes its DEF and netlist beside its database
$(PNR_DIR)/%.def $(PNR_DIR)/%.v: $(PNR_DIR)/%.odb ;

# testbench
-include tb/bench.mk

# floorplan and scan targets held against the placed design
CHECK_FLOORPLAN ?= openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN)

-include checks.mk

ci:
	bash .ci/run

.PHONY: views synth check-floorplan ci FORCE

print-%:
	@echo '$($*)'

# the grid's feed points for sign-off follow the core outline; rewrite them after an outline change
signoff/power_sources.toml: build/pnr/power_sources.csv scripts/power_sources.py
	python3 scripts/power_sources.py $< $@

power-sources: signoff/power_sources.toml

.PHONY: power-sources

# the 75 MHz revision's design description differs from the base's only in the period of clk
build/eco/design.json: design.json
	@mkdir -p $(@D)
	sed -e 's/"period_ns": 13.888/"period_ns": 13.333/' -e 's/"target_ns": 13.888/"target_ns": 13.333/' $< > $@
	@grep -q '"period_ns": 13.333' $@

# clock insertion delays of both revisions at each corner, on the DEF and the hand-off SPEF of that corner
CLOCK_INSERTION_DIR = build/clock_insertion
CLOCK_INSERTION = $(foreach revision,base eco,$(foreach corner,$(HANDOFF_CORNERS),$(CLOCK_INSERTION_DIR)/$(revision)_$(corner).txt))

define clock_insertion
	@mkdir -p $(@D)
	CLOCK_LABEL=$(1) CLOCK_CORNER=$* DEF_FILE=$(2) SPEF_FILE=$(3) CLK_PERIOD=$(4) REFERENCE_SDC=$(5) \
	  openroad -threads 1 -no_splash -exit scripts/clock_insertion.tcl > $(@:.txt=.log) 2>&1 || \
	  { tail -5 $(@:.txt=.log); exit 1; }
	grep '^clock_insertion:' $(@:.txt=.log) > $@
	@test $$(wc -l < $@) -eq 5 || { echo "$@: expected 5 lines"; rm $@; exit 1; }
endef

$(CLOCK_INSERTION_DIR)/base_%.txt: scripts/clock_insertion.tcl $(SDC_FILE) build/pnr/final.def $(HANDOFF_BASE_DIR)/bcd_%.spef \
  $(HANDOFF_BASE_DIR)/bcd_func.sdc
	$(call clock_insertion,base,build/pnr/final.def,$(HANDOFF_BASE_DIR)/bcd_$*.spef,$(BASE_PERIOD),$(HANDOFF_BASE_DIR)/bcd_func.sdc)

$(CLOCK_INSERTION_DIR)/eco_%.txt: scripts/clock_insertion.tcl $(SDC_FILE) build/eco/final.def $(HANDOFF_ECO_DIR)/bcd_%.spef \
  $(HANDOFF_ECO_DIR)/bcd_func.sdc
	$(call clock_insertion,eco,build/eco/final.def,$(HANDOFF_ECO_DIR)/bcd_$*.spef,$(ECO_PERIOD),$(HANDOFF_ECO_DIR)/bcd_func.sdc)

clock-insertion: $(CLOCK_INSERTION)
	@cat $^

.PHONY: clock-insertion

# Both revisions from a clean checkout to GDS and their hand-off views, then the sign-off command on
# each and the own checks. Every part runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS passes --record or --release to both sign-off runs.
SIGNOFF_FLAGS ?=

signoff:
	@status=0; \
	$(MAKE) synth && $(MAKE) -f tools/pnr.mk finish && $(MAKE) -f tools/pnr.mk eco && $(MAKE) build/eco/design.json || status=1; \
	$(MAKE) -k handoff || status=1; \
	$(MAKE) check-handoff-faults || status=1; \
	$(MAKE) clock-insertion || status=1; \
	signoff run signoff/bcd.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/bcd_eco.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

.PHONY: signoff
