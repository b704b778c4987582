# Scan shift simulation through every chain
# make scan-sim [ODB=<database>] [NETLIST=<flat netlist>]

SCAN_SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_SIM_ODB  := $(SCAN_SIM_ROOT)/build/flow/results/asap7/thurso_rbu/base/6_final.odb

.PHONY: scan-sim
scan-sim:
	python3 $(SCAN_SIM_ROOT)/scripts/scan_shift.py \
	  $(if $(NETLIST),--netlist $(NETLIST),--odb $(or $(ODB),$(SCAN_SIM_ODB)))
