# slice unit tests
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_slice

VERILATOR_FLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps

RTL    := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models

LANE_RTL  := $(RTL)/vpu_pkg.sv $(MODELS)/ICGx2_ASAP7_75t_R.v \
             $(addprefix $(RTL)/,vpu_clock_gate.sv vpu_preprocess.sv vpu_cmul.sv vpu_downscale.sv vpu_lane.sv)
SLICE_RTL := $(LANE_RTL) \
             $(addprefix $(RTL)/,vpu_sram_256x64.sv vpu_slice_reduce.sv vpu_bank.sv vpu_march.sv vpu_slice_bist.sv vpu_slice.sv)

# a run passes when its log ends in BENCH PASS
define run_test
	@$(2) > $(BUILD)/$(1).log 2>&1; \
	result=$$(grep -E "BENCH (PASS|FAIL)" $(BUILD)/$(1).log | tail -n 1); \
	echo "$(1): $${result:-no result}"; \
	test "$$result" = "BENCH PASS"
endef

.PHONY: all cmul lane bank march slice stuck reset_x

all: cmul lane bank march slice stuck reset_x

$(BUILD)/cmul/Vcmul_tb: cmul_tb.sv $(RTL)/vpu_pkg.sv $(RTL)/vpu_cmul.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module cmul_tb -Mdir $(BUILD)/cmul $(RTL)/vpu_pkg.sv $(RTL)/vpu_cmul.sv cmul_tb.sv \
	  -o Vcmul_tb > $(BUILD)/cmul_build.log 2>&1

$(BUILD)/lane/Vlane_tb: lane_tb.sv slice_model_pkg.sv $(LANE_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module lane_tb -Mdir $(BUILD)/lane $(LANE_RTL) slice_model_pkg.sv lane_tb.sv \
	  -o Vlane_tb > $(BUILD)/lane_build.log 2>&1

$(BUILD)/bank/Vbank_tb: bank_tb.sv $(RTL)/vpu_bank.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module bank_tb -Mdir $(BUILD)/bank $(RTL)/vpu_sram_256x64.sv \
	  $(MODELS)/fakeram_256x64.v $(RTL)/vpu_bank.sv bank_tb.sv -o Vbank_tb > $(BUILD)/bank_build.log 2>&1

$(BUILD)/march/Vmarch_tb: march_tb.sv march_memory.sv $(RTL)/vpu_march.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module march_tb -Mdir $(BUILD)/march $(RTL)/vpu_march.sv march_memory.sv march_tb.sv \
	  -o Vmarch_tb > $(BUILD)/march_build.log 2>&1

# the slice bench starts from random register values
$(BUILD)/slice/Vslice_tb: slice_tb.sv slice_model_pkg.sv $(SLICE_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --x-initial unique --x-assign unique --top-module slice_tb -Mdir $(BUILD)/slice \
	  $(SLICE_RTL) $(MODELS)/fakeram_256x64.v slice_model_pkg.sv slice_tb.sv -o Vslice_tb > $(BUILD)/slice_build.log 2>&1

# the same bench over banks with one stuck bit, for the bist fault runs
$(BUILD)/stuck/Vslice_tb: slice_tb.sv slice_model_pkg.sv fakeram_256x64_stuck.v $(SLICE_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module slice_tb -Mdir $(BUILD)/stuck $(SLICE_RTL) fakeram_256x64_stuck.v \
	  slice_model_pkg.sv slice_tb.sv -o Vslice_tb > $(BUILD)/stuck_build.log 2>&1

cmul: $(BUILD)/cmul/Vcmul_tb
	$(call run_test,cmul,$< +random=4000000)

lane: $(BUILD)/lane/Vlane_tb
	$(call run_test,lane,$< +cycles=1000000)

bank: $(BUILD)/bank/Vbank_tb
	$(call run_test,bank,$<)

march: $(BUILD)/march/Vmarch_tb
	$(call run_test,march,$<)

slice: $(BUILD)/slice/Vslice_tb
	$(call run_test,slice_traffic,$< +traffic=100000 +verilator+rand+reset+2 +verilator+seed+1)
	$(call run_test,slice_bist,$< +test=bist +verilator+rand+reset+2 +verilator+seed+2)

stuck: $(BUILD)/stuck/Vslice_tb
	$(call run_test,stuck_bank0,$< +test=bist +stuck_bank=0 +stuck_addr=3 +stuck_bit=0 +stuck_value=1)
	$(call run_test,stuck_bank1,$< +test=bist +stuck_bank=1 +stuck_addr=64 +stuck_bit=17 +stuck_value=0)
	$(call run_test,stuck_bank2,$< +test=bist +stuck_bank=2 +stuck_addr=125 +stuck_bit=34 +stuck_value=1)
	$(call run_test,stuck_bank3,$< +test=bist +stuck_bank=3 +stuck_addr=255 +stuck_bit=63 +stuck_value=0)

# four-state run in Icarus: no output is unknown after reset
reset_x: slice_reset_tb.sv $(SLICE_RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/reset_x.vvp -s slice_reset_tb slice_reset_tb.sv $(SLICE_RTL) $(MODELS)/fakeram_256x64.v \
	  > $(BUILD)/reset_x_build.log 2>&1
	$(call run_test,reset_x,vvp -n $(BUILD)/reset_x.vvp)
