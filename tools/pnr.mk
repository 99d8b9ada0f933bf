PNR_DIR ?= build/pnr
PNR_THREADS ?= 4
PNR_PLACE_THREADS ?= 8
NETLIST ?= build/syn/bcd.v
SDC_FILE ?= constraints/bcd.sdc
export NETLIST SDC_FILE
export RESULTS_DIR = $(PNR_DIR)

# laypnr's own commands and options, which the layout scripts call through procs of this file
export FLOW_HOOKS = tools/pnr_hooks.tcl

PNR_COMMON = flow/settings.tcl flow/common.tcl $(FLOW_HOOKS)

include stamps.mk
PNR_STAMPS = $(STAMPS)/$(notdir $(PNR_DIR))

# laypnr on a stage's script, timed, with its log beside the results
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	@start=$$(date +%s); \
	laypnr -threads $(1) -no_splash -exit -log $(PNR_DIR)/logs/$(notdir $(basename $@)).log $(2) > /dev/null || \
	  { tail -20 $(PNR_DIR)/logs/$(notdir $(basename $@)).log; exit 1; }; \
	echo "$(notdir $@): $$(( $$(date +%s) - start )) s"
endef

.PHONY: floorplan place cts route balance finish check-floorplan-faults check-route-faults

floorplan: $(PNR_DIR)/2_6_scan.odb

place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/place.png

cts: $(PNR_DIR)/4_cts.odb

route: $(PNR_DIR)/5_route.odb

balance: $(PNR_DIR)/5_balance.odb

finish: $(PNR_DIR)/final.gds $(PNR_DIR)/final.png

$(PNR_STAMPS)-2_1_floorplan.sha: HASHED = flow/floorplan.tcl $(PNR_COMMON) $(NETLIST) $(SDC_FILE) build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
$(PNR_STAMPS)-2_1_floorplan.sha: $(NETLIST) build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
$(PNR_DIR)/2_1_floorplan.odb: $(PNR_STAMPS)-2_1_floorplan.sha
	$(call pnr_stage,$(PNR_THREADS),flow/floorplan.tcl)

$(PNR_STAMPS)-2_2_macros.sha: HASHED = flow/macros.tcl $(PNR_COMMON) $(PNR_STAMPS)-2_1_floorplan.sha
$(PNR_STAMPS)-2_2_macros.sha: $(PNR_STAMPS)-2_1_floorplan.sha
$(PNR_DIR)/2_2_macros.odb: $(PNR_STAMPS)-2_2_macros.sha | $(PNR_DIR)/2_1_floorplan.odb
	$(call pnr_stage,$(PNR_THREADS),flow/macros.tcl)

$(PNR_STAMPS)-2_3_keepout.sha: HASHED = flow/keepout.tcl $(PNR_COMMON) $(PNR_STAMPS)-2_2_macros.sha
$(PNR_STAMPS)-2_3_keepout.sha: $(PNR_STAMPS)-2_2_macros.sha
$(PNR_DIR)/2_3_keepout.odb: $(PNR_STAMPS)-2_3_keepout.sha | $(PNR_DIR)/2_2_macros.odb
	$(call pnr_stage,$(PNR_THREADS),flow/keepout.tcl)

$(PNR_STAMPS)-2_4_pins.sha: HASHED = flow/pins.tcl $(PNR_COMMON) $(PNR_STAMPS)-2_3_keepout.sha
$(PNR_STAMPS)-2_4_pins.sha: $(PNR_STAMPS)-2_3_keepout.sha
$(PNR_DIR)/2_4_pins.odb: $(PNR_STAMPS)-2_4_pins.sha | $(PNR_DIR)/2_3_keepout.odb
	$(call pnr_stage,$(PNR_THREADS),flow/pins.tcl)

$(PNR_STAMPS)-2_5_pdn.sha: HASHED = flow/pdn.tcl $(PNR_COMMON) $(PNR_STAMPS)-2_4_pins.sha
$(PNR_STAMPS)-2_5_pdn.sha: $(PNR_STAMPS)-2_4_pins.sha
$(PNR_DIR)/2_5_pdn.odb: $(PNR_STAMPS)-2_5_pdn.sha | $(PNR_DIR)/2_4_pins.odb
	$(call pnr_stage,$(PNR_THREADS),flow/pdn.tcl)

