# The revision-2 tests of the patched bench on an ECO level's routed netlist, with
# the kit's cell models of the scan run and no timing. Registers start at random
# values rather than unknown, because the netlist's gates spread an unknown further
# than the RTL's expressions do.
BENCH_NETLIST ?= $(FLOW_DIR)/10_final.v
BENCH_NETLIST_DIR ?= $(BUILD_DIR)/bench_netlist
BENCH_NETLIST_RUNS ?= +test=freeze +test=freeze_resets
BENCH_SIMULATE = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
  --two-state=random:1 --two-state-module dsc_culler

.PHONY: bench-netlist

bench-netlist: $(BENCH_NETLIST) $(SCAN_DIR)/cells.v $(SCAN_MACRO_MODELS) $(ECO_SOURCE_DIR)/applied
	mkdir -p $(BENCH_NETLIST_DIR)
	@failed=0; \
	for run in $(BENCH_NETLIST_RUNS); do \
	  log=$(BENCH_NETLIST_DIR)/$${run#+test=}.log; \
	  timeout 1800 $(BENCH_SIMULATE) --top dsc_culler_tb $$run \
	    $(SCAN_DIR)/cells.v $(SCAN_MACRO_MODELS) $(BENCH_NETLIST) model/dsc_model_pkg.sv \
	    $(ECO_SOURCE_DIR)/tb/dsc_culler_tb_pkg.sv $(ECO_SOURCE_DIR)/tb/dsc_culler_tb.sv > $$log 2>&1; \
	  status=$$?; \
	  echo "$$run: exit $$status"; tail -n 4 $$log; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed
