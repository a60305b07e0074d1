PYTHON ?= python3
# the run that the manifest names, as in RUN=T10
RUN ?=
MANIFEST ?= $(TOP_DIR)/handoff_manifest.csv
LAYOUT_PICTURE ?= $(TOP_DIR)/vpu_layout.png

.PHONY: handoff_sdc handoff_manifest layout_picture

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

# the IR report comes from both levels' sign-off runs through make ir_report, which takes hours
# to remake, so one that is missing or older than the top's database stops the manifest
$(TOP_DIR)/ir_report.txt: $(TOP_DIR)/final.odb
	@echo "$@ is missing or older than $<: run the top's sign-off and make ir_report first"
	@exit 1

# every hand-off file of both levels with its size and checksum, after all views
handoff_manifest: handoff $(TOP_DIR)/ir_report.txt
	@test -n "$(RUN)" || { echo "handoff_manifest: name the run, as in RUN=T10"; exit 1; }
	$(PYTHON) scripts/manifest.py --run $(RUN) --slice-dir $(SLICE_DIR) --top-dir $(TOP_DIR) --out $(MANIFEST)