$(PNR_STAMPS)-2_6_scan.sha: HASHED = flow/scan_swap.tcl $(PNR_COMMON) $(PNR_STAMPS)-2_5_pdn.sha
$(PNR_STAMPS)-2_6_scan.sha: $(PNR_STAMPS)-2_5_pdn.sha
$(PNR_DIR)/2_6_scan.odb: $(PNR_STAMPS)-2_6_scan.sha | $(PNR_DIR)/2_5_pdn.odb
	$(call pnr_stage,$(PNR_THREADS),flow/scan_swap.tcl)

$(PNR_STAMPS)-3_1_global_place.sha: HASHED = flow/global_place.tcl $(PNR_COMMON) $(PNR_STAMPS)-2_6_scan.sha
$(PNR_STAMPS)-3_1_global_place.sha: $(PNR_STAMPS)-2_6_scan.sha
$(PNR_DIR)/3_1_global_place.odb: $(PNR_STAMPS)-3_1_global_place.sha | $(PNR_DIR)/2_6_scan.odb
	$(call pnr_stage,$(PNR_PLACE_THREADS),flow/global_place.tcl)

$(PNR_STAMPS)-3_2_scan_stitch.sha: HASHED = flow/scan_stitch.tcl $(PNR_COMMON) $(PNR_STAMPS)-3_1_global_place.sha
$(PNR_STAMPS)-3_2_scan_stitch.sha: $(PNR_STAMPS)-3_1_global_place.sha
$(PNR_DIR)/3_2_scan_stitch.odb: $(PNR_STAMPS)-3_2_scan_stitch.sha | $(PNR_DIR)/3_1_global_place.odb
	$(call pnr_stage,$(PNR_THREADS),flow/scan_stitch.tcl)

$(PNR_STAMPS)-3_place.sha: HASHED = flow/place.tcl $(PNR_COMMON) $(PNR_STAMPS)-3_2_scan_stitch.sha
$(PNR_STAMPS)-3_place.sha: $(PNR_STAMPS)-3_2_scan_stitch.sha
$(PNR_DIR)/3_place.odb: $(PNR_STAMPS)-3_place.sha | $(PNR_DIR)/3_2_scan_stitch.odb
	$(call pnr_stage,$(PNR_PLACE_THREADS),flow/place.tcl)

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb ;

$(PNR_STAMPS)-4_cts.sha: HASHED = flow/cts.tcl $(PNR_COMMON) $(PNR_STAMPS)-3_place.sha
$(PNR_STAMPS)-4_cts.sha: $(PNR_STAMPS)-3_place.sha
$(PNR_DIR)/4_cts.odb: $(PNR_STAMPS)-4_cts.sha | $(PNR_DIR)/3_place.odb
	$(call pnr_stage,$(PNR_PLACE_THREADS),flow/cts.tcl)

$(PNR_STAMPS)-5_route.sha: HASHED = flow/route.tcl flow/antenna_pins.tcl $(PNR_COMMON) $(PNR_STAMPS)-4_cts.sha
$(PNR_STAMPS)-5_route.sha: $(PNR_STAMPS)-4_cts.sha
$(PNR_DIR)/5_route.odb: $(PNR_STAMPS)-5_route.sha | $(PNR_DIR)/4_cts.odb
	$(call pnr_stage,$(PNR_PLACE_THREADS),flow/route.tcl)

# the routed clk tree balanced on OpenROAD's extraction, which laypnr's stage script calls
$(PNR_STAMPS)-5_balance.sha: HASHED = flow/clock_balance.tcl flow/extract.tcl flow/via_resistance.tcl flow/antenna_pins.tcl \
  $(PNR_COMMON) $(PNR_STAMPS)-5_route.sha
