TEST_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(TEST_DIR)/../../build/model)

.PHONY: test
test:
	verilator --binary -j 4 --top-module dsc_model_test -Wno-WIDTH -Mdir $(BUILD_DIR)/verilator -F $(TEST_DIR)/files.f
	$(BUILD_DIR)/verilator/Vdsc_model_test
