include tools/sim.mk

VERILATOR ?= verilator
BENCH_BUILD ?= build/bench
BENCH_PERIOD ?= 13.888
BENCH_LANES ?= 6
BENCH_RUNS ?= workload reset_rst_mid reset_apb reset_first_access cfg_during_slot edge_sets sf1 stalls apb_regs symbol_21 \
              dynamic_range pair_missing_last pair_early_last_stray pair_early_last_one_beat pair_early_last_two_beat \
              pair_early_last_reset pair_early_skip pair_both_early_skip pair_stray_waiting pair_stale_mark \
              pair_both_short_skip pair_three_lost pair_missing_short_skip pair_four_short pair_chip_four_ahead \
              pair_chan_four_ahead pair_tag_discard_overrun pair_tag_discard_overrun_chan apb_slow_clock \
              apb_late_clock reset_in_rounds

BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_TB := model/bcd_model.sv tb/bcd_slots.sv tb/sram_model.v tb/bcd_tb.sv tb/bcd_bind.sv
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
               --top-module bcd_tb -j 4 \
               --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# the LANES override reaches the design through a bench parameter that only these builds define
$(BENCH_BUILD)/lanes%/Vbcd_tb: $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_FLAGS) -DBENCH_LANES -GLANES=$* --Mdir $(@D) -o Vbcd_tb \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(BENCH_BUILD)/model/Vbcd_model_test: model/bcd_model.sv tb/bcd_slots.sv model/bcd_model_test.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_FLAGS:bcd_tb=bcd_model_test) --Mdir $(@D) -o Vbcd_model_test $^ \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

bench: $(BENCH_BUILD)/lanes$(BENCH_LANES)/Vbcd_tb
	tb/run_bench.sh $(BENCH_PERIOD) "$(BENCH_RUNS)" $^

bench-lanes: $(BENCH_BUILD)/lanes6/Vbcd_tb $(BENCH_BUILD)/lanes8/Vbcd_tb $(BENCH_BUILD)/lanes10/Vbcd_tb
	tb/run_bench.sh $(BENCH_PERIOD) "$(BENCH_RUNS)" $^

bench-model: $(BENCH_BUILD)/model/Vbcd_model_test
	@$< > $(<D)/run.log 2>&1; code=$$?; grep -e 'FAIL' -e 'loaded:' -e 'sf1:' $(<D)/run.log; \
	  tail_line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(<D)/run.log); \
	  echo "$${tail_line:-0 passed, 1 failed}"; [ $$code -eq 0 ] && [ -n "$$tail_line" ] && ! grep -q FAIL $(<D)/run.log

# Sweep schedules other than the specification's, on the model alone (run r017). Not part of any check.
$(BENCH_BUILD)/sweep_variants/Vbcd_sweep_variants: model/bcd_model.sv tb/bcd_slots.sv model/bcd_sweep_variants.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_FLAGS:bcd_tb=bcd_sweep_variants) --Mdir $(@D) -o Vbcd_sweep_variants $^ \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

sweep-variants: $(BENCH_BUILD)/sweep_variants/Vbcd_sweep_variants
	@$< > $(<D)/run.log 2>&1; code=$$?; grep -E '^(schedule|rounds) ' $(<D)/run.log; \
	  [ $$code -eq 0 ] && [ $$(grep -c '^schedule [A-Z_0-9]* *symbol_21' $(<D)/run.log) -eq 14 ] && \
	  grep -q "^schedule SPECIFIED gives the model's own frame" $(<D)/run.log || { tail -n 5 $(<D)/run.log; exit 1; }

