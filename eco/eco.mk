# Revision 2 sources: the base's RTL and testbench with the patches in eco/ applied to
# a copy, and the design description of each ECO level pointing at that copy.
ECO_SOURCE_DIR := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_BASE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE_DIR)/applied build/eco/dsc_culler_eco.json build/eco/dsc_culler_quad_eco.json

# The copy is made afresh, so a patch that no longer applies fails here. Both ECO
# levels share it, so a parallel make makes it once, ahead of them.
$(ECO_SOURCE_DIR)/applied: $(call sums,$(ECO_PATCHES) $(ECO_BASE_SOURCES))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb model $(@D)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; \
	done
	! find $(@D) -name '*.rej' -o -name '*.orig' | grep -q .
	touch $@

build/eco/dsc_culler_eco.json: design.json eco/design.py eco/bench_tests.txt
	mkdir -p $(@D)
	python3 eco/design.py $< $(ECO_SOURCE_DIR) eco/bench_tests.txt > $@

build/eco/dsc_culler_quad_eco.json: designs/dsc_culler_quad.json eco/design.py eco/bench_tests.txt
	mkdir -p $(@D)
	python3 eco/design.py $< $(ECO_SOURCE_DIR) eco/bench_tests.txt > $@

build/eco/src/rtl/%.sv: $(ECO_SOURCE_DIR)/applied ;

# An ECO level starts from its base's routed layout, which the base's own make builds.
ifdef BASE_BLOCK
ECO_CHANGE := eco/rev2.py eco/eco.py eco/netlist.py

.PHONY: base-final base-synth base-place
$(BASE_FLOW_DIR)/10_final.odb $(BASE_FLOW_DIR)/10_final.v $(BASE_FLOW_DIR)/10_final.def: base-final ;
$(BASE_NETLIST): base-synth ;
$(BASE_FLOW_DIR)/6_detail_place.v: base-place ;

base-place:
	$(MAKE) --no-print-directory BLOCK=$(BASE_BLOCK) place

base-final:
	$(MAKE) --no-print-directory BLOCK=$(BASE_BLOCK) final

base-synth:
	$(MAKE) --no-print-directory BLOCK=$(BASE_BLOCK) synth

# the change written into the base's synthesized netlist
$(NETLIST): $(call sums,$(BASE_NETLIST) $(ECO_CHANGE))
	mkdir -p $(@D)
	python3 eco/eco.py patch eco/rev2.py $(input) $@ > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	cat $(@D)/patch.log

# The same change written into the base's placed netlist, whose scan chains are
# stitched, for the early check: the constraints' scan exceptions match no path in the
# synthesized netlist, where the scan outputs are tied.
ECO_PLACED_NETLIST := $(BUILD_DIR)/early/$(TOP).v

$(ECO_PLACED_NETLIST): $(call sums,$(BASE_FLOW_DIR)/6_detail_place.v $(ECO_CHANGE))
	mkdir -p $(@D)
	python3 eco/eco.py patch eco/rev2.py $(input) $@ > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	cat $(@D)/patch.log

# the same change mapped onto the routed base: taps, cells and new nets
$(FLOW_DIR)/eco_plan.tcl: $(call sums,$(BASE_FLOW_DIR)/10_final.v $(ECO_CHANGE))
	mkdir -p $(@D)/logs
	python3 eco/eco.py plan eco/rev2.py $(input) $@ > $(@D)/logs/eco_plan.log 2>&1 \
	  || { tail -20 $(@D)/logs/eco_plan.log; exit 1; }

# nets of the base with wire above the layers that the change may use
$(FLOW_DIR)/held_nets.tcl: $(call sums,$(BASE_FLOW_DIR)/10_final.def scripts/def_layers.py)
	mkdir -p $(@D)
	python3 scripts/def_layers.py --held $(input) M5 $@

# At four lanes the freeze's net spans about 350 um of wire to the counters, which
# one spare buffer drove to 666 ps of slew at SS, so its far loads get repeaters.
ECO_REPEATER_REACH := $(if $(filter 4,$(LANES)),80,)

