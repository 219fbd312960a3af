include tools/tools.mk

SHELL := /bin/bash
TOP := dsc_culler

# Both blocks have the top module dsc_culler. The released one is built at two
# lanes in build/, the derivative at four lanes in a folder of its own.
BLOCKS := dsc_culler dsc_culler_quad dsc_culler_eco dsc_culler_quad_eco
BLOCK ?= dsc_culler
ifeq ($(BLOCK),dsc_culler)
LANES ?= 2
BUILD_DIR := build
else ifeq ($(BLOCK),dsc_culler_quad)
LANES := 4
BUILD_DIR := build/dsc_culler_quad
export BLOCK_SETTINGS := flow/dsc_culler_quad.tcl
else ifeq ($(BLOCK),dsc_culler_eco)
LANES := 2
BASE_BLOCK := dsc_culler
BASE_BUILD_DIR := build
BUILD_DIR := build/dsc_culler_eco
else ifeq ($(BLOCK),dsc_culler_quad_eco)
LANES := 4
BASE_BLOCK := dsc_culler_quad
BASE_BUILD_DIR := build/dsc_culler_quad
BUILD_DIR := build/dsc_culler_quad_eco
export BLOCK_SETTINGS := flow/dsc_culler_quad.tcl
else
$(error unknown block $(BLOCK))
endif

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_PACKAGES := rtl/dsc_pkg.sv rtl/dsc_fp_pkg.sv
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
endif

SYNTH_DIR ?= build/synth/lanes$(LANES)
NETLIST ?= $(SYNTH_DIR)/$(TOP).v

# An ECO level reads the patched copy of the RTL, and its reference netlist is the
# base's synthesized netlist with the same change.
ifdef BASE_BLOCK
RTL_FILES := $(patsubst %,build/eco/src/%,$(RTL_FILES))
BASE_NETLIST := $(NETLIST)
NETLIST := build/eco/synth/lanes$(LANES)/$(TOP).v
BASE_FLOW_DIR := $(BASE_BUILD_DIR)/flow
endif
FLOW_DIR ?= $(BUILD_DIR)/flow
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
# tools.mk holds the layout tool's thread count and the tree and repair options
FLOW_SETTINGS := flow/settings.tcl $(BLOCK_SETTINGS) tools/tools.mk
EQUIVALENCE_DIR ?= $(BUILD_DIR)/equivalence
SCAN_DIR ?= $(BUILD_DIR)/scan
RESET_DIR ?= $(BUILD_DIR)/reset

# A file rule depends on the checksums of its inputs, not on the inputs themselves.
# A checksum file is rewritten only when its input's content changes, so a touched
# file, or a stage that writes the same database again, leaves the stages after it
# alone. Both blocks share the checksums of the sources.
SUMS_DIR ?= build/sums
sums = $(patsubst %,$(SUMS_DIR)/%.md5,$(1))
input = $(patsubst $(SUMS_DIR)/%.md5,%,$<)

# Sources are checksummed under make -n as well, so that a touched file shows no stage.
# Built files are not, because a dry run cannot know what a stage would write, so
# make -n can list stages after one that a real run finds unchanged.
$(SUMS_DIR)/%.md5: %
	+@mkdir -p $(@D)
	+md5sum $< | cmp -s - $@ 2> /dev/null || md5sum $< > $@

$(SUMS_DIR)/build/%.md5: build/%
	@mkdir -p $(@D)
	md5sum $< | cmp -s - $@ 2> /dev/null || md5sum $< > $@

# The extractor stamps each SPEF with the time of day, so that line is left out.
$(SUMS_DIR)/build/%.spef.md5: build/%.spef
	@mkdir -p $(@D)
	grep -v '^\*DATE' $< | md5sum | cmp -s - $@ 2> /dev/null || grep -v '^\*DATE' $< | md5sum > $@

include tools/equivalence.mk
include tools/scan.mk
include tools/reset.mk
include eco/eco.mk
include tools/bench.mk
include scripts/release_equivalence.mk

.PHONY: synth counts floorplan pdn place report image early clean-flow
.DELETE_ON_ERROR:

synth: $(NETLIST)

# design.json, where present, lists the RTL files. An ECO level takes its base's netlist.
ifndef BASE_BLOCK
$(SYNTH_DIR)/$(TOP).v: $(call sums,$(wildcard design.json) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)
	mkdir -p $(@D)
	LANES=$(LANES) SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" SDC=constraints/func.sdc \
	  THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  /usr/bin/time -f '%e s' -o $(@D)/synth.time $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/cell_counts.txt
endif

counts:
	$(MAKE) synth LANES=2
	$(MAKE) synth LANES=4

