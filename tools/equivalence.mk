EQUIVALENCE_DIR ?= build/equivalence
EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/6_detail_place.v
EQUIVALENCE_BUDGET ?= 900

LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBERTY := \
  $(foreach vt,RVT LVT SLVT, \
    $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeregfile_128x64,$(LIBERTY_DIR)/$(macro).lib)

comma := ,
empty :=
space := $(empty) $(empty)
EQUIVALENCE_LIBERTY_LIST := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQUIVALENCE_LIBERTY))))

.PHONY: equivalence

equivalence: $(EQUIVALENCE_DIR)/equivalent

# reference from the RTL, without the scan outputs that only the stitched netlist drives
$(EQUIVALENCE_DIR)/in/reference.v: $(call sums,$(RTL_FILES) tools/equivalence.mk)
	mkdir -p $(@D)
	gatesyn ref --top $(TOP) -G LANES=$(LANES) --remove-port scan_out --threads $(THREADS) \
	  $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --findings $(@D)/findings.txt -o $@ $(RTL_FILES) \
	  > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }

$(EQUIVALENCE_DIR)/in/netlist.v: $(call sums,$(EQUIVALENCE_NETLIST) tools/equivalence/remove_ports.tcl)
	mkdir -p $(@D)
	tclsh tools/equivalence/remove_ports.tcl $(input) $@ $(TOP) scan_out

# The stages of the synthesis run that made the netlist guide the proof.
$(EQUIVALENCE_DIR)/in/stages/ladder.txt: $(call sums,$(NETLIST))
	@test -f $(SYNTH_DIR)/stages/ladder.txt || { echo "synthesis wrote no stages to $(SYNTH_DIR)/stages"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -r $(SYNTH_DIR)/stages $(@D)

$(EQUIVALENCE_DIR)/job.yaml: $(call sums,tools/equivalence/job.yaml.in tools/equivalence.mk)
	mkdir -p $(@D)
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQUIVALENCE_LIBERTY_LIST)|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" $(input) > $@

# The checker refuses paths through a link and inputs beside its job, so it runs
# in the resolved folder with its inputs under in/.
$(EQUIVALENCE_DIR)/equivalent: $(call sums,$(EQUIVALENCE_DIR)/job.yaml $(EQUIVALENCE_DIR)/in/reference.v \
    $(EQUIVALENCE_DIR)/in/netlist.v $(EQUIVALENCE_DIR)/in/stages/ladder.txt)
	rm -f $@
	cd -P $(EQUIVALENCE_DIR) && { eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }; }
	grep -m1 'Verdict: EQUIVALENT' $(EQUIVALENCE_DIR)/run.log
	touch $@

# Gate against gate: the netlist EQUIVALENCE_GOLDEN against EQUIVALENCE_NETLIST, both
# without the scan outputs, with no boxes and no synthesis stages.
.PHONY: equivalence-netlists
equivalence-netlists: $(EQUIVALENCE_DIR)/equivalent_netlists

$(EQUIVALENCE_DIR)/in/golden.v: $(call sums,$(EQUIVALENCE_GOLDEN) tools/equivalence/remove_ports.tcl)
	@test -n "$(EQUIVALENCE_GOLDEN)" || { echo "EQUIVALENCE_GOLDEN names no netlist"; exit 1; }
	mkdir -p $(@D)
	tclsh tools/equivalence/remove_ports.tcl $(input) $@ $(TOP) scan_out

$(EQUIVALENCE_DIR)/job_netlists.yaml: $(call sums,tools/equivalence/job_netlists.yaml.in tools/equivalence.mk)
	mkdir -p $(@D)
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQUIVALENCE_LIBERTY_LIST)|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" $(input) > $@

$(EQUIVALENCE_DIR)/equivalent_netlists: $(call sums,$(EQUIVALENCE_DIR)/job_netlists.yaml \
    $(EQUIVALENCE_DIR)/in/golden.v $(EQUIVALENCE_DIR)/in/netlist.v)
	rm -f $@
	cd -P $(EQUIVALENCE_DIR) && { eqcheck --config job_netlists.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }; }
	grep -m1 'Verdict: EQUIVALENT' $(EQUIVALENCE_DIR)/run.log
	touch $@
