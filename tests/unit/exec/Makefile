# unit tests of the top's execution units: make -C tests/unit/exec [agen|seq|top|cases]
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_exec
VERILATOR_FLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style

SEQ_RTL := $(ROOT)/rtl/vpu_pkg.sv $(ROOT)/rtl/vpu_seq.sv $(ROOT)/rtl/vpu_sram_256x128.sv \
           $(ROOT)/tb/models/fakeram_256x128.v

TOP_RTL := $(ROOT)/rtl/vpu_pkg.sv $(filter-out $(ROOT)/rtl/vpu_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv)) \
           $(wildcard $(ROOT)/tb/models/*.v)

CASES := $(wildcard $(ROOT)/tests/cases/*)

.PHONY: all agen seq top cases
all: agen seq top

$(BUILD)/agen/Vagen_tb: agen_tb.sv $(ROOT)/rtl/vpu_agen.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module agen_tb -Mdir $(BUILD)/agen $(ROOT)/rtl/vpu_agen.sv agen_tb.sv -o Vagen_tb > $(BUILD)/agen_build.log 2>&1

$(BUILD)/seq/Vseq_tb: seq_tb.sv $(SEQ_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module seq_tb -Mdir $(BUILD)/seq $(SEQ_RTL) seq_tb.sv -o Vseq_tb > $(BUILD)/seq_build.log 2>&1

$(BUILD)/top/Vtop_tb: top_tb.sv $(TOP_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module top_tb -Mdir $(BUILD)/top $(TOP_RTL) top_tb.sv -o Vtop_tb > $(BUILD)/top_build.log 2>&1

$(BUILD)/cases/smoke/info.hex: exec_cases.py $(ROOT)/model/vpu_model.py $(ROOT)/model/vpu_asm.py
	python3 exec_cases.py $(BUILD)/cases

agen: $(BUILD)/agen/Vagen_tb
	@$(BUILD)/agen/Vagen_tb > $(BUILD)/agen.log; grep -E "^(PASS|FAIL)" $(BUILD)/agen.log

seq: $(BUILD)/seq/Vseq_tb
	@$(BUILD)/seq/Vseq_tb > $(BUILD)/seq.log; grep -E "^(PASS|FAIL)" $(BUILD)/seq.log

# the smoke case and the crossbar case, both with expected results from the reference model
top: $(BUILD)/top/Vtop_tb $(BUILD)/cases/smoke/info.hex
	@for name in smoke crossbar; do \
	  $(BUILD)/top/Vtop_tb +case=$(BUILD)/cases/$$name > $(BUILD)/top_$$name.log; \
	  echo "$$name: $$(grep -E "^CYCLES|^(PASS|FAIL)" $(BUILD)/top_$$name.log | tr '\n' ' ')"; \
	done

# every case of the project's set through the same bench
cases: $(BUILD)/top/Vtop_tb
	@for folder in $(CASES); do \
	  name=$$(basename $$folder); \
	  $(BUILD)/top/Vtop_tb +case=$$folder > $(BUILD)/case_$$name.log; \
	  echo "$$name: $$(grep -E "^CYCLES|^(PASS|FAIL)" $(BUILD)/case_$$name.log | tr '\n' ' ')"; \
	done