# layout stages, each from the database of the one before. A file that a stage writes
# beside its database gets an empty recipe, so that make reads its new date.
define stage
	mkdir -p $(FLOW_DIR)/logs
	NETLIST=$(NETLIST) INPUT_DB=$(2) OUTPUT=$@ FLOW_DIR=$(FLOW_DIR) \
	  /usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/$(1).time \
	  $(LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

$(FLOW_DIR)/1_floorplan.odb: $(call sums,$(NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS))
	$(call stage,floorplan,)

$(FLOW_DIR)/2_pdn.odb: $(call sums,$(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS))
	$(call stage,pdn,$(input))

$(FLOW_DIR)/3_scan_swap.odb: $(call sums,$(FLOW_DIR)/2_pdn.odb flow/scan_swap.tcl $(FLOW_SETTINGS))
	$(call stage,scan_swap,$(input))

$(FLOW_DIR)/4_place.odb: $(call sums,$(FLOW_DIR)/3_scan_swap.odb flow/place.tcl $(FLOW_SETTINGS) $(CONSTRAINTS))
	$(call stage,place,$(input))

# spare cell groups, fixed before the scan stitch and the tree take them in
$(FLOW_DIR)/4_1_spares.odb: $(call sums,$(FLOW_DIR)/4_place.odb flow/spares.tcl $(FLOW_SETTINGS))
	$(call stage,spares,$(input))

$(FLOW_DIR)/5_scan_stitch.odb: $(call sums,$(FLOW_DIR)/4_1_spares.odb flow/scan_stitch.tcl $(FLOW_SETTINGS))
	$(call stage,scan_stitch,$(input))

$(FLOW_DIR)/6_detail_place.odb: $(call sums,$(FLOW_DIR)/5_scan_stitch.odb flow/detail_place.tcl $(FLOW_SETTINGS))
	$(call stage,detail_place,$(input))

$(FLOW_DIR)/6_detail_place.def: $(FLOW_DIR)/6_detail_place.odb ;
$(FLOW_DIR)/6_detail_place.v: $(FLOW_DIR)/6_detail_place.odb ;

$(FLOW_DIR)/reports/summary.txt: $(call sums,$(FLOW_DIR)/6_detail_place.odb flow/report.tcl $(FLOW_SETTINGS) $(CONSTRAINTS))
	$(call stage,report,$(input))

$(FLOW_DIR)/placement.png: $(call sums,$(FLOW_DIR)/6_detail_place.def flow/image.tcl)
	DEF=$(input) IMAGE=$@ HIDDEN_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	  QT_QPA_PLATFORM=offscreen /usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/image.time \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/image.tcl > $(FLOW_DIR)/logs/image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/image.log; exit 1; }

ROUTE_SETTINGS := $(FLOW_SETTINGS) flow/route_settings.tcl flow/vt_swap.tcl

$(FLOW_DIR)/7_cts.odb: $(call sums,$(FLOW_DIR)/6_detail_place.odb flow/cts.tcl $(ROUTE_SETTINGS) $(CONSTRAINTS))
	$(call stage,cts,$(input))

$(FLOW_DIR)/8_global_route.odb: $(call sums,$(FLOW_DIR)/7_cts.odb flow/global_route.tcl $(ROUTE_SETTINGS) $(CONSTRAINTS))
	$(call stage,global_route,$(input))

$(FLOW_DIR)/9_detail_route.odb: $(call sums,$(FLOW_DIR)/8_global_route.odb flow/detail_route.tcl \
    $(ROUTE_SETTINGS) $(CONSTRAINTS))
	$(call stage,detail_route,$(input))

# the ECO on the routed layout, one session a mode
define eco_stage
	mkdir -p $(FLOW_DIR)/logs
	ECO_MODE=$(1) INPUT_DB=$(2) OUTPUT=$@ FLOW_DIR=$(FLOW_DIR) \
	  /usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/eco_$(1).time \
	  $(LAYOUT) flow/eco.tcl > $(FLOW_DIR)/logs/eco_$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/eco_$(1).log; exit 1; }
endef

$(FLOW_DIR)/9_1_eco_shift.odb: $(call sums,$(FLOW_DIR)/9_detail_route.odb flow/eco.tcl $(ROUTE_SETTINGS) $(CONSTRAINTS))
	$(call eco_stage,shift,$(input))

$(FLOW_DIR)/9_2_eco_func.odb: $(call sums,$(FLOW_DIR)/9_1_eco_shift.odb flow/eco.tcl $(ROUTE_SETTINGS) $(CONSTRAINTS))
	$(call eco_stage,func,$(input))

FINISH_INPUT := $(if $(BASE_BLOCK),$(FLOW_DIR)/9_metal_eco.odb,$(FLOW_DIR)/9_2_eco_func.odb)

$(FLOW_DIR)/10_final.odb: $(call sums,$(FINISH_INPUT) flow/finish.tcl $(ROUTE_SETTINGS))
	$(call stage,finish,$(input))

$(FLOW_DIR)/10_final.def: $(FLOW_DIR)/10_final.odb ;
$(FLOW_DIR)/10_final.v: $(FLOW_DIR)/10_final.odb ;

# KLayout merges the routed DEF with the kit's cell layouts
$(FLOW_DIR)/final.gds: $(call sums,$(FLOW_DIR)/10_final.def flow/gds.py)
	DEF=$(input) OUTPUT=$@ /usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/gds.time \
	  python3 flow/gds.py > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }

# Final timing is read the way sign-off reads it: OpenROAD's extraction on the DEF,
# one session a mode. The func session writes 10_final.spef, which the shift session reads.
# That session goes on writing its report after the SPEF, so the SPEF is touched at the
# end, to avoid make taking it for older than the report.
FINAL_REPORT = DEF=$(input) /usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/final_$(1).time \
  openroad -exit -no_init -no_splash -threads $(THREADS) flow/final_report.tcl

$(FLOW_DIR)/reports/final_func.txt: $(call sums,$(FLOW_DIR)/10_final.def flow/final_report.tcl \
    $(ROUTE_SETTINGS) $(CONSTRAINTS))
	mkdir -p $(@D)
	MODE=func $(call FINAL_REPORT,func) > $@ 2>&1 || { tail -20 $@; exit 1; }
	touch $(FLOW_DIR)/10_final.spef

$(FLOW_DIR)/reports/final_shift.txt: $(call sums,$(FLOW_DIR)/10_final.def $(FLOW_DIR)/10_final.spef \
    flow/final_report.tcl $(ROUTE_SETTINGS) $(CONSTRAINTS))
	MODE=shift $(call FINAL_REPORT,shift) > $@ 2>&1 || { tail -20 $@; exit 1; }

.PHONY: cts route eco final gds
cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/9_detail_route.odb
eco: $(FLOW_DIR)/9_2_eco_func.odb
final: $(FLOW_DIR)/10_final.odb $(FLOW_DIR)/reports/final_func.txt $(FLOW_DIR)/reports/final_shift.txt
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/10_final.spef: $(FLOW_DIR)/reports/final_func.txt ;

