# Revision 2 sources: the base's RTL and testbench with the patches in eco/ applied to
# a copy, and the design description of each ECO level pointing at that copy.
ECO_SOURCE_DIR := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_BASE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE_DIR)/applied build/eco/dsc_culler_eco.json build/eco/dsc_culler_quad_eco.json

# The copy is made afresh, so a patch that no longer applies fails here.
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
	python3 eco/design.py $< $(ECO_SOURCE_DIR) eco/bench_tests.txt > $@

build/eco/dsc_culler_quad_eco.json: designs/dsc_culler_quad.json eco/design.py eco/bench_tests.txt
	python3 eco/design.py $< $(ECO_SOURCE_DIR) eco/bench_tests.txt > $@
