# the project's own checks, beside sign-off
CHECKS_DIR ?= build/checks
CHECK_FAULTS_DIR = $(CHECKS_DIR)/faults
CHECK_OPENROAD ?= openroad -threads 4 -no_splash -exit

SCAN_NETLIST ?= $(PNR_DIR)/final.v
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
SCAN_CHAIN_COUNT ?= 20
START_DEF ?= $(PNR_DIR)/2_6_scan.def

# The checks read the layout's files and never depend on its targets, so that no check starts a
# layout stage. A missing file fails the check.
CHECK_COMMAND_scan-shift = $(SCAN_SIM) $(BENCH_CELLS) tb/sram_model.v $(SCAN_NETLIST) tb/scan_tb.sv \
  > $(CHECKS_DIR)/scan_shift.sim.log 2>&1; \
  python3 scripts/scan_shift.py $(CHECKS_DIR)/scan_shift.sim.log --status $$? \
    --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --expect-chains $(SCAN_CHAIN_COUNT)
CHECK_CLOSING_scan-shift = ^$(SCAN_CHAIN_COUNT) passed, 0 failed$$

CHECK_COMMAND_xcheck = $(MAKE) --no-print-directory xcheck BENCH_BUILD=$(CHECKS_DIR)
CHECK_CLOSING_xcheck = ^1 passed, 0 failed$$

CHECK_COMMAND_targets = START_DEF=$(START_DEF) DEF_FILE=$(FINAL_DEF) SPEF_FILE=$(CHECKS_DIR)/final_max.spef \
  $(CHECK_OPENROAD) scripts/check_targets.tcl
CHECK_CLOSING_targets = ^[1-9][0-9]* passed, 0 failed$$

CHECK_COMMAND_floorplan = DEF_FILE=$(PLACED_DEF) $(CHECK_FLOORPLAN)
CHECK_CLOSING_floorplan = ^check_floorplan: 0 failures

# The bound checkers of the testbench reach inside the design, which the sign-off bench may not, so they run
# here on the sign-off bench's runs. Every run must report what its checkers saw, so that a build without
# them fails. Runs go on past their first errors, because the design's own assertion of the same rule may
# stop a run before the bound one reports.
BOUND_RUNS ?= workload reset_rst_mid reset_apb reset_first_access cfg_during_slot edge_sets sf1 stalls apb_regs
BOUND_BUILD = $(CHECKS_DIR)/bound

CHECK_COMMAND_bound = BENCH_PLUSARGS=+verilator+error+limit+200 \
  $(MAKE) --no-print-directory bench BENCH_BUILD=$(BOUND_BUILD) BENCH_RUNS="$(BOUND_RUNS)"; \
  status=$$?; \
  for run in $(BOUND_RUNS); do \
    log=$(BOUND_BUILD)/lanes$(BENCH_LANES)/$$run.log; \
    grep -h 'bcd_bind.sv:[0-9]*:' $$log | head -n 3; \
    grep -q '^bound a_loop_5: [1-9][0-9]* estimates' $$log && grep -q '^bound a_bank_ports: [1-9]' $$log \
      && grep -q '^bound a_candidates_once: [1-9][0-9]* builder starts' $$log \
      || { echo "$$run: no count from the bound checkers"; status=1; }; \
  done; \
  exit $$status
CHECK_CLOSING_bound = ^$(words $(BOUND_RUNS)) passed, 0 failed$$

# The ECO revision keeps the base's macro places and the supply nets' special wiring on every layer. The
# round routes no special net, so no difference is allowed.
ECO_FINAL_DEF ?= build/eco/final.def
FROZEN_LEFS ?= $(SRAM_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

CHECK_COMMAND_frozen = python3 scripts/check_frozen.py $(FINAL_DEF) $(ECO_FINAL_DEF) --lef $(FROZEN_LEFS)
CHECK_CLOSING_frozen = ^[1-9][0-9]* passed, 0 failed$$

OWN_CHECKS = scan-shift xcheck targets floorplan bound frozen

# A check passes on exit 0 with its closing line in the log. Its verdict line ends with the log's own
# count.
define check_verdict
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).verdict
	@( $(CHECK_COMMAND_$(1)) ) > $(CHECKS_DIR)/$(1).log 2>&1; code=$$?; \
	count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$|^check_floorplan:' $(CHECKS_DIR)/$(1).log | tail -n 1); \
	if [ $$code -eq 0 ] && grep -qE '$(CHECK_CLOSING_$(1))' $(CHECKS_DIR)/$(1).log; then verdict=pass; else verdict=FAIL; fi; \
	printf '%-5s %-11s %s\n' $$verdict $(1) "$${count:-exit $$code, no count} ($(CHECKS_DIR)/$(1).log)" \
	  | tee $(CHECKS_DIR)/$(1).verdict