# hand-off views, each timing view in a session of its own. An ECO level's carry the revision.
VIEW_NAME := $(if $(BASE_BLOCK),$(BASE_BLOCK)_rev2,$(BLOCK))
VIEWS_DIR ?= $(BUILD_DIR)/views
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
VIEW_INPUTS = INPUT_DB=$(FLOW_DIR)/10_final.odb SPEF=$(FLOW_DIR)/10_final.spef OUTPUT=$@ FLOW_DIR=$(FLOW_DIR)

define view
	mkdir -p $(@D)
	VIEW=$(1) $(VIEW_INPUTS) $(LAYOUT) flow/views.tcl > $(@D)/$(1).log 2>&1 \
	  || { tail -20 $(@D)/$(1).log; exit 1; }
endef

$(VIEWS_DIR)/$(VIEW_NAME).lef: $(call sums,$(FLOW_DIR)/10_final.odb flow/views.tcl)
	$(call view,lef)

$(VIEWS_DIR)/$(VIEW_NAME)_ss.lib: $(call sums,$(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef \
    flow/views.tcl constraints/views.sdc)
	$(call view,ss)

$(VIEWS_DIR)/$(VIEW_NAME)_ff.lib: $(call sums,$(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef \
    flow/views.tcl constraints/views.sdc)
	$(call view,ff)

$(VIEWS_DIR)/$(VIEW_NAME)_shift_ss.lib: $(call sums,$(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef \
    flow/views.tcl constraints/views_shift.sdc)
	$(call view,shift_ss)

$(VIEWS_DIR)/$(VIEW_NAME)_shift_ff.lib: $(call sums,$(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef \
    flow/views.tcl constraints/views_shift.sdc)
	$(call view,shift_ff)

$(VIEWS_DIR)/$(VIEW_NAME).%.sdc: $(call sums,$(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef flow/views.tcl $(CONSTRAINTS))
	$(call view,$*)

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(VIEW_NAME),.lef _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib .func.sdc .shift.sdc)

.PHONY: views handoff view-check
views: $(VIEW_FILES)

handoff: $(VIEW_FILES) $(FLOW_DIR)/final.gds $(FLOW_DIR)/10_final.v $(FLOW_DIR)/10_final.spef $(FLOW_DIR)/10_final.odb
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(VIEW_FILES) $(HANDOFF_DIR)/
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(VIEW_NAME).gds
	cp $(FLOW_DIR)/10_final.v $(HANDOFF_DIR)/$(VIEW_NAME).v
	cp $(FLOW_DIR)/10_final.spef $(HANDOFF_DIR)/$(VIEW_NAME).spef
	cp $(FLOW_DIR)/10_final.odb $(HANDOFF_DIR)/$(VIEW_NAME).odb
	ls -l $(HANDOFF_DIR)

# Each timing view against the flat block under one parent's constraints of its mode
VIEW_CHECK_DIR ?= $(BUILD_DIR)/view_check
VIEW_CHECKS = $(TIMING_CORNERS) $(addprefix shift_,$(TIMING_CORNERS))

view-check: $(VIEW_FILES) $(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef $(FLOW_DIR)/10_final.v \
    scripts/view_check_flat.tcl scripts/view_check_model.tcl scripts/view_slacks.tcl \
    tests/cases/views/parent.sdc tests/cases/views/parent_shift.sdc
	mkdir -p $(VIEW_CHECK_DIR)
	@failed=0; \
	for view in $(VIEW_CHECKS); do \
	  corner=$${view#shift_}; \
	  if [ $$view = $$corner ]; then \
	    mode=func; sdc=tests/cases/views/parent.sdc; \
	  else \
	    mode=shift; sdc=tests/cases/views/parent_shift.sdc; \
	  fi; \
	  log=$(VIEW_CHECK_DIR)/flat_$$view.log; \
	  if ! INPUT=$(FLOW_DIR)/10_final.odb SPEF=$(FLOW_DIR)/10_final.spef CORNER=$$corner MODE=$$mode PARENT_SDC=$$sdc \
	      REPORT=$(VIEW_CHECK_DIR)/flat_$$view.txt $(LAYOUT) scripts/view_check_flat.tcl > $$log 2>&1; then \
	    tail -20 $$log; failed=1; continue; \
	  fi; \
	  log=$(VIEW_CHECK_DIR)/view_$$view.log; \
	  VIEW=$(VIEWS_DIR)/$(VIEW_NAME)_$$view.lib VIEW_LEF=$(VIEWS_DIR)/$(VIEW_NAME).lef NETLIST=$(FLOW_DIR)/10_final.v \
	    MODE=$$mode PARENT_SDC=$$sdc WORK=$(VIEW_CHECK_DIR) FLAT=$(VIEW_CHECK_DIR)/flat_$$view.txt \
	    REPORT=$(VIEW_CHECK_DIR)/view_$$view.txt $(LAYOUT) scripts/view_check_model.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(ok|FAIL|PASS)' $$log || { tail -20 $$log; failed=1; }; \
	done; \
	exit $$failed

$(FLOW_DIR)/layout.png: $(call sums,$(FLOW_DIR)/10_final.def flow/image.tcl)
	DEF=$(input) IMAGE=$@ HIDDEN_LAYERS="M8 M9 V7 V8" \
	  QT_QPA_PLATFORM=offscreen /usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/layout_image.time \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/image.tcl > $(FLOW_DIR)/logs/layout_image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/layout_image.log; exit 1; }

# the small pictures kept in runs/, scaled down from the full-size ones
runs/placement.png: $(FLOW_DIR)/placement.png
	convert $< -resize 900x -colors 64 $@

runs/layout.png: $(FLOW_DIR)/layout.png
	convert $< -resize 900x -colors 64 $@

runs/layout_$(BLOCK).png: $(FLOW_DIR)/layout.png
	convert $< -resize 900x -colors 64 $@

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/6_detail_place.odb $(FLOW_DIR)/reports/summary.txt $(FLOW_DIR)/placement.png
report: $(FLOW_DIR)/reports/summary.txt
image: $(FLOW_DIR)/placement.png

# An ECO level is checked early on its base's placed netlist with the change, which CI
# does not place again.
EARLY_INPUT = $(if $(BASE_BLOCK),$(ECO_PLACED_NETLIST),$(FLOW_DIR)/6_detail_place.def)

early: $(EARLY_INPUT)
	signoff run signoff/$(BLOCK).toml --early $< --out $(BUILD_DIR)/signoff_early

clean-flow:
	rm -rf $(FLOW_DIR)

.PHONY: ci signoff-function check-placed check-floorplan check-floorplan-selftest

CI_STEPS_dsc_culler := signoff-function place check-placed equivalence early check-floorplan \
  check-floorplan-selftest scan-shift reset-x release-equivalence hold-band-selftest spare-distance-selftest \
  vt-share-selftest
CI_STEPS_dsc_culler_quad := signoff-function place check-placed equivalence early check-floorplan \
  release-equivalence
CI_STEPS_dsc_culler_eco := eco-sources eco-selftest signoff-function equivalence-synth early
CI_STEPS_dsc_culler_quad_eco := eco-sources signoff-function equivalence-synth early
SIGNOFF_FUNCTION_dsc_culler := lock,design,bench,coverage,mutants
SIGNOFF_FUNCTION_dsc_culler_quad := lock,design,bench
SIGNOFF_FUNCTION_dsc_culler_eco := lock,design,bench
SIGNOFF_FUNCTION_dsc_culler_quad_eco := lock,design,bench
CI_DIR := build/ci

# The levels run side by side, each writing its own list of steps, once both lane
# counts are synthesized, because an ECO level patches its base's netlist. Every step
# runs even after one fails, so that a landing shows all of its faults at once.
ci:
	mkdir -p $(CI_DIR)
	rm -f $(CI_DIR)/steps.txt $(addprefix $(CI_DIR)/,$(addsuffix .txt,$(BLOCKS)))
	@$(MAKE) --no-print-directory -j 2 --output-sync=recurse synth-dsc_culler synth-dsc_culler_quad; \
	$(MAKE) --no-print-directory eco-sources; \
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse place-dsc_culler place-dsc_culler_quad; \
	$(MAKE) --no-print-directory -j 4 --output-sync=recurse $(addprefix ci-,$(BLOCKS)); \
	status=$$?; \
	for block in $(BLOCKS); do \
	  sed "s/\$$/ ($$block)/" $(CI_DIR)/$$block.txt >> $(CI_DIR)/steps.txt || status=1; \
	done; \
	cat $(CI_DIR)/steps.txt; \
	exit $$status

.PHONY: synth-dsc_culler synth-dsc_culler_quad place-dsc_culler place-dsc_culler_quad
synth-dsc_culler synth-dsc_culler_quad: synth-%:
	$(MAKE) --no-print-directory BLOCK=$* synth

# An ECO level's early check reads its base's placed netlist.
place-dsc_culler place-dsc_culler_quad: place-%:
	$(MAKE) --no-print-directory BLOCK=$* place

.PHONY: $(addprefix ci-,$(BLOCKS))
$(addprefix ci-,$(BLOCKS)): ci-%:
	@failed=0; \
	for step in $(CI_STEPS_$*); do \
	  echo "== $* $$step"; \
	  if $(MAKE) --no-print-directory BLOCK=$* $$step; then \
	    echo "pass $$step" >> $(CI_DIR)/$*.txt; \
	  else \
	    echo "fail $$step" >> $(CI_DIR)/$*.txt; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

signoff-function:
	signoff run signoff/$(BLOCK).toml --only $(SIGNOFF_FUNCTION_$(BLOCK)) --out $(BUILD_DIR)/signoff_ci -j $(THREADS)

check-placed: $(FLOW_DIR)/6_detail_place.odb scripts/check_placed.tcl $(CONSTRAINTS) $(FLOW_SETTINGS)
	mkdir -p $(FLOW_DIR)/logs
	@failed=0; \
	for mode in func shift; do \
	  log=$(FLOW_DIR)/logs/check_placed_$$mode.log; \
	  INPUT_DB=$< SDC=constraints/$$mode.sdc $(LAYOUT) scripts/check_placed.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(FAIL|placed design check)' $$log || tail -20 $$log; \
	done; \
	exit $$failed

# The floorplan's starting utilization is read after the scan swap, so flow/scan_swap.tcl
# writes a DEF beside its database.
$(FLOW_DIR)/3_scan_swap.def: $(FLOW_DIR)/3_scan_swap.odb ;

PLACED_DEF_FILE ?= $(FLOW_DIR)/6_detail_place.def
START_FLOW_DIR := $(if $(BASE_BLOCK),$(BASE_FLOW_DIR),$(FLOW_DIR))
FLOORPLAN_CHECK_INPUTS := PLACED_DEF=$(PLACED_DEF_FILE) START_DEF=$(START_FLOW_DIR)/3_scan_swap.def \
  FLOW_SETTINGS=flow/settings.tcl
FLOORPLAN_CHECK_TOOL := openroad -exit -no_init -no_splash -threads $(THREADS)

check-floorplan: $(PLACED_DEF_FILE) $(START_FLOW_DIR)/3_scan_swap.def $(FLOW_SETTINGS) scripts/check_floorplan.tcl
	mkdir -p $(FLOW_DIR)/logs
	@$(FLOORPLAN_CHECK_INPUTS) $(FLOORPLAN_CHECK_TOOL) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/logs/check_floorplan.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|floorplan check|  )' $(FLOW_DIR)/logs/check_floorplan.log || tail -20 $(FLOW_DIR)/logs/check_floorplan.log; \
	exit $$status

check-floorplan-selftest: $(FLOW_DIR)/6_detail_place.def $(FLOW_DIR)/3_scan_swap.def $(FLOW_SETTINGS) \
    scripts/check_floorplan.tcl scripts/check_floorplan_selftest.tcl $(wildcard tests/cases/floorplan/*.tcl)
	rm -rf $(BUILD_DIR)/check_floorplan_selftest
	$(FLOORPLAN_CHECK_INPUTS) CHECK_COMMAND="$(FLOORPLAN_CHECK_TOOL)" SELFTEST_DIR=$(BUILD_DIR)/check_floorplan_selftest \
	  tclsh scripts/check_floorplan_selftest.tcl

# Spare groups by kind and clock, and the largest distance from a logic cell to the
# nearest group, on the placed design unless SPARE_INPUT names another DEF or database.
# Each self-test case edits the placed DEF or tightens the bound, and must fail with
# the line in its file expected.
.PHONY: spare-distance spare-distance-selftest
SPARE_INPUT ?= $(FLOW_DIR)/6_detail_place.def
SPARE_BOUND ?= 18
SPARE_CHECK := FLOW_SETTINGS=flow/settings.tcl $(LAYOUT) scripts/spare_distance.tcl
SPARE_CASES := $(patsubst %/expected,%,$(sort $(wildcard tests/cases/spares/*/expected)))
SPARE_SELFTEST_DIR ?= $(BUILD_DIR)/spare_distance_selftest

spare-distance: $(SPARE_INPUT) scripts/spare_distance.tcl $(FLOW_SETTINGS)
	mkdir -p $(FLOW_DIR)/logs
	@INPUT=$< BOUND=$(SPARE_BOUND) $(SPARE_CHECK) > $(FLOW_DIR)/logs/spare_distance.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|spare|distance|  )' $(FLOW_DIR)/logs/spare_distance.log || tail -20 $(FLOW_DIR)/logs/spare_distance.log; \
	exit $$status

spare-distance-selftest: $(FLOW_DIR)/6_detail_place.def scripts/spare_distance.tcl $(FLOW_SETTINGS) \
    $(wildcard tests/cases/spares/*/*)
	@rm -rf $(SPARE_SELFTEST_DIR); mkdir -p $(SPARE_SELFTEST_DIR); \
	[ -n "$(SPARE_CASES)" ] || { echo "FAIL no cases in tests/cases/spares"; exit 1; }; \
	if ! INPUT=$< BOUND=$(SPARE_BOUND) $(SPARE_CHECK) > $(SPARE_SELFTEST_DIR)/unedited.log 2>&1; then \
	  echo "FAIL the unedited $< fails, see $(SPARE_SELFTEST_DIR)/unedited.log"; exit 1; \
	fi; \
	failed=0; \
	for case in $(SPARE_CASES); do \
	  name=$$(basename $$case); \
	  input=$<; \
	  bound=$(SPARE_BOUND); \
	  if [ -f $$case/edit.tcl ]; then \
	    input=$(SPARE_SELFTEST_DIR)/$$name.def; \
	    tclsh $$case/edit.tcl $< $$input > $(SPARE_SELFTEST_DIR)/$$name.edit.log 2>&1 \
	      || { echo "FAIL $$name: the edit does not apply"; tail -3 $(SPARE_SELFTEST_DIR)/$$name.edit.log; failed=1; continue; }; \
	  fi; \
	  [ -f $$case/bound ] && bound=$$(cat $$case/bound); \
	  INPUT=$$input BOUND=$$bound $(SPARE_CHECK) > $(SPARE_SELFTEST_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  expected=$$(cat $$case/expected); \
	  if [ $$status -ne 0 ] && grep -qE -- "$$expected" $(SPARE_SELFTEST_DIR)/$$name.log; then \
	    echo "pass $$name: $$(grep -m 1 -E -- "$$expected" $(SPARE_SELFTEST_DIR)/$$name.log)"; \
	  else \
	    echo "FAIL $$name: expected $$expected, got exit $$status:"; \
	    tail -3 $(SPARE_SELFTEST_DIR)/$$name.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# SLVT share of the standard cells, counted as synthesis counts them, on the placed
# design unless VT_INPUT names another DEF or database. The specification allows SLVT
# on at most 32% of the cells. Each self-test case edits the placed DEF or lowers the
# limit, and must fail with the line in its file expected.
.PHONY: vt-share vt-share-final vt-share-selftest
VT_INPUT ?= $(FLOW_DIR)/6_detail_place.def
VT_LIMIT ?= 32
VT_CHECK := FLOW_SETTINGS=flow/settings.tcl $(LAYOUT) scripts/vt_share.tcl
VT_CASES := $(patsubst %/expected,%,$(sort $(wildcard tests/cases/vt_share/*/expected)))
VT_SELFTEST_DIR ?= $(BUILD_DIR)/vt_share_selftest

