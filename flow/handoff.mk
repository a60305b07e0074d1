PYTHON ?= python3
# the run that the manifest names, as in RUN=T10
RUN ?=
MANIFEST ?= $(TOP_DIR)/handoff_manifest.csv
LAYOUT_PICTURE ?= $(TOP_DIR)/vpu_layout.png

.PHONY: handoff_sdc handoff_manifest layout_picture view_readback view_readback_bad

handoff: handoff_sdc layout_picture

# shift mode's constraints of each level, as read on its built tree; final.tcl writes func's
handoff_sdc: $(SLICE_DIR)/final_shift.sdc $(TOP_DIR)/final_shift.sdc

$(SLICE_DIR)/final_shift.sdc: $(SLICE_DIR)/final.odb flow/mode_sdc.tcl constraints/vpu_slice_shift.sdc $(SLICE_COMMON)
	$(call openroad_stage,$(SLICE_ENV) SDC_FILE=constraints/vpu_slice_shift.sdc,flow/mode_sdc.tcl,$@)

$(TOP_DIR)/final_shift.sdc: $(TOP_DIR)/final.odb flow/mode_sdc.tcl constraints/vpu_shift.sdc $(TOP_COMMON) $(SLICE_DIR)/vpu_slice_ss.lib
	$(call openroad_stage,$(TOP_ENV) SDC_FILE=constraints/vpu_shift.sdc,flow/mode_sdc.tcl,$@)

# the whole block with the slices' own layout, for the README
layout_picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(TOP_DIR)/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< $@

# each level's views read back in a wrapper by OpenSTA and OpenROAD, port by port against its final
# netlist; both levels are read before the target fails
VIEW_READBACK_DIR ?= $(TOP_DIR)/view_readback
SLICE_VIEW_READBACK_DIR ?= $(SLICE_DIR)/view_readback
VIEW_CORNERS ?= SS FF TT

view_readback:
	@status=0; \
	$(PYTHON) scripts/view_readback.py --level-dir $(SLICE_DIR) --cell vpu_slice --out $(SLICE_VIEW_READBACK_DIR) \
	  --corners $(VIEW_CORNERS) --threads $(NUM_THREADS) || status=1; \
	$(PYTHON) scripts/view_readback.py --level-dir $(TOP_DIR) --slice-dir $(SLICE_DIR) --out $(VIEW_READBACK_DIR) \
	  --corners $(VIEW_CORNERS) --threads $(NUM_THREADS) || status=1; \
	exit $$status

view_readback_bad:
	@mkdir -p $(VIEW_READBACK_DIR)/bad
	$(PYTHON) tests/cases/view_readback/drop_arc.py $(TOP_DIR)/vpu_ss.lib rst_n setup_rising $(VIEW_READBACK_DIR)/bad/vpu_ss.lib
	$(call must_fail,a view without the setup arc of rst_n,\
	  $(PYTHON) scripts/view_readback.py --level-dir $(TOP_DIR) --slice-dir $(SLICE_DIR) --out $(VIEW_READBACK_DIR)/bad \
	  --corners SS --view-lib SS=$(VIEW_READBACK_DIR)/bad/vpu_ss.lib --threads $(NUM_THREADS),\
	  $(VIEW_READBACK_DIR)/bad/check.log,rst_n setup is timed in the netlist only)
	@mkdir -p $(SLICE_VIEW_READBACK_DIR)/bad
	$(PYTHON) tests/cases/view_readback/shift_check.py $(SLICE_DIR)/vpu_slice_ss.lib 'lane_y[0]' hold_rising -15 \
	  $(SLICE_VIEW_READBACK_DIR)/bad/vpu_slice_ss.lib
	$(call must_fail,a slice view whose hold check on lane_y[0] is 15 ps short,\
	  $(PYTHON) scripts/view_readback.py --level-dir $(SLICE_DIR) --cell vpu_slice --out $(SLICE_VIEW_READBACK_DIR)/bad \
	  --corners SS --view-lib SS=$(SLICE_VIEW_READBACK_DIR)/bad/vpu_slice_ss.lib --threads $(NUM_THREADS),\
	  $(SLICE_VIEW_READBACK_DIR)/bad/check.log,lane_y\[0\] hold slack .* \(optimistic\))

# the IR report comes from both levels' sign-off runs through make ir_report, which takes hours
# to remake, so one that is missing or older than the top's database stops the manifest
$(TOP_DIR)/ir_report.txt: $(TOP_DIR)/final.odb
	@echo "$@ is missing or older than $<: run the top's sign-off and make ir_report first"
	@exit 1

# every hand-off file of both levels with its size and checksum, after all views
handoff_manifest: handoff $(TOP_DIR)/ir_report.txt
	@test -n "$(RUN)" || { echo "handoff_manifest: name the run, as in RUN=T10"; exit 1; }
	$(PYTHON) scripts/manifest.py --run $(RUN) --slice-dir $(SLICE_DIR) --top-dir $(TOP_DIR) --out $(MANIFEST)
