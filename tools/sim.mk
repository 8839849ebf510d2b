# ============================================================================
# sim.mk : simulator commands of the own checks
# ============================================================================

SIMULATOR := poppy

# Four states, so an unknown value shows as X. A netlist runs with the cell models' timing off.
SIM_OPTIONS         := --timescale 1ns/1ps
SIM_NETLIST_OPTIONS := -nospecify

# $(call simulate,file list,top,seed,log,more options) fails on an error or a failed assertion
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) $(SIM_OPTIONS) $(5) > $(4) 2>&1

# The scan shift simulation takes the simulator's Verilator-compatible front end.
SIM_VERILATE := $(SIMULATOR) verilate

# The power runs add the dump module as a second top, and take one thread each, so that both runs
# and the report fit in three.
SIM_POWER_OPTIONS := --top l1d_power_dump --threads 1 --build-threads 1
