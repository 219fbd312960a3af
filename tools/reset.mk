RESET_DIR ?= build/reset
RESET_RTL_FILES ?= $(RTL_FILES)
RESET_MODELS := $(wildcard macros/*.v)

# Four states and no start values, so that every register is unknown until its reset acts.
# The time scale is for the RTL, which sets none of its own.
RESET_SIMULATE = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/100fs

.PHONY: reset-x

reset-x: $(RESET_RTL_FILES) $(RESET_MODELS) tests/reset/reset_x_tb.sv
	mkdir -p $(RESET_DIR)
	@timeout 600 $(RESET_SIMULATE) --top reset_x_tb -G LANES=$(LANES) \
	  $(RESET_RTL_FILES) $(RESET_MODELS) tests/reset/reset_x_tb.sv > $(RESET_DIR)/reset_x.log 2>&1; \
	status=$$?; \
	tail -n 12 $(RESET_DIR)/reset_x.log; \
	[ $$status -eq 0 ] && grep -q '^RESET X PASS' $(RESET_DIR)/reset_x.log

# The same bench on a gate-level netlist, with the kit's cell models of the scan run
# and no timing. Registers start unknown, as in the RTL run.
.PHONY: reset-x-netlist
RESET_NETLIST ?= $(FLOW_DIR)/10_final.v

reset-x-netlist: $(RESET_NETLIST) $(SCAN_DIR)/cells.v $(RESET_MODELS) tests/reset/reset_x_tb.sv
	mkdir -p $(RESET_DIR)
	@timeout 900 $(RESET_SIMULATE) -nospecify --top reset_x_tb +define+RESET_NETLIST \
	  $(SCAN_DIR)/cells.v $(RESET_MODELS) $(RESET_NETLIST) tests/reset/reset_x_tb.sv > $(RESET_DIR)/reset_x_netlist.log 2>&1; \
	status=$$?; \
	tail -n 12 $(RESET_DIR)/reset_x_netlist.log; \
	[ $$status -eq 0 ] && grep -q '^RESET X PASS' $(RESET_DIR)/reset_x_netlist.log