$(PNR_STAMPS)-5_balance.sha: $(PNR_STAMPS)-5_route.sha
$(PNR_DIR)/5_balance.odb: $(PNR_STAMPS)-5_balance.sha | $(PNR_DIR)/5_route.odb
	$(call pnr_stage,$(PNR_PLACE_THREADS),flow/clock_balance.tcl)

$(PNR_STAMPS)-final.sha: HASHED = flow/finish.tcl $(PNR_COMMON) $(PNR_STAMPS)-5_balance.sha
$(PNR_STAMPS)-final.sha: $(PNR_STAMPS)-5_balance.sha
$(PNR_DIR)/final.odb: $(PNR_STAMPS)-final.sha | $(PNR_DIR)/5_balance.odb
	$(call pnr_stage,$(PNR_PLACE_THREADS),flow/finish.tcl)

$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb ;

# the layout is merged with the cells' and memories' GDS by KLayout
$(PNR_DIR)/final.gds: flow/gds.py $(PNR_DIR)/final.def
	klayout -zz -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ -r flow/gds.py > $(PNR_DIR)/logs/gds.log 2>&1 || \
	  { tail -20 $(PNR_DIR)/logs/gds.log; exit 1; }
	@test -s $@

$(PNR_DIR)/final.png: flow/picture.tcl $(PNR_DIR)/final.def
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1
	@test -s $@

