# Scan shift simulation of the final netlists, and the four-state check after reset

.PHONY: scan-sim four-state

# Shift through every chain of the partition and of the top (outside CI)
SCAN_HOST_NETLIST ?= build/signoff/ptc_host/layout/final.v
SCAN_TOP_NETLIST ?= build/signoff/ptc_top/layout/final.v

scan-sim:
	bash tools/scan_shift/run.sh $(SCAN_HOST_NETLIST) $(SCAN_TOP_NETLIST) build/scan

# ptc_top from power-up through reset, on the synthesized netlists
FOUR_STATE_TOP_NETLIST ?= build/ptc_top/results/asap7/ptc_top/base/1_2_yosys.v
FOUR_STATE_HOST_NETLIST ?= build/ptc_host/results/asap7/ptc_host/base/1_2_yosys.v

four-state: $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_HOST_NETLIST)
	bash tools/four_state/run.sh $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_HOST_NETLIST) build/four_state
