SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# modules built apart (flat for none), so that every cell of the netlist carries its module's path;
# a flat build came out within a percent of it in area and slack
SYNTH_HIERARCHY ?= bcd_engine bcd_lane bcd_window bcd_reduce bcd_ctrl bcd_builder bcd_recip bcd_decide \
    bcd_apb_bridge bcd_regs bcd_input bcd_result

# synthesis
$(STAMPS)/synth.sha: $(SRAM_VIEWS)
$(STAMPS)/synth.sha: HASHED = design.json $(RTL_FILES) tools/synth.tcl constraints/bcd.sdc /opt/signoff/sdc.tcl \
    $(SRAM_VIEWS) $(SLOW_LIB) $(FLOW_HOME)/platforms/sky130hd/config.mk
$(STAMPS)/synth.sha: SETTINGS = $(shell gatesyn --version) $(SYNTH_HIERARCHY)

# every RTL file must be listed in design.json
UNLISTED_RTL := $(filter-out $(RTL_FILES),$(wildcard rtl/*.sv))

# the results go to a fresh folder, which replaces build/syn once the run has passed
build/syn/bcd.v: $(STAMPS)/synth.sha
	$(if $(UNLISTED_RTL),$(error design.json does not list $(UNLISTED_RTL)))
	folder=$$(mktemp -d build/syn.XXXXXX) && \
	gatesyn tools/synth.tcl $$folder '$(SYNTH_HIERARCHY)' $(RTL_FILES) > $$folder/synth.log 2>&1 \
	    || { tail -30 $$folder/synth.log; rm -rf $$folder; exit 1; }; \
	rm -rf build/syn && mv $$folder build/syn
	grep -E 'FLOW-040|PROOF-001' build/syn/synth.log

# equivalence of a netlist (the synthesized one unless EQ_NETLIST names another) with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with copies of its inputs one level below
EQ_NETLIST ?= build/syn/bcd.v
EQ_NAME := $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR := build/eq/$(EQ_NAME)

$(STAMPS)/eq-ref.sha: $(SRAM_VIEWS)
$(STAMPS)/eq-ref.sha: HASHED = design.json $(RTL_FILES) $(SRAM_VIEWS) $(SLOW_LIB)
$(STAMPS)/eq-ref.sha: SETTINGS = $(shell gatesyn --version)

build/eq/ref/ref.v: $(STAMPS)/eq-ref.sha
	mkdir -p build/eq/ref
	gatesyn ref --top bcd --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	    --findings build/eq/ref/findings.txt -o $@ $(RTL_FILES) > build/eq/ref/ref.log 2>&1 \
	    || { tail -30 build/eq/ref/ref.log; exit 1; }

$(STAMPS)/eq-$(EQ_NAME).sha: $(EQ_NETLIST) build/eq/ref/ref.v build/syn/bcd.v
$(STAMPS)/eq-$(EQ_NAME).sha: HASHED = $(EQ_NETLIST) build/eq/ref/ref.v build/eq/ref/ref.v.boxes tools/eqcheck.job \
    tools/strip_port.tcl
$(STAMPS)/eq-$(EQ_NAME).sha: SETTINGS = $(shell eqcheck --version)

$(EQ_DIR)/passed: $(STAMPS)/eq-$(EQ_NAME).sha
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net $(EQ_DIR)/lib
	cp build/eq/ref/ref.v build/eq/ref/ref.v.boxes $(EQ_DIR)/ref/
	cp -r build/syn/stages $(EQ_DIR)/stages
	cp $(SLOW_LIB) $(EQ_DIR)/lib/cells.lib
	cp $(SRAM_LIB) $(EQ_DIR)/lib/sram.lib
	tclsh tools/strip_port.tcl $(EQ_NETLIST) $(EQ_DIR)/net/bcd.v bcd scan_out
	cp tools/eqcheck.job $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep 'Verdict' eqcheck.out | cut -c1-400; test $$status -eq 0 || { echo "eqcheck exit $$status"; exit 1; }; }
	touch $@

# the rest of the project asks for the check by its kind
equivalence eqcheck: $(EQ_DIR)/passed

# sign-off
early: $(PLACED_DEF) $(SRAM_VIEWS)
	signoff run signoff/bcd.toml --early $(PLACED_DEF)

early-synth: build/syn/bcd.v $(SRAM_VIEWS)
	signoff run signoff/bcd.toml --early build/syn/bcd.v

.PHONY: equivalence eqcheck early early-synth
