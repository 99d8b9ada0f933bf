# four-state simulation of the testbench with Poppy
POPPY ?= poppy

FOUR_STATE_SIM = $(POPPY) sim --threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top bcd_tb
