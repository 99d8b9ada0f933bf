# four-state simulation of the testbench with Poppy
POPPY ?= poppy

FOUR_STATE_SIM = $(POPPY) sim --threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top bcd_tb

# Poppy closes a run with a summary of its warnings, so the bench's last line comes before these
SIM_OWN_LINES = ^poppy:
SIM_ERROR_LINES = ^ERROR:

# scan shift of a netlist: the kit's cell models without timing, every flop starting unknown
SCAN_SIM = $(POPPY) sim --threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify --top scan_tb
