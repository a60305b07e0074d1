.PHONY: slice_route

slice_route: $(SLICE_DIR)/6_route_summary.txt

# the stage writes its summary, reports and picture after the database
$(SLICE_DIR)/6_route_summary.txt: $(SLICE_DIR)/6_route.odb

$(SLICE_DIR)/6_route.odb: $(SLICE_DIR)/5_cts.odb flow/route.tcl $(SLICE_COMMON)
	$(call openroad_stage,$(SLICE_ENV),flow/route.tcl,$@)
