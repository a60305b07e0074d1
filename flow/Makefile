NUM_THREADS ?= 8
# the top's router takes two hours on eight threads; its runs repeat at this count only
TOP_THREADS ?= 12
OPENROAD ?= openroad
YOSYS ?= yosys
CLOCK_PERIOD_PS ?= 909

SLICE_DIR ?= build/vpu_slice
TOP_DIR ?= build/vpu

RTL_PACKAGE := rtl/vpu_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
SLICE_RTL_FILES := $(RTL_PACKAGE) $(addprefix rtl/,vpu_slice.sv vpu_bank.sv vpu_sram_256x64.sv vpu_lane.sv \
  vpu_clock_gate.sv vpu_cmul.sv vpu_downscale.sv vpu_preprocess.sv vpu_slice_bist.sv vpu_march.sv vpu_slice_reduce.sv)
# the flow times the functional mode only
SLICE_SDC := constraints/clk.sdc constraints/ocv.sdc $(filter-out %_shift.sdc,$(wildcard constraints/vpu_slice_*.sdc))
TOP_SDC := $(filter-out $(wildcard constraints/vpu_slice_*.sdc) %_shift.sdc,$(wildcard constraints/*.sdc))
SLICE_COMMON := flow/settings.tcl flow/load.tcl $(SLICE_SDC)
TOP_COMMON := flow/settings.tcl flow/load.tcl $(TOP_SDC)

SLICE_ENV := LEVEL=vpu_slice LEVEL_DIR=$(SLICE_DIR) SDC_FILE=constraints/vpu_slice_func.sdc NUM_THREADS=$(NUM_THREADS)
TOP_ENV := LEVEL=vpu LEVEL_DIR=$(TOP_DIR) SLICE_DIR=$(SLICE_DIR) SDC_FILE=constraints/vpu_func.sdc NUM_THREADS=$(TOP_THREADS)

# $(1) environment, $(2) script, $(3) target; the log and the runtime go beside the target
define openroad_stage
	@mkdir -p $(dir $(3))logs
	@echo "openroad $(2) -> $(3)"
	@start=$$(date +%s); \
	env $(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(2) > $(dir $(3))logs/$(notdir $(basename $(3))).log 2>&1 \
	  || { tail -n 30 $(dir $(3))logs/$(notdir $(basename $(3))).log; exit 1; }; \
	echo "$(notdir $(3)) $$(( $$(date +%s) - start )) s" >> $(dir $(3))runtimes.txt
endef

define yosys_stage
	@mkdir -p $(dir $(3))logs
	@echo "yosys $(2) -> $(3)"
	@start=$$(date +%s); \
	env CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) RTL_FILES="$(RTL_FILES)" $(1) $(YOSYS) -q -l $(dir $(3))logs/synth.log -c $(2) > /dev/null 2>&1 \
	  || { tail -n 30 $(dir $(3))logs/synth.log; exit 1; }; \
	echo "$(notdir $(3)) $$(( $$(date +%s) - start )) s" >> $(dir $(3))runtimes.txt
endef

.PHONY: slice_synth slice_place slice_abstract slice_check slice_cts top_synth top_place top_check ci_flow

# slice
slice_synth: $(SLICE_DIR)/synth.v
slice_place: $(SLICE_DIR)/4_place_summary.txt
slice_abstract: $(SLICE_DIR)/vpu_slice.lef $(SLICE_DIR)/vpu_slice_ss.lib $(SLICE_DIR)/vpu_slice_tt.lib $(SLICE_DIR)/vpu_slice_ff.lib

# the slice reads only its own modules, so that a change in the top's RTL leaves it built
$(SLICE_DIR)/synth.v: $(SLICE_RTL_FILES) flow/synth.tcl flow/settings.tcl
	@mkdir -p $(SLICE_DIR)
	@rm -f $(SLICE_DIR)/runtimes.txt
	$(call yosys_stage,$(SLICE_ENV) RTL_FILES="$(SLICE_RTL_FILES)",flow/synth.tcl,$@)

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/synth.v flow/floorplan_slice.tcl flow/pins.tcl $(SLICE_COMMON)
	$(call openroad_stage,$(SLICE_ENV),flow/floorplan_slice.tcl,$@)

$(SLICE_DIR)/2_taps.odb: $(SLICE_DIR)/2_floorplan.odb flow/taps.tcl $(SLICE_COMMON)
	$(call openroad_stage,$(SLICE_ENV),flow/taps.tcl,$@)

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/2_taps.odb flow/pdn_slice.tcl $(SLICE_COMMON)
	$(call openroad_stage,$(SLICE_ENV),flow/pdn_slice.tcl,$@)

$(SLICE_DIR)/4_global.odb: $(SLICE_DIR)/3_pdn.odb flow/place_global.tcl $(SLICE_COMMON)
	$(call openroad_stage,$(SLICE_ENV),flow/place_global.tcl,$@)

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/4_global.odb flow/place_detail.tcl $(SLICE_COMMON)
	$(call openroad_stage,$(SLICE_ENV),flow/place_detail.tcl,$@)

$(SLICE_DIR)/4_place_summary.txt: $(SLICE_DIR)/4_place.odb flow/report.tcl $(SLICE_COMMON)
	$(call openroad_stage,$(SLICE_ENV),flow/report.tcl,$@)

# views of the final routed slice
$(SLICE_DIR)/vpu_slice.lef: $(SLICE_DIR)/final.odb flow/abstract_lef.tcl $(SLICE_COMMON)
	$(call openroad_stage,$(SLICE_ENV),flow/abstract_lef.tcl,$@)

# one corner a session, or every view gets the slow corner's clock-to-output
$(SLICE_DIR)/vpu_slice_%.lib: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef flow/abstract_lib.tcl $(SLICE_COMMON)
	$(call openroad_stage,$(SLICE_ENV) CORNER=$*,flow/abstract_lib.tcl,$@)

slice_check: $(SLICE_DIR)/4_place.odb
	env $(SLICE_ENV) CHECK_DB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

slice_cts: $(SLICE_DIR)/5_cts_summary.txt

# the stage writes its summary and reports after the database
$(SLICE_DIR)/5_cts_summary.txt: $(SLICE_DIR)/5_cts.odb

$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/4_scan.odb flow/cts.tcl $(SLICE_COMMON)
	$(call openroad_stage,$(SLICE_ENV),flow/cts.tcl,$@)

# top, with the slice as a hardened block
top_synth: $(TOP_DIR)/synth.v
top_place: $(TOP_DIR)/4_place_summary.txt

$(TOP_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl flow/settings.tcl
	@mkdir -p $(TOP_DIR)
	@rm -f $(TOP_DIR)/runtimes.txt
	$(call yosys_stage,$(TOP_ENV),flow/synth.tcl,$@)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/synth.v flow/floorplan_top.tcl flow/pins.tcl $(TOP_COMMON) $(SLICE_DIR)/vpu_slice.lef $(SLICE_DIR)/vpu_slice_ss.lib
	$(call openroad_stage,$(TOP_ENV),flow/floorplan_top.tcl,$@)

$(TOP_DIR)/2_taps.odb: $(TOP_DIR)/2_floorplan.odb flow/taps.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV),flow/taps.tcl,$@)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_taps.odb flow/pdn_top.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV),flow/pdn_top.tcl,$@)

$(TOP_DIR)/4_global.odb: $(TOP_DIR)/3_pdn.odb flow/place_global.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV),flow/place_global.tcl,$@)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_global.odb flow/place_detail.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV),flow/place_detail.tcl,$@)

$(TOP_DIR)/4_place_summary.txt: $(TOP_DIR)/4_place.odb flow/report.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV),flow/report.tcl,$@)

top_check: $(TOP_DIR)/4_place.odb
	env $(TOP_ENV) CHECK_DB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# continuous integration: the slice through global placement
ci_flow: $(SLICE_DIR)/4_global.odb
	env $(SLICE_ENV) $(OPENROAD) -exit -no_init flow/ci_checks.tcl
	env $(SLICE_ENV) CHECK_DB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# trial global route of a placed level, with its congestion map
top_route_trial: $(TOP_DIR)/5_route_trial.png
$(TOP_DIR)/5_route_trial.png: $(TOP_DIR)/4_place.odb flow/route_trial.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV),flow/route_trial.tcl,$@)

include flow/scan.mk
include flow/route.mk
include flow/final.mk
include flow/checks.mk
include flow/top.mk
include flow/sims.mk
include flow/signoff.mk
include flow/handoff.mk