$(FLOW_DIR)/9_metal_eco.odb: $(call sums,$(BASE_FLOW_DIR)/10_final.odb $(FLOW_DIR)/eco_plan.tcl $(FLOW_DIR)/held_nets.tcl \
    flow/metal_eco.tcl $(ROUTE_SETTINGS) eco/eco.mk)
	mkdir -p $(FLOW_DIR)/logs
	ECO_REPEATER_REACH=$(ECO_REPEATER_REACH) \
	ECO_PLAN=$(FLOW_DIR)/eco_plan.tcl HELD_NETS=$(FLOW_DIR)/held_nets.tcl INPUT_DB=$(BASE_FLOW_DIR)/10_final.odb \
	  OUTPUT=$@ FLOW_DIR=$(FLOW_DIR) \
	  /usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/metal_eco.time \
	  $(LAYOUT) flow/metal_eco.tcl > $(FLOW_DIR)/logs/metal_eco.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/metal_eco.log; exit 1; }
endif

# the change's record: layers whose wiring changed, and the timing of its ends
ifdef BASE_BLOCK
.PHONY: eco-record
ECO_RECORD_DIR ?= $(BUILD_DIR)/eco_record

eco-record: $(BASE_FLOW_DIR)/10_final.def $(FLOW_DIR)/10_final.def $(FLOW_DIR)/10_final.spef \
    scripts/def_layers.py scripts/eco_paths.tcl
	mkdir -p $(ECO_RECORD_DIR)
	python3 scripts/def_layers.py $(BASE_FLOW_DIR)/10_final.def $(FLOW_DIR)/10_final.def | tee $(ECO_RECORD_DIR)/layers.txt
	grep '^eco ' $(FLOW_DIR)/logs/metal_eco.log > $(ECO_RECORD_DIR)/cells.txt
	DEF=$(FLOW_DIR)/10_final.def SPEF=$(FLOW_DIR)/10_final.spef openroad -exit -no_init -no_splash -threads $(THREADS) \
	  scripts/eco_paths.tcl > $(ECO_RECORD_DIR)/paths.txt 2>&1 || { tail -20 $(ECO_RECORD_DIR)/paths.txt; exit 1; }
	grep -A3 '^Endpoint' $(ECO_RECORD_DIR)/paths.txt | grep -v '^--' | head -24
endif

# The change's own scripts, each made to fail on a bad input: a DEF without nets, a
# change that wants a function no net of the base carries, and a new register whose D
# net reaches no spare flop.
.PHONY: eco-selftest
eco-selftest: scripts/def_layers.py eco/eco.py tests/cases/eco/no_nets.def tests/cases/eco/missing_tap.py \
    build/synth/lanes$(LANES)/$(TOP).v eco/register_names.py tests/cases/eco/names_patched.v \
    tests/cases/eco/names_unwired.v
	@failed=0; \
	if output=$$(python3 scripts/def_layers.py tests/cases/eco/no_nets.def tests/cases/eco/no_nets.def 2>&1); then \
	  echo "FAIL def_layers.py passed a DEF without nets"; failed=1; \
	else \
	  grep -q 'no NETS section' <<< "$$output" && echo "pass def_layers.py: $$output" \
	    || { echo "FAIL def_layers.py: $$output"; failed=1; }; \
	fi; \
	if output=$$(python3 eco/eco.py patch tests/cases/eco/missing_tap.py build/synth/lanes$(LANES)/$(TOP).v \
	    /dev/null 2>&1); then \
	  echo "FAIL eco.py patched a change with a missing tap"; failed=1; \
	else \
	  grep -q 'carries data_bits_1_and_2' <<< "$$output" && echo "pass eco.py: $$(tail -1 <<< "$$output")" \
	    || { echo "FAIL eco.py: $$(tail -3 <<< "$$output")"; failed=1; }; \
	fi; \
	if output=$$(python3 eco/register_names.py tests/cases/eco/names_patched.v tests/cases/eco/names_unwired.v \
	    /dev/null 2>&1); then \
	  echo "FAIL register_names.py named a spare flop that the ECO did not wire"; failed=1; \
	else \
	  grep -q '0 flops on eco_freeze_next' <<< "$$output" && echo "pass register_names.py: $$output" \
	    || { echo "FAIL register_names.py: $$output"; failed=1; }; \
	fi; \
	exit $$failed
