SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(FLOW_DIR)/6_detail_place.v
SCAN_SEED ?= 1

SCAN_CELL_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_*.v))
SCAN_MACRO_MODELS := $(wildcard macros/*.v)
SCAN_PHYSICAL_CELLS := TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10
SCAN_SIMULATE = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS)

.PHONY: scan-shift

# The kit models its RVT cells only, so a run-time copy is taken for each flavor and
# renamed for the L and SL cells. The clock gate's model comes from macros/, and the
# tap, fill and decap cells, which have no model, get empty ones.
$(SCAN_DIR)/cells.v: $(SCAN_CELL_MODELS) $(call sums,tools/scan.mk)
	@test -n "$(SCAN_CELL_MODELS)" || { echo "no cell models under FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	mkdir -p $(@D)
	for flavor in R L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(SCAN_CELL_MODELS); done \
	  | sed -e '/^module ICGx1_ASAP7_75t_L /,/^endmodule/d' > $@
	for cell in $(SCAN_PHYSICAL_CELLS); do echo "module $${cell}_ASAP7_75t_L; endmodule"; done >> $@

scan-shift: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(SCAN_MACRO_MODELS) tests/scan/chains.tcl tests/scan/scan_shift_tb.sv
	rm -f $(SCAN_DIR)/scan_chains.svh
	tclsh tests/scan/chains.tcl $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh
	@timeout 900 $(SCAN_SIMULATE) +incdir+$(SCAN_DIR) --top scan_shift_tb --seed $(SCAN_SEED) \
	  $(SCAN_DIR)/cells.v $(SCAN_MACRO_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
	  > $(SCAN_DIR)/scan_shift.log 2>&1; \
	status=$$?; \
	tail -n 12 $(SCAN_DIR)/scan_shift.log; \
	[ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log
