.PHONY: top_scan top_scan_check top_cts top_route top_eco top_signoff_eco top_port_skew top_final bump_map

# scan chains of the top's own flops
top_scan: $(TOP_DIR)/4_scan.odb

# the stage writes its chain report before the database
$(TOP_DIR)/4_scan_chains.txt: $(TOP_DIR)/4_scan.odb

$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/4_place.odb flow/scan_top.tcl flow/scan_procs.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV),flow/scan_top.tcl,$@)

top_scan_check: $(TOP_DIR)/4_scan.odb $(TOP_DIR)/4_scan_chains.txt
	env $(TOP_ENV) CHECK_DB=$< CHAIN_REPORT=$(TOP_DIR)/4_scan_chains.txt $(OPENROAD) -exit -no_init scripts/check_scan_chains.tcl

# clock tree, balanced against the slices' insertion delay at both corners
top_cts: $(TOP_DIR)/5_cts_summary.txt

# the stage writes its summary and reports after the database
$(TOP_DIR)/5_cts_summary.txt: $(TOP_DIR)/5_cts.odb

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/4_scan.odb flow/cts_top.tcl flow/clock_procs.tcl flow/top_repair.tcl $(TOP_COMMON) $(SLICE_DIR)/vpu_slice_ss.lib $(SLICE_DIR)/vpu_slice_ff.lib
	$(call openroad_stage,$(TOP_ENV),flow/cts_top.tcl,$@)

# routing by the levels' common stage
top_route: $(TOP_DIR)/6_route_summary.txt

# the stage writes its summary, reports and picture after the database
$(TOP_DIR)/6_route_summary.txt: $(TOP_DIR)/6_route.odb

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/5_cts.odb flow/route.tcl flow/route_vpu.tcl flow/top_repair.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV),flow/route.tcl,$@)

# repair on the extracted routes at both corners, and routing again of the nets it touched
top_eco: $(TOP_DIR)/6_eco_summary.txt

# the stage writes its summary, reports and picture after the database
$(TOP_DIR)/6_eco_summary.txt $(TOP_DIR)/6_eco.spef: $(TOP_DIR)/6_eco.odb

# the stage reads the parasitics that routing wrote after its database
$(TOP_DIR)/6_route.spef: $(TOP_DIR)/6_route.odb

$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_route.odb $(TOP_DIR)/6_route.spef flow/eco_top.tcl flow/load_extracted.tcl flow/eco_clock.tcl flow/clock_procs.tcl flow/top_repair.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV),flow/eco_top.tcl,$@)

# the clock's Vt trim on the extracted wires, which changes no wire. TOP_ECO=0 leaves the ECO
# stage out and trims the routing stage's database: the ECO stage routes every signal wire again
# (two hours on 12 threads), which a session that must also hold the sign-off cannot always
# afford; such a run's record says so
TOP_ECO ?= 1
CLOCK_VT_SOURCE := $(if $(filter 0,$(TOP_ECO)),6_route,6_eco)

$(TOP_DIR)/6_clock_vt.odb: $(TOP_DIR)/$(CLOCK_VT_SOURCE).odb $(TOP_DIR)/$(CLOCK_VT_SOURCE).spef flow/clock_vt.tcl flow/load_extracted.tcl flow/clock_procs.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV) CLOCK_VT_SOURCE=$(CLOCK_VT_SOURCE),flow/clock_vt.tcl,$@)

# the sign-off ECO on the clock Vt stage's database: tie cells beside the slice pins, detoured
# clock leaves, slew with a margin, setup with a guard at the slices' edges and hold at the
# input ports' registers, and routing of only the nets that changed, each routing attempt in a
# session of its own on the stage's checkpoint
top_signoff_eco: $(TOP_DIR)/6_signoff_eco_summary.txt

# the stage writes its summary, reports, parasitics and picture after the database
$(TOP_DIR)/6_signoff_eco_summary.txt $(TOP_DIR)/6_signoff_eco.spef: $(TOP_DIR)/6_signoff_eco.odb

$(TOP_DIR)/6_signoff_eco.odb: $(TOP_DIR)/6_clock_vt.odb $(TOP_DIR)/$(CLOCK_VT_SOURCE).spef flow/signoff_eco_top.tcl flow/signoff_eco_route.tcl flow/eco_procs.tcl flow/load_extracted.tcl flow/top_repair.tcl $(TOP_COMMON) flow/clock_procs.tcl $(SLICE_DIR)/final.v $(SLICE_DIR)/vpu_slice_ss.lib
	$(call openroad_stage,$(TOP_ENV) CLOCK_VT_SOURCE=$(CLOCK_VT_SOURCE),flow/signoff_eco_top.tcl,$@)

# the port registers' clock trim: Vt swaps of the leaf buffers of the port registers furthest
# from the registers' mean arrival, with SLVT swaps on the setup paths that such a swap breaks;
# no footprint or wire changes
top_port_skew: $(TOP_DIR)/6_port_skew.odb

$(TOP_DIR)/6_port_skew.odb: $(TOP_DIR)/6_signoff_eco.odb $(TOP_DIR)/6_signoff_eco.spef flow/port_skew_top.tcl flow/eco_procs.tcl flow/clock_procs.tcl flow/load_extracted.tcl $(TOP_COMMON) $(SLICE_DIR)/final.v $(SLICE_DIR)/vpu_slice_ss.lib
	$(call openroad_stage,$(TOP_ENV),flow/port_skew_top.tcl,$@)

# final database and its views by the levels' common stage, and the GDS with the slice's
# layout merged in
top_final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds

# the stage writes the DEF, netlist, parasitics and constraints after the database
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/final.sdc: $(TOP_DIR)/final.odb

$(TOP_DIR)/final.odb: $(TOP_DIR)/6_port_skew.odb flow/final.tcl $(TOP_COMMON)
	$(call openroad_stage,$(TOP_ENV),flow/final.tcl,$@)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds flow/gds.py
	env $(TOP_ENV) MERGE_GDS=$(SLICE_DIR)/final.gds $(PYTHON_EXE) flow/gds.py $< $@

# bump map for chip integration, and the sign-off's feed points at the same bumps
bump_map: $(TOP_DIR)/vpu_bump_map.csv signoff/vpu_power.toml

$(TOP_DIR)/vpu_bump_map.csv signoff/vpu_power.toml &: $(TOP_DIR)/3_pdn.odb flow/bump_map.tcl
	env $(TOP_ENV) POWER_SOURCES=signoff/vpu_power.toml $(OPENROAD) -exit -no_init flow/bump_map.tcl