endef

$(addprefix own-,$(OWN_CHECKS)): own-%:
	$(call check_verdict,$*)

scan-shift: own-scan-shift
	@grep -q '^pass' $(CHECKS_DIR)/scan-shift.verdict

check-targets: own-targets
	@grep -q '^pass' $(CHECKS_DIR)/targets.verdict

checks: $(addprefix own-,$(OWN_CHECKS))
	@passed=$$(cat $(foreach check,$(OWN_CHECKS),$(CHECKS_DIR)/$(check).verdict) 2>/dev/null | grep -c '^pass'); \
	failed=$$(( $(words $(OWN_CHECKS)) - passed )); \
	echo "checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# each check run on its bad input under tests/faults, made afresh from the layout's files
FAULT_PREPARE_scan-shift = python3 tests/faults/scan_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECK_FAULTS_DIR)/scan_chain.v
FAULT_PREPARE_xcheck = sed -f tests/faults/result_no_reset.sed rtl/bcd_result.sv > $(CHECK_FAULTS_DIR)/bcd_result.sv && \
  ! cmp -s rtl/bcd_result.sv $(CHECK_FAULTS_DIR)/bcd_result.sv
FAULT_PREPARE_targets = awk -f tests/faults/core_height.awk $(START_DEF) > $(CHECK_FAULTS_DIR)/2_6_scan.def && \
  awk -f tests/faults/tap_in_keepout.awk $(FINAL_DEF) | awk -f tests/faults/keepout_wires.awk \
    | sed -f tests/faults/pclk_leaf_delay.sed > $(CHECK_FAULTS_DIR)/final.def
FAULT_PREPARE_floorplan = sed -f tests/faults/macro_r90.sed $(PLACED_DEF) > $(CHECK_FAULTS_DIR)/3_place.def
FAULT_PREPARE_frozen = awk -f tests/faults/frozen_macro_strap.awk $(ECO_FINAL_DEF) > $(CHECK_FAULTS_DIR)/eco_final.def
FAULT_PREPARE_bound = sed -f tests/faults/bench_late_estimate.sed rtl/bcd_reduce.sv > $(CHECK_FAULTS_DIR)/bcd_reduce.sv && \
  ! cmp -s rtl/bcd_reduce.sv $(CHECK_FAULTS_DIR)/bcd_reduce.sv

FAULT_INPUTS_scan-shift = $(CHECK_FAULTS_DIR)/scan_chain.v
FAULT_COMMAND_scan-shift = $(MAKE) --no-print-directory own-scan-shift CHECKS_DIR=$(CHECK_FAULTS_DIR) \
  SCAN_NETLIST=$(CHECK_FAULTS_DIR)/scan_chain.v
FAULT_EXPECT_scan-shift = '^FAIL +chain +3 ' '^FAIL +chain +11 ' '^18 passed, 2 failed$$'

FAULT_INPUTS_xcheck = $(CHECK_FAULTS_DIR)/bcd_result.sv
FAULT_COMMAND_xcheck = $(MAKE) --no-print-directory own-xcheck CHECKS_DIR=$(CHECK_FAULTS_DIR) \
  BENCH_RTL="$(filter-out rtl/bcd_result.sv,$(BENCH_RTL)) $(CHECK_FAULTS_DIR)/bcd_result.sv"
FAULT_EXPECT_xcheck = 'a_known_outputs: .*res_last x' '^0 passed, 1 failed$$'

FAULT_INPUTS_targets = $(CHECK_FAULTS_DIR)/2_6_scan.def $(CHECK_FAULTS_DIR)/final.def
FAULT_COMMAND_targets = $(MAKE) --no-print-directory own-targets CHECKS_DIR=$(CHECK_FAULTS_DIR) \
  START_DEF=$(CHECK_FAULTS_DIR)/2_6_scan.def FINAL_DEF=$(CHECK_FAULTS_DIR)/final.def
