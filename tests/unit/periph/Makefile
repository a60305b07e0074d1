# periphery unit tests
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_periph
SEED  ?= 1

VERILATOR_FLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
                   --timescale 1ns/1ps

COMMON := $(addprefix $(ROOT)/rtl/,vpu_pkg.sv vpu_sync.sv vpu_reset_sync.sv vpu_clock_gate.sv) \
          $(ROOT)/tb/models/ICGx2_ASAP7_75t_R.v

STREAM_RTL := $(COMMON) $(addprefix $(ROOT)/rtl/,vpu_out_fifo.sv vpu_skid.sv vpu_stream_in.sv vpu_stream_out.sv vpu_stream.sv)

CONTROL_RTL := $(COMMON) $(addprefix $(ROOT)/tb/models/,fakeram_256x128.v fakeram7_256x256.v) \
               $(addprefix $(ROOT)/rtl/,vpu_march.sv vpu_sram_256x128.sv vpu_sram_256x256.sv vpu_reset_ctrl.sv \
                 vpu_ring_node.sv vpu_ring_regs.sv vpu_cmd_cdc.sv vpu_core_regs.sv vpu_bist_ctrl.sv vpu_control.sv)

RESET_X_RTL := $(CONTROL_RTL) $(filter-out $(COMMON),$(STREAM_RTL))

STREAM_TESTS  := basic rotate reset bist rate
CONTROL_TESTS := registers forward rows refusals bist ring_reset core_reset short_reset power_up test_mode

# a run passes when its log ends in BENCH PASS
define run_tests
	@failed=0; \
	for test in $(3); do \
	  $(2) +test=$$test +seed=$(SEED) > $(BUILD)/$(1)_$$test.log 2>&1; \
	  result=$$(grep -E "BENCH (PASS|FAIL)" $(BUILD)/$(1)_$$test.log | tail -n 1); \
	  echo "$(1) $$test: $${result:-no result}"; \
	  case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed
endef

.PHONY: all stream control reset_x

all: stream control reset_x

$(BUILD)/stream/Vstream_tb: stream_tb.sv $(STREAM_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module stream_tb -Mdir $(BUILD)/stream $(STREAM_RTL) stream_tb.sv -o Vstream_tb \
	  > $(BUILD)/stream_build.log 2>&1

$(BUILD)/control/Vcontrol_tb: control_tb.sv $(CONTROL_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module control_tb -Mdir $(BUILD)/control $(CONTROL_RTL) control_tb.sv -o Vcontrol_tb \
	  > $(BUILD)/control_build.log 2>&1

stream: $(BUILD)/stream/Vstream_tb
	$(call run_tests,stream,$<,$(STREAM_TESTS))

control: $(BUILD)/control/Vcontrol_tb
	$(call run_tests,control,$<,$(CONTROL_TESTS))

# four-state run in Icarus; the bench comes first for its timescale
reset_x: reset_x_tb.sv $(RESET_X_RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/reset_x.vvp -s reset_x_tb reset_x_tb.sv $(RESET_X_RTL) > $(BUILD)/reset_x_build.log 2>&1
	vvp -n $(BUILD)/reset_x.vvp > $(BUILD)/reset_x.log
	@tail -n 2 $(BUILD)/reset_x.log | grep -q "BENCH PASS" && echo "reset_x: BENCH PASS" || (echo "reset_x: BENCH FAIL"; exit 1)