vt-share: $(VT_INPUT) scripts/vt_share.tcl $(FLOW_SETTINGS)
	mkdir -p $(FLOW_DIR)/logs
	@log=$(FLOW_DIR)/logs/vt_share_$(basename $(notdir $<)).log; \
	INPUT=$< LIMIT=$(VT_LIMIT) $(VT_CHECK) > $$log 2>&1; \
	status=$$?; \
	grep -q '^PASS' $$log || status=1; \
	grep -E '^(FAIL|PASS|cells|slvt)' $$log || tail -20 $$log; \
	exit $$status

vt-share-final: $(FLOW_DIR)/10_final.def
	$(MAKE) --no-print-directory vt-share VT_INPUT=$(FLOW_DIR)/10_final.def

vt-share-selftest: $(FLOW_DIR)/6_detail_place.def scripts/vt_share.tcl $(FLOW_SETTINGS) \
    $(wildcard tests/cases/vt_share/*/*)
	@rm -rf $(VT_SELFTEST_DIR); mkdir -p $(VT_SELFTEST_DIR); \
	[ -n "$(VT_CASES)" ] || { echo "FAIL no cases in tests/cases/vt_share"; exit 1; }; \
	if ! INPUT=$< LIMIT=$(VT_LIMIT) $(VT_CHECK) > $(VT_SELFTEST_DIR)/unedited.log 2>&1 \
	    || ! grep -q '^PASS' $(VT_SELFTEST_DIR)/unedited.log; then \
	  echo "FAIL the unedited $< fails, see $(VT_SELFTEST_DIR)/unedited.log"; exit 1; \
	fi; \
	failed=0; \
	for case in $(VT_CASES); do \
	  name=$$(basename $$case); \
	  input=$<; \
	  limit=$(VT_LIMIT); \
	  if [ -f $$case/edit.tcl ]; then \
	    input=$(VT_SELFTEST_DIR)/$$name.def; \
	    tclsh $$case/edit.tcl $< $$input > $(VT_SELFTEST_DIR)/$$name.edit.log 2>&1 \
	      || { echo "FAIL $$name: the edit does not apply"; tail -3 $(VT_SELFTEST_DIR)/$$name.edit.log; failed=1; continue; }; \
	  fi; \
	  [ -f $$case/limit ] && limit=$$(cat $$case/limit); \
	  INPUT=$$input LIMIT=$$limit $(VT_CHECK) > $(VT_SELFTEST_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  expected=$$(cat $$case/expected); \
	  if [ $$status -ne 0 ] && grep -qE -- "$$expected" $(VT_SELFTEST_DIR)/$$name.log; then \
	    echo "pass $$name: $$(grep -m 1 -E -- "$$expected" $(VT_SELFTEST_DIR)/$$name.log)"; \
	  else \
	    echo "FAIL $$name: expected $$expected, got exit $$status:"; \
	    tail -3 $(VT_SELFTEST_DIR)/$$name.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: clock-report stall-paths

TIMING_INPUT ?= $(FLOW_DIR)/10_final.odb
TIMING_SPEF ?= $(FLOW_DIR)/10_final.spef
TIMING_SDC ?= constraints/func.sdc
TIMING_DIR ?= $(BUILD_DIR)/timing_scripts
TIMING_CORNERS := ss ff
TIMING_INPUTS = INPUT=$(TIMING_INPUT) SPEF=$(TIMING_SPEF) SDC=$(TIMING_SDC) LANES=$(LANES)

# Each corner runs even after the other fails, and a crash shows the end of its log.
define timing_script
	mkdir -p $(TIMING_DIR)
	@failed=0; \
	for corner in $(TIMING_CORNERS); do \
	  report=$(TIMING_DIR)/$(1)_$$corner.txt; \
	  log=$(TIMING_DIR)/$(1)_$$corner.log; \
	  rm -f $$report; \
	  if $(TIMING_INPUTS) CORNER=$$corner REPORT=$$report $(LAYOUT) scripts/$(1).tcl > $$log 2>&1; then \
	    cat $$report; \
	  else \
	    failed=1; \
	    cat $$report 2>/dev/null; \
	    grep -q '^FAIL' $$report 2>/dev/null || tail -20 $$log; \
	  fi; \
	  echo; \
	done; \
	exit $$failed
endef

clock-report: $(TIMING_INPUT) $(TIMING_SPEF) $(TIMING_SDC) $(CONSTRAINTS) scripts/clock_report.tcl \
    flow/route_settings.tcl $(FLOW_SETTINGS)
	$(call timing_script,clock_report)

stall-paths: $(TIMING_INPUT) $(TIMING_SPEF) $(TIMING_SDC) $(CONSTRAINTS) scripts/stall_paths.tcl \
    flow/route_settings.tcl $(FLOW_SETTINGS)
	$(call timing_script,stall_paths)

# worst setup paths at ss and hold paths at ff of each mode, for the closing record
.PHONY: worst-paths
TIMING_MODES := func shift

worst-paths: $(TIMING_INPUT) $(TIMING_SPEF) $(CONSTRAINTS) scripts/worst_paths.tcl \
    flow/route_settings.tcl $(FLOW_SETTINGS)
	mkdir -p $(TIMING_DIR)
	@failed=0; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    report=$(TIMING_DIR)/worst_paths_$${mode}_$$corner.txt; \
	    log=$(TIMING_DIR)/worst_paths_$${mode}_$$corner.log; \
	    rm -f $$report; \
	    if INPUT=$(TIMING_INPUT) SPEF=$(TIMING_SPEF) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner \
	        REPORT=$$report $(LAYOUT) scripts/worst_paths.tcl > $$log 2>&1; then \
	      cat $$report; \
	    else \
	      failed=1; \
	      cat $$report 2>/dev/null; \
	      grep -q '^FAIL' $$report 2>/dev/null || tail -20 $$log; \
	    fi; \
	    echo; \
	  done; \
	done; \
	exit $$failed

# hold buffers of the final layout by the class of end that each serves
.PHONY: hold-buffers
hold-buffers: $(FLOW_DIR)/10_final.def scripts/hold_buffers.tcl $(FLOW_SETTINGS)
	DEF=$< openroad -exit -no_init -no_splash -threads $(THREADS) scripts/hold_buffers.tcl \
	  > $(FLOW_DIR)/logs/hold_buffers.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/hold_buffers.log; exit 1; }
	grep -v '^\[' $(FLOW_DIR)/logs/hold_buffers.log

# Hold at ff as the ECO reads it against a sign-off run's (SIGNOFF_RUN=build/so_hold for a
# run with --out build/so_hold), by class of end, and against the ECO's hold margin.
# HOLD_BAND_CONSTRAINTS follows where flow/eco.tcl reads the constraints: before_wires,
# or after_wires when they are read on the extracted wires.
.PHONY: hold-band hold-band-selftest
SIGNOFF_RUN ?= build/signoff/$(BLOCK)
HOLD_BAND_DIR ?= $(BUILD_DIR)/hold_band
HOLD_BAND_CONSTRAINTS ?= after_wires
ECO_HOLD_MARGIN = $(shell sed -n 's/^set eco_hold_margin //p' flow/route_settings.tcl)

hold-band: $(FLOW_DIR)/10_final.odb scripts/hold_band.tcl scripts/hold_band.py $(ROUTE_SETTINGS) $(CONSTRAINTS)
	mkdir -p $(HOLD_BAND_DIR)
	@failed=0; lists=""; \
	for mode in $(TIMING_MODES); do \
	  log=$(HOLD_BAND_DIR)/$$mode.log; \
	  if MODE=$$mode CONSTRAINTS=$(HOLD_BAND_CONSTRAINTS) INPUT_DB=$< OUTPUT=$(HOLD_BAND_DIR)/$$mode.txt \
	      $(LAYOUT) scripts/hold_band.tcl > $$log 2>&1; then \
	    lists="$$lists $(HOLD_BAND_DIR)/$$mode.txt $(SIGNOFF_RUN)/timing/$$mode/FF/sta.tsv"; \
	  else \
	    tail -20 $$log; failed=1; \
	  fi; \
	done; \
	[ $(SIGNOFF_RUN)/report.json -nt $< ] || { echo "FAIL $(SIGNOFF_RUN)/report.json is missing or older than $<"; failed=1; }; \
	[ -z "$$lists" ] || python3 scripts/hold_band.py --margin "$(ECO_HOLD_MARGIN)" $$lists || failed=1; \
	exit $$failed

# Each case must fail with the line in its file expected, or pass where that holds "pass".
HOLD_BAND_CASES := $(patsubst %/expected,%,$(sort $(wildcard tests/cases/hold_band/*/expected)))

hold-band-selftest: scripts/hold_band.py
	@failed=0; \
	[ -n "$(HOLD_BAND_CASES)" ] || { echo "FAIL no cases in tests/cases/hold_band"; exit 1; }; \
	for case in $(HOLD_BAND_CASES); do \
	  expected=$$(cat $$case/expected); \
	  output=$$(python3 scripts/hold_band.py --margin 9 $$case/layout.txt $$case/signoff.tsv 2>&1); \
	  status=$$?; \
	  if [ "$$expected" = pass ] && [ $$status -eq 0 ]; then \
	    echo "pass $$case: passes"; \
	  elif [ "$$expected" != pass ] && [ $$status -ne 0 ] && grep -qxF -- "$$expected" <<< "$$output"; then \
	    echo "pass $$case: $$expected"; \
	  else \
	    echo "FAIL $$case: expected $$expected, got exit $$status:"; \
	    tail -3 <<< "$$output"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# power of a sign-off run by cell class and by unit
# A run of signoff with --out X is read with POWER_RUN=X.
.PHONY: power-breakdown power-breakdown-selftest
POWER_RUN ?= build/signoff/$(BLOCK)
POWER_CONFIG ?= signoff/$(BLOCK).toml

power-breakdown: scripts/power_breakdown.tcl
	tclsh scripts/power_breakdown.tcl $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/report.json $(POWER_CONFIG)

# Each case must fail with the line in its file expected, or pass where that holds "pass".
POWER_CASES := $(patsubst %/expected,%,$(sort $(wildcard tests/cases/power/*/expected)))

power-breakdown-selftest: scripts/power_breakdown.tcl
	@failed=0; \
	[ -n "$(POWER_CASES)" ] || { echo "FAIL no cases in tests/cases/power"; exit 1; }; \
	for case in $(POWER_CASES); do \
	  expected=$$(cat $$case/expected); \
	  output=$$(tclsh scripts/power_breakdown.tcl $$case/instances.tsv $$case/report.json $$case/signoff.toml 2>&1); \
	  status=$$?; \
	  if [ "$$expected" = pass ] && [ $$status -eq 0 ]; then \
	    echo "pass $$case: passes"; \
	  elif [ "$$expected" != pass ] && [ $$status -ne 0 ] && grep -qxF -- "$$expected" <<< "$$output"; then \
	    echo "pass $$case: $$expected"; \
	  else \
	    echo "FAIL $$case: expected $$expected, got exit $$status:"; \
	    tail -3 <<< "$$output"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Sign-off of the level: the command itself, then the project's own checks on the final layout.
.PHONY: signoff
SIGNOFF_STEPS := signoff-run equivalence-final clock-report stall-paths scan-shift-final reset-x \
  check-floorplan-final view-check spare-distance-final vt-share-final
SIGNOFF_STEPS_ECO := signoff-run equivalence-synth equivalence-final clock-report stall-paths scan-shift-final \
  reset-x-netlist bench-netlist check-floorplan-final view-check eco-record vt-share-final

SIGNOFF_DIR := build/signoff_steps

# The layouts first, both lane counts side by side and each ECO level after its base,
# then the sign-off of both lane counts side by side, each ECO level after its base.
# Four sign-off runs at once took more memory than the machine's 48 GB.
signoff:
	mkdir -p $(SIGNOFF_DIR)
	rm -f $(SIGNOFF_DIR)/steps.txt $(addprefix $(SIGNOFF_DIR)/,$(addsuffix .txt,$(BLOCKS)))
	@$(MAKE) --no-print-directory eco-sources && \
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse layouts-dsc_culler layouts-dsc_culler_quad; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=recurse $(addprefix signoff-,$(BLOCKS)); \
	status=$$?; \
	for block in $(BLOCKS); do \
	  sed "s/\$$/ ($$block)/" $(SIGNOFF_DIR)/$$block.txt >> $(SIGNOFF_DIR)/steps.txt || status=1; \
	done; \
	cat $(SIGNOFF_DIR)/steps.txt; \
	! grep -q '^fail' $(SIGNOFF_DIR)/steps.txt && exit $$status

.PHONY: layouts-dsc_culler layouts-dsc_culler_quad $(addprefix signoff-,$(BLOCKS))
signoff-dsc_culler_eco: signoff-dsc_culler
signoff-dsc_culler_quad_eco: signoff-dsc_culler_quad

layouts-dsc_culler layouts-dsc_culler_quad: layouts-%:
	$(MAKE) --no-print-directory BLOCK=$* final gds views
	$(MAKE) --no-print-directory BLOCK=$*_eco final gds views synth

# A level's failed step is written to its list, and the level's target still ends
# well, so that an ECO level after its base runs even when a step of the base fails.
$(addprefix signoff-,$(BLOCKS)): signoff-%:
	@for step in $(if $(findstring _eco,$*),$(SIGNOFF_STEPS_ECO),$(SIGNOFF_STEPS)); do \
	  echo "== $* $$step"; \
	  if $(MAKE) --no-print-directory BLOCK=$* $$step; then \
	    echo "pass $$step" >> $(SIGNOFF_DIR)/$*.txt; \
	  else \
	    echo "fail $$step" >> $(SIGNOFF_DIR)/$*.txt; \
	  fi; \
	done

.PHONY: signoff-run equivalence-final equivalence-synth scan-shift-final check-floorplan-final drc-draws \
  spare-distance-final
spare-distance-final: $(FLOW_DIR)/10_final.def
	$(MAKE) --no-print-directory spare-distance SPARE_INPUT=$(FLOW_DIR)/10_final.def

ifdef BASE_BLOCK
# At an ECO level the routed netlist is proved against the patched synthesized netlist,
# which equivalence-synth proves against the patched RTL. The base's synthesis stages
# that guide the proof against the RTL do not fit the patched RTL. The spare flops
# that the ECO put to use are first named after the registers they hold, found by
# their D nets, so that the proof pairs them; only instance names change.
ECO_NAMED_DIR := $(BUILD_DIR)/eco_names
$(ECO_NAMED_DIR)/10_final.v: $(call sums,$(FLOW_DIR)/10_final.v $(NETLIST) eco/register_names.py)
	mkdir -p $(@D)
	python3 eco/register_names.py $(NETLIST) $(FLOW_DIR)/10_final.v $@ > $(@D)/names.txt \
	  || { cat $(@D)/names.txt; rm -f $@; exit 1; }
	cat $(@D)/names.txt

equivalence-final: $(ECO_NAMED_DIR)/10_final.v $(NETLIST)
	$(MAKE) --no-print-directory equivalence-netlists EQUIVALENCE_GOLDEN=$(NETLIST) \
	  EQUIVALENCE_NETLIST=$(ECO_NAMED_DIR)/10_final.v EQUIVALENCE_DIR=$(BUILD_DIR)/equivalence_final
else
equivalence-final: $(FLOW_DIR)/10_final.v
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(FLOW_DIR)/10_final.v \
	  EQUIVALENCE_DIR=$(BUILD_DIR)/equivalence_final
endif

# the synthesized netlist against the RTL: at an ECO level, the patched pair
equivalence-synth: $(NETLIST)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(NETLIST) \
	  EQUIVALENCE_DIR=$(BUILD_DIR)/equivalence_synth

# The DRC deck checks a draw of the die's windows in each run. Further draws, and the
# windows that all of them covered together.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14
DRC_DRAWS_DIR ?= $(BUILD_DIR)/drc_draws

drc-draws: $(FLOW_DIR)/10_final.def $(FLOW_DIR)/final.gds scripts/drc_windows.py
	mkdir -p $(DRC_DRAWS_DIR)
	@failed=0; reports=""; \
	for seed in 0 $(DRC_SEEDS); do \
	  out=$(DRC_DRAWS_DIR)/seed$$seed; \
	  if signoff run signoff/$(BLOCK).toml --only drc --seed $$seed --out $$out -j $(THREADS) \
	      > $(DRC_DRAWS_DIR)/seed$$seed.log 2>&1; then \
	    grep -E '^(PASS|FAIL|ERROR) +drc' $(DRC_DRAWS_DIR)/seed$$seed.log | sed "s/^/seed $$seed: /"; \
	  else \
	    tail -5 $(DRC_DRAWS_DIR)/seed$$seed.log; failed=1; \
	  fi; \
	  reports="$$reports $$out/report.json"; \
	done; \
	python3 scripts/drc_windows.py --list $$reports || failed=1; \
	exit $$failed

signoff-run: $(NETLIST) $(FLOW_DIR)/10_final.def $(FLOW_DIR)/final.gds $(VIEW_FILES)
	signoff run signoff/$(BLOCK).toml -j $(THREADS) $(SIGNOFF_ARGS)

scan-shift-final: $(FLOW_DIR)/10_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_DIR)/10_final.v

check-floorplan-final: $(FLOW_DIR)/10_final.def $(START_FLOW_DIR)/3_scan_swap.def
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF_FILE=$(FLOW_DIR)/10_final.def