# Each bench fault, applied to a copy of the RTL, must make one run fail on what it names: a bound assertion,
# whose error line fails the run as tb/run_bench.sh judges it even where the bench's own outputs pass, or a
# failure line of the bench that names a directed test's slot or check, with no BENCH PASS. A fault may name
# the LANES it is built with. The run goes on past its first errors, because the design's own assertion of
# the same rule, or an earlier test, may fail first. Every line of a fault must change the RTL by itself, so that
# a fault whose lines an RTL change removed fails to build.
BENCH_FAULT_RUN ?= cfg_during_slot
BENCH_FAULTS := late_estimate shared_port read_write tags_ignored drain_unseen energy_scale one_exponent \
                no_fourth_moment symbol_21 no_bypass no_noise_correction full_correlation_21 loop_set_only \
                settle_always short_head head_compare count_ignored early_uncounted tag_uncounted missing_one \
                saturation summed_limit overrun_uncounted

$(BENCH_BUILD)/faults/%/Vbcd_tb: tests/faults/bench_%.sed $(BENCH_RTL) $(BENCH_TB)
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@for file in $(BENCH_RTL); do sed -f $< $$file > $(@D)/$$file; done
	@! diff -rq rtl $(@D)/rtl > /dev/null || { echo "$< changes no RTL"; exit 1; }
	@grep -v -e '^#' -e '^$$' $< | while IFS= read -r command; do \
	  for file in $(BENCH_RTL); do sed -e "$$command" $$file | cmp -s - $$file || continue 2; done; \
	  echo "$< changes no RTL with: $$command"; exit 1; \
	done
	lanes=$$(sed -n 's/^# lanes //p' $<); \
	$(VERILATOR) $(BENCH_FLAGS) -MAKEFLAGS OPT_FAST=-O0 $${lanes:+-DBENCH_LANES -GLANES=$$lanes} --Mdir $(@D) -o Vbcd_tb \
	  $(BENCH_CELLS) $(addprefix $(@D)/,$(BENCH_RTL)) $(BENCH_TB) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

bench-faults: $(foreach fault,$(BENCH_FAULTS),$(BENCH_BUILD)/faults/$(fault)/Vbcd_tb)
	@passed=0; failed=0; \
	for fault in $(BENCH_FAULTS); do \
	  dir=$(BENCH_BUILD)/faults/$$fault; \
	  caught_by=$$(sed -n 's/^# caught by //p' tests/faults/bench_$$fault.sed); \
	  run=$$(sed -n 's/^# run //p' tests/faults/bench_$$fault.sed); \
	  $$dir/Vbcd_tb +test=$${run:-$(BENCH_FAULT_RUN)} +period_ns=$(BENCH_PERIOD) +verilator+error+limit+200 \
	    > $$dir/run.log 2>&1; \
	  if [ -n "$$caught_by" ] && { grep -q "%Error: bcd_bind.sv:[0-9]*: .*$$caught_by" $$dir/run.log || \
	       { grep -q "^BENCH FAIL .*$$caught_by" $$dir/run.log && ! grep -qx 'BENCH PASS' $$dir/run.log; }; }; then \
	    passed=$$((passed + 1)); echo "$$fault: $${run:-$(BENCH_FAULT_RUN)} fails on $$caught_by, as it must"; \
	  else \
	    failed=$$((failed + 1)); echo "$$fault: $${caught_by:-nothing named} did not fail (see $$dir/run.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Four-state run: after reset no control output may be unknown. The bench checks that at every edge.
xcheck:
	@mkdir -p $(BENCH_BUILD)/xcheck
	@$(FOUR_STATE_SIM) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) +test=xcheck +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_BUILD)/xcheck/run.log 2>&1; code=$$?; \
	last=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' -e '$(SIM_OWN_LINES)' -e '^bound ' $(BENCH_BUILD)/xcheck/run.log | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	   ! grep -q -e 'BENCH FAIL' -e 'rror' -e '$(SIM_ERROR_LINES)' $(BENCH_BUILD)/xcheck/run.log; then \
	  echo "xcheck pass"; echo "1 passed, 0 failed"; \
	else \
	  grep -m 5 -e 'BENCH FAIL' -e 'rror' -e '$(SIM_ERROR_LINES)' $(BENCH_BUILD)/xcheck/run.log; echo "xcheck FAIL (exit $$code)"; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi

.PHONY: bench bench-lanes bench-model bench-faults xcheck sweep-variants
