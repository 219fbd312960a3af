RELEASE_COMMIT ?= 66d7c5c
RELEASE_EQUIVALENCE_DIR ?= build/release_equivalence
RELEASE_EQUIVALENCE_TIMEOUT ?= 600

.PHONY: release-equivalence

# The release's RTL is taken from git on every run. Without git or the commit the
# check fails, because a skipped proof would read as a pass.
release-equivalence:
	rm -rf $(RELEASE_EQUIVALENCE_DIR)
	mkdir -p $(RELEASE_EQUIVALENCE_DIR)/release
	@git rev-parse --quiet --verify '$(RELEASE_COMMIT)^{commit}' > /dev/null \
	  || { echo "release equivalence: FAIL: commit $(RELEASE_COMMIT) cannot be read from git"; exit 1; }
	git archive -o $(RELEASE_EQUIVALENCE_DIR)/release.tar $(RELEASE_COMMIT) rtl design.json
	tar -xf $(RELEASE_EQUIVALENCE_DIR)/release.tar -C $(RELEASE_EQUIVALENCE_DIR)/release
	@RELEASE_DIR=$(RELEASE_EQUIVALENCE_DIR)/release CURRENT_DIR=. WORK_DIR=$(RELEASE_EQUIVALENCE_DIR) \
	  RELEASE_NAME="release $(RELEASE_COMMIT)" MACRO_MODELS="$(wildcard macros/*.v)" \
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