FAULT_EXPECT_targets = '^FAIL start_utilization ' '^FAIL keepout_cells ' '^FAIL keepout_signal_wires ' \
  '^FAIL keepout_supply_wires ' '^FAIL power_grid_layers ' '^FAIL pclk_skew '

FAULT_INPUTS_floorplan = $(CHECK_FAULTS_DIR)/3_place.def
FAULT_COMMAND_floorplan = $(MAKE) --no-print-directory own-floorplan CHECKS_DIR=$(CHECK_FAULTS_DIR) \
  PLACED_DEF=$(CHECK_FAULTS_DIR)/3_place.def
FAULT_EXPECT_floorplan = '^FAIL +orientation +u_bank1.u_macro R90'

FAULT_INPUTS_frozen = $(CHECK_FAULTS_DIR)/eco_final.def
FAULT_COMMAND_frozen = $(MAKE) --no-print-directory own-frozen CHECKS_DIR=$(CHECK_FAULTS_DIR) \
  ECO_FINAL_DEF=$(CHECK_FAULTS_DIR)/eco_final.def
FAULT_EXPECT_frozen = '^FAIL +macro u_bank2\.u_macro ' '^FAIL +VDD met4 ' '^[0-9]+ passed, 2 failed$$'

# a new estimate one cycle late at the lanes, in one run
FAULT_INPUTS_bound = $(CHECK_FAULTS_DIR)/bcd_reduce.sv
FAULT_COMMAND_bound = $(MAKE) --no-print-directory own-bound CHECKS_DIR=$(CHECK_FAULTS_DIR) BOUND_RUNS=cfg_during_slot \
  BENCH_RTL="$(filter-out rtl/bcd_reduce.sv,$(BENCH_RTL)) $(CHECK_FAULTS_DIR)/bcd_reduce.sv"
FAULT_EXPECT_bound = 'bcd_bind.sv:[0-9]+: .*a_loop_5: no new estimate at the lanes 5 cycles after the last accumulate' \
  '^0 passed, 1 failed$$'

# A fault is caught when its check fails and the log shows every failure that the fault plants.
define fault_verdict
	@mkdir -p $(CHECK_FAULTS_DIR)
	@rm -f $(CHECK_FAULTS_DIR)/$(1).fault $(CHECK_FAULTS_DIR)/$(1).verdict
	@if ! ( $(FAULT_PREPARE_$(1)) ) > $(CHECK_FAULTS_DIR)/$(1).prepare.log 2>&1; then \
	  echo "FAIL  fault $(1): its bad input could not be made ($(CHECK_FAULTS_DIR)/$(1).prepare.log)"; \
	else \
	  ( $(FAULT_COMMAND_$(1)) ) > /dev/null 2>&1; \
	  verdict=$$(cut -c1-4 $(CHECK_FAULTS_DIR)/$(1).verdict 2>/dev/null); \
	  missing=; \
	  for pattern in $(FAULT_EXPECT_$(1)); do \
	    grep -qE "$$pattern" $(CHECK_FAULTS_DIR)/$(1).log 2>/dev/null || missing="$$missing '$$pattern'"; \
	  done; \
	  if [ "$$verdict" = FAIL ] && [ -z "$$missing" ]; then \
	    echo "pass  fault $(1): the check failed on $(notdir $(FAULT_INPUTS_$(1)))"; \
	  else \
	    echo "FAIL  fault $(1): verdict $${verdict:-none}, missing$$missing ($(CHECK_FAULTS_DIR)/$(1).log)"; \
	  fi; \
	fi | tee $(CHECK_FAULTS_DIR)/$(1).fault
endef

$(addprefix fault-,$(OWN_CHECKS)): fault-%:
	$(call fault_verdict,$*)

check-faults: $(addprefix fault-,$(OWN_CHECKS))
	@passed=$$(cat $(foreach check,$(OWN_CHECKS),$(CHECK_FAULTS_DIR)/$(check).fault) 2>/dev/null | grep -c '^pass'); \
	failed=$$(( $(words $(OWN_CHECKS)) - passed )); \
	echo "check-faults: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: checks check-faults scan-shift check-targets $(addprefix own-,$(OWN_CHECKS)) $(addprefix fault-,$(OWN_CHECKS))
