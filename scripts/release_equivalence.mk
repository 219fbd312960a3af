RELEASE_COMMIT ?= f47713f
RELEASE_EQUIVALENCE_DIR ?= $(BUILD_DIR)/release_equivalence
RELEASE_EQUIVALENCE_DESIGN := $(if $(filter dsc_culler,$(BLOCK)),design.json,designs/$(BLOCK).json)
RELEASE_EQUIVALENCE_CURRENT ?= .
RELEASE_EQUIVALENCE_TIMEOUT ?= 600

# The macro clocks are gated after release 1.2, because the macro's view charges
# each clock edge as a full access, so their pins are no longer equal to the
# release's. A gate passes the edges on which its port is enabled, and a read
# port's gate also the edge after a read, so the read word turns unknown as in the
# release. Each entry names a macro clock pin, its gate and the gate's expected
# enable in the release, either the macro's enable pin or an output of the
# reference in scripts/release_equivalence.sv.
GATE_REFERENCE := scripts/release_equivalence.sv
GATED_MACRO_CLOCKS := \
  u_fill.u_bank0.u_ram.clk,u_fill.u_bank0.u_clock_gate.u_icg,u_fill.u_bank0.u_expected_gate.gate_enable \
  u_fill.u_bank1.u_ram.clk,u_fill.u_bank1.u_clock_gate.u_icg,u_fill.u_bank1.u_expected_gate.gate_enable \
  u_ray_setup.u_ray_buffer.u_ram.clk,u_ray_setup.u_ray_buffer.u_clock_gate.u_icg,u_ray_setup.u_ray_buffer.u_expected_gate.gate_enable \
  u_sequencer.u_work_queue.u_ram.wclk,u_sequencer.u_work_queue.u_write_gate.u_icg,u_sequencer.u_work_queue.u_ram.wen_in \
  u_sequencer.u_work_queue.u_ram.rclk,u_sequencer.u_work_queue.u_read_gate.u_icg,u_sequencer.u_work_queue.u_expected_gate.gate_enable \
  u_sequencer.u_leaf_queue.u_ram.wclk,u_sequencer.u_leaf_queue.u_write_gate.u_icg,u_sequencer.u_leaf_queue.u_ram.wen_in \
  u_sequencer.u_leaf_queue.u_ram.rclk,u_sequencer.u_leaf_queue.u_read_gate.u_icg,u_sequencer.u_leaf_queue.u_expected_gate.gate_enable

.PHONY: release-equivalence release-equivalence-selftest

# The release's RTL is taken from git on every run. Without git or the commit the
# check fails, because a skipped proof would read as a pass.
release-equivalence:
	rm -rf $(RELEASE_EQUIVALENCE_DIR)
	mkdir -p $(RELEASE_EQUIVALENCE_DIR)/release
	@git rev-parse --quiet --verify '$(RELEASE_COMMIT)^{commit}' > /dev/null \
	  || { echo "release equivalence: FAIL: commit $(RELEASE_COMMIT) cannot be read from git"; exit 1; }
	git archive -o $(RELEASE_EQUIVALENCE_DIR)/release.tar $(RELEASE_COMMIT) rtl $(RELEASE_EQUIVALENCE_DESIGN)
	tar -xf $(RELEASE_EQUIVALENCE_DIR)/release.tar -C $(RELEASE_EQUIVALENCE_DIR)/release
	@RELEASE_DIR=$(RELEASE_EQUIVALENCE_DIR)/release CURRENT_DIR=$(RELEASE_EQUIVALENCE_CURRENT) \
	  WORK_DIR=$(RELEASE_EQUIVALENCE_DIR) DESIGN_FILE=$(RELEASE_EQUIVALENCE_DESIGN) \
	  RELEASE_NAME="release $(RELEASE_COMMIT)" \
	  MACRO_MODELS="$(wildcard macros/*.v)" GATE_REFERENCE=$(GATE_REFERENCE) \
	  GATED_MACRO_CLOCKS="$(GATED_MACRO_CLOCKS)" \
	  /usr/bin/time -f '%e s' -o $(RELEASE_EQUIVALENCE_DIR)/proof.time \
	  timeout $(RELEASE_EQUIVALENCE_TIMEOUT) yosys -q -l $(RELEASE_EQUIVALENCE_DIR)/proof.log \
	  -c scripts/release_equivalence.tcl > $(RELEASE_EQUIVALENCE_DIR)/proof.out 2>&1; \
	status=$$?; \
	grep -E '^(release equivalence|differs|[a-z ]+ only in)' $(RELEASE_EQUIVALENCE_DIR)/proof.out; \
	if [ $$status -eq 124 ]; then \
	  echo "release equivalence: FAIL: no answer within $(RELEASE_EQUIVALENCE_TIMEOUT) s"; \
	elif [ $$status -ne 0 ] && ! grep -q '^release equivalence: FAIL' $(RELEASE_EQUIVALENCE_DIR)/proof.out; then \
	  grep -v '^release equivalence' $(RELEASE_EQUIVALENCE_DIR)/proof.out | tail -20; \
	  echo "release equivalence: FAIL: the proof stopped with exit code $$status"; \
	elif [ $$status -eq 0 ] && ! grep -q '^release equivalence: PASS' $(RELEASE_EQUIVALENCE_DIR)/proof.out; then \
	  echo "release equivalence: FAIL: the proof gave no verdict"; \
	  status=1; \
	fi; \
	tail -1 $(RELEASE_EQUIVALENCE_DIR)/proof.time; \
	exit $$status

# The ray buffer's gate in this copy misses the edge of a read, so the proof
# must fail on that gate's enable pin.
RELEASE_SELFTEST_DIR := $(RELEASE_EQUIVALENCE_DIR)_selftest
RELEASE_SELFTEST_CASE := tests/cases/release_equivalence/dsc_sram_ray.sv
RELEASE_SELFTEST_PIN := u_ray_setup.u_ray_buffer.u_clock_gate.u_icg.ENA

release-equivalence-selftest:
	rm -rf $(RELEASE_SELFTEST_DIR)
	mkdir -p $(RELEASE_SELFTEST_DIR)/current
	cp -r --parents rtl $(RELEASE_EQUIVALENCE_DESIGN) $(RELEASE_SELFTEST_DIR)/current
	cp $(RELEASE_SELFTEST_CASE) $(RELEASE_SELFTEST_DIR)/current/rtl
	@$(MAKE) --no-print-directory release-equivalence RELEASE_EQUIVALENCE_DIR=$(RELEASE_SELFTEST_DIR)/proof \
	  RELEASE_EQUIVALENCE_CURRENT=$(RELEASE_SELFTEST_DIR)/current > $(RELEASE_SELFTEST_DIR)/make.out 2>&1; \
	status=$$?; \
	grep -E '^(release equivalence|differs)' $(RELEASE_SELFTEST_DIR)/make.out; \
	if [ $$status -ne 0 ] && grep -q '^release equivalence: FAIL' $(RELEASE_SELFTEST_DIR)/make.out \
	  && grep -q '^differs: .*$(RELEASE_SELFTEST_PIN)' $(RELEASE_SELFTEST_DIR)/make.out; then \
	  echo "release equivalence self-test: PASS: the proof fails on $(RELEASE_SELFTEST_PIN)"; \
	else \
	  echo "release equivalence self-test: FAIL: the proof did not fail on $(RELEASE_SELFTEST_PIN)"; \
	  exit 1; \
	fi
