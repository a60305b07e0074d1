SIGNOFF_JOBS ?= 8
# --record writes the figures into runs/signoff.csv, for a level's first whole run or after a
# change that moves them
SIGNOFF_FLAGS ?=
SIGNOFF_SUMMARY := build/signoff_summary
SLICE_REPORT := build/signoff/vpu_slice/report.json
TOP_REPORT := build/signoff/vpu/report.json

.PHONY: signoff signoff_slice signoff_top own_checks handoff top_views

# top views, from the routed top with the slices as their own views
top_views: $(TOP_DIR)/vpu.lef $(TOP_DIR)/vpu_ss.lib $(TOP_DIR)/vpu_tt.lib $(TOP_DIR)/vpu_ff.lib

$(TOP_DIR)/vpu.lef: $(TOP_DIR)/final.odb flow/abstract_lef.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV),flow/abstract_lef.tcl,$@)

$(TOP_DIR)/vpu_%.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef flow/abstract_lib.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV) CORNER=$*,flow/abstract_lib.tcl,$@)

# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, and the bump map
handoff: slice_views top_final top_views bump_map

# a failing verdict still leaves its report, which the summary reads
$(SLICE_REPORT): $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds signoff/vpu_slice.toml signoff/vpu_slice.limits.toml
	-signoff run signoff/vpu_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@test -f $@

$(TOP_REPORT): $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(SLICE_REPORT) signoff/vpu.toml signoff/vpu.limits.toml signoff/vpu_power.toml
	-signoff run signoff/vpu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@test -f $@

signoff_slice: slice_views $(SLICE_REPORT)
signoff_top: handoff $(TOP_REPORT)

# each own check's exit status goes into the summary
define summary_step
	@echo "$(1)"
	@status=0; $(MAKE) $(1) > $(SIGNOFF_SUMMARY)/$(1).log 2>&1 || status=$$?; \
	  tail -n 3 $(SIGNOFF_SUMMARY)/$(1).log; \
	  echo "$(1) $$status" >> $(SIGNOFF_SUMMARY)/status.txt
endef

own_checks:
	@mkdir -p $(SIGNOFF_SUMMARY)
	$(call summary_step,reset_x)
	$(call summary_step,scan_shift_slice)
	$(call summary_step,scan_shift_top)
	$(call summary_step,bist_netlist)
	$(call summary_step,flat_timing)
	$(call summary_step,check_targets)
	$(call summary_step,ir_report)

# every level from its sources to GDS, the sign-off command at each level, then the own checks;
# the target fails if a level's verdict is FAIL or an own check fails. The slice's sign-off
# (11 minutes on six jobs, run S13) runs beside the top's flow, which needs only its views
signoff:
	@rm -rf $(SIGNOFF_SUMMARY)
	$(MAKE) -j 2 signoff_slice handoff
	$(MAKE) signoff_top
	$(MAKE) own_checks
	@for report in $(SLICE_REPORT) $(TOP_REPORT); do \
	  echo "$$report $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report)"; \
	done >> $(SIGNOFF_SUMMARY)/status.txt
	@cat $(SIGNOFF_SUMMARY)/status.txt
	@! grep -q " FAIL$$\| ERROR$$\| [1-9][0-9]*$$" $(SIGNOFF_SUMMARY)/status.txt