# laypnr draws no picture, so OpenROAD does
$(PNR_DIR)/place.png: flow/picture.tcl $(PNR_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit $< > $(PNR_DIR)/logs/picture.log 2>&1
	@test -s $@

# the floorplan and scan check reads the placed DEF in laypnr
CHECK_FLOORPLAN = laypnr -threads 4 -no_splash -exit scripts/check_floorplan.tcl

# each fault must make the check fail
check-floorplan-faults: $(PNR_DIR)/3_place.odb
	@mkdir -p $(PNR_DIR)/faults
	sed -f tests/faults/macro_r90.sed $(PNR_DIR)/3_place.def > $(PNR_DIR)/faults/macro_r90.def
	DEF_FILE=$(PNR_DIR)/3_place.def FAULT_DEF=$(PNR_DIR)/faults/cell_in_keepout.def \
	  laypnr -no_splash -exit tests/faults/cell_in_keepout.tcl > $(PNR_DIR)/faults/cell_in_keepout.log 2>&1
	@for fault in macro_r90 cell_in_keepout; do \
	  if DEF_FILE=$(PNR_DIR)/faults/$$fault.def $(CHECK_FLOORPLAN) \
	       > $(PNR_DIR)/faults/$$fault.check.log 2>&1; then \
	    echo "fault $$fault passed the floorplan check"; exit 1; \
	  fi; \
	  grep FAIL $(PNR_DIR)/faults/$$fault.check.log | head -3; \
	done

# a signal wire moved to met5 must fail the check on the routed layout
check-route-faults: $(PNR_DIR)/final.def
	@mkdir -p $(PNR_DIR)/faults
	sed -f tests/faults/route_met5.sed $(PNR_DIR)/final.def > $(PNR_DIR)/faults/route_met5.def
	@if DEF_FILE=$(PNR_DIR)/faults/route_met5.def $(CHECK_FLOORPLAN) > $(PNR_DIR)/faults/route_met5.check.log 2>&1; then \
	  echo "fault route_met5 passed the floorplan check"; exit 1; \
	fi
	@grep FAIL $(PNR_DIR)/faults/route_met5.check.log | head -3

# timing ECO of the 75 MHz revision: a script on the frozen routed database of the base
ECO_DIR ?= build/eco
ECO_PERIOD ?= 13.333
ECO_STAMPS = $(STAMPS)/eco

$(ECO_STAMPS)-route.sha: HASHED = flow/eco.tcl flow/antenna_pins.tcl $(PNR_COMMON) $(PNR_STAMPS)-final.sha
$(ECO_STAMPS)-route.sha: private SETTINGS = $(ECO_PERIOD)
$(ECO_STAMPS)-route.sha: $(PNR_STAMPS)-final.sha
$(ECO_DIR)/5_route.odb: $(ECO_STAMPS)-route.sha | $(PNR_DIR)/final.odb
	@mkdir -p $(ECO_DIR)/logs
	CLK_PERIOD=$(ECO_PERIOD) ECO_BASE_DIR=$(PNR_DIR) RESULTS_DIR=$(ECO_DIR) \
	  laypnr -threads $(PNR_PLACE_THREADS) -no_splash -exit -log $(ECO_DIR)/logs/eco.log flow/eco.tcl > /dev/null || \
	  { tail -20 $(ECO_DIR)/logs/eco.log; exit 1; }
	@grep '^eco:' $(ECO_DIR)/logs/eco.log

$(ECO_DIR)/final.odb: $(ECO_DIR)/5_route.odb
	CLK_PERIOD=$(ECO_PERIOD) RESULTS_DIR=$(ECO_DIR) ROUTED_STAGE=5_route \
	  laypnr -threads $(PNR_PLACE_THREADS) -no_splash -exit -log $(ECO_DIR)/logs/final.log flow/finish.tcl > /dev/null || \
	  { tail -20 $(ECO_DIR)/logs/final.log; exit 1; }

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: flow/gds.py $(ECO_DIR)/final.def
	klayout -zz -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ -r flow/gds.py > $(ECO_DIR)/logs/gds.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@test -s $@

eco: $(ECO_DIR)/final.gds

.PHONY: eco

# hand-off views of both revisions, each from its routed database into a folder of its own
BASE_PERIOD ?= 13.888
HANDOFF_BASE_DIR ?= build/handoff/base
HANDOFF_ECO_DIR ?= build/handoff/eco
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# laypnr on the hand-off script for a view or corner: view, hand-off folder, routed folder, clk period
define handoff_session
	@mkdir -p $(2)/logs
	@start=$$(date +%s); \
	HANDOFF_VIEW=$(1) HANDOFF_DIR=$(2) RESULTS_DIR=$(3) CLK_PERIOD=$(4) \
	  laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(2)/logs/$(1).log flow/handoff.tcl > /dev/null || \
	  { tail -20 $(2)/logs/$(1).log; exit 1; }; \
	echo "handoff $(notdir $(2)) $(1): $$(( $$(date +%s) - start )) s"
endef

# the rules of one revision: name, routed folder, hand-off folder, clk period
define handoff_rules
$(1)_HANDOFF_INPUTS = flow/handoff.tcl $(PNR_COMMON) $(SDC_FILE) $(2)/final.odb $(STAMPS)/handoff-$(1).sha
$(1)_HANDOFF_VIEWS = $(addprefix $(3)/bcd,.gds .lef .v _power.v _func.sdc _shift.sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(3)/bcd_$(corner).lib $(3)/bcd_$(corner).spef)

# a change of period alone rewrites the views
$(STAMPS)/handoff-$(1).sha: HASHED = flow/handoff.tcl flow/extract.tcl flow/via_resistance.tcl
$(STAMPS)/handoff-$(1).sha: private SETTINGS = $(2) $(3) $(4)

$(3)/bcd.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/bcd.lef $(3)/bcd.v $(3)/bcd_power.v &: $$($(1)_HANDOFF_INPUTS)
	$$(call handoff_session,abstract,$(3),$(2),$(4))

$(3)/bcd_func.sdc $(3)/bcd_shift.sdc: $(3)/bcd_%.sdc: $$($(1)_HANDOFF_INPUTS)
	$$(call handoff_session,$$*,$(3),$(2),$(4))

# the timing models are written without the ports' drive and load, whose cell belongs to the slow library
$(3)/bcd_model.sdc: $(SDC_FILE)
	@mkdir -p $$(@D)
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' $$< > $$@

# Each corner's parasitics come from OpenROAD's extraction of the routed DEF, which sign-off uses too;
# laypnr's own extraction of the same rules put the clk arrivals up to 0.16 ns earlier. laypnr then
# writes the corner's timing model on them.
$(3)/bcd_%.spef: $(2)/final.def $(STAMPS)/handoff-$(1).sha
	@mkdir -p $$(@D)/logs
	@start=$$$$(date +%s); \
	EXTRACT_CORNER=$$* DEF_FILE=$(2)/final.def SPEF_FILE=$$@ \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/extract.tcl > $$(@D)/logs/extract_$$*.log 2>&1 || \
	  { tail -20 $$(@D)/logs/extract_$$*.log; rm -f $$@; exit 1; }; \
	echo "handoff $$(notdir $$(@D)) extract $$*: $$$$(( $$$$(date +%s) - start )) s"

$(3)/bcd_%.lib: $$($(1)_HANDOFF_INPUTS) $(3)/bcd_model.sdc $(3)/bcd_%.spef
	$$(call handoff_session,$$*,$(3),$(2),$(4))

handoff-$(1): $$($(1)_HANDOFF_VIEWS)
	$$(call handoff_session,check,$(3),$(2),$(4))
	@grep '^handoff:' $(3)/logs/check.log

.PHONY: handoff-$(1)
endef

$(eval $(call handoff_rules,base,$(PNR_DIR),$(HANDOFF_BASE_DIR),$(BASE_PERIOD)))
$(eval $(call handoff_rules,eco,$(ECO_DIR),$(HANDOFF_ECO_DIR),$(ECO_PERIOD)))

handoff: handoff-base handoff-eco

# The check runs on three bad copies of the base's folder, made of links to its views: one with a
# Liberty view removed and the SDC of shift mode emptied, one whose LEF obstructs the keep-out on met3,
# and one whose functional SDC has the other revision's clk period. Each copy must fail the check, and
# its log must name what was planted.
HANDOFF_FAULT_DIR = $(HANDOFF_BASE_DIR)-faults

check-handoff-faults: $(base_HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_FAULT_DIR)
	sh tests/faults/handoff_views.sh $(HANDOFF_BASE_DIR) $(HANDOFF_FAULT_DIR)/gaps bcd_tt_025C_1v80.lib bcd_shift.sdc
	sh tests/faults/handoff_views.sh $(HANDOFF_BASE_DIR) $(HANDOFF_FAULT_DIR)/keepout
	rm $(HANDOFF_FAULT_DIR)/keepout/bcd.lef
	awk -v size=$$(sed -n 's/^set keepout_size //p' flow/settings.tcl) -f tests/faults/lef_keepout_obstruction.awk \
	  $(HANDOFF_BASE_DIR)/bcd.lef > $(HANDOFF_FAULT_DIR)/keepout/bcd.lef
	sh tests/faults/handoff_views.sh $(HANDOFF_BASE_DIR) $(HANDOFF_FAULT_DIR)/period
	rm $(HANDOFF_FAULT_DIR)/period/bcd_func.sdc
	sed -f tests/faults/sdc_clk_period.sed $(HANDOFF_BASE_DIR)/bcd_func.sdc > $(HANDOFF_FAULT_DIR)/period/bcd_func.sdc
	@status=0; \
	for fault in gaps keepout period; do \
	  if HANDOFF_VIEW=check HANDOFF_DIR=$(HANDOFF_FAULT_DIR)/$$fault CLK_PERIOD=$(BASE_PERIOD) \
	       laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(HANDOFF_FAULT_DIR)/$$fault.log flow/handoff.tcl > /dev/null; then \
	    echo "FAIL  fault $$fault: the hand-off check passed"; status=1; \
	  fi; \
	done; \
	for expected in 'gaps:^handoff: missing bcd_tt_025C_1v80.lib$$' 'gaps:^handoff: empty bcd_shift.sdc$$' \
	    'keepout:^handoff: keep-out obstructed on met3 ' \
	    'period:^Error: .*func clk period 13.3330, not $(BASE_PERIOD)'; do \
	  fault=$${expected%%:*}; \
	  if grep -qE "$${expected#*:}" $(HANDOFF_FAULT_DIR)/$$fault.log; then \
	    echo "pass  fault $$fault: $$(grep -E "$${expected#*:}" $(HANDOFF_FAULT_DIR)/$$fault.log)"; \
	  else \
	    echo "FAIL  fault $$fault: no line '$${expected#*:}' in $(HANDOFF_FAULT_DIR)/$$fault.log"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: handoff check-handoff-faults
