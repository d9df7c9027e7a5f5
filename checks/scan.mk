# Scan shift simulation

SCAN_NETLIST ?= build/flow/results/asap7/dpd/base/6_final.v

.PHONY: scan-sim

# Trace every chain and shift a pattern through the gate netlist
scan-sim:
	bash tests/scan/run.sh $(SCAN_NETLIST)
