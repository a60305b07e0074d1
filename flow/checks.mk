.PHONY: flat_timing check_targets ir_report ir_report_cases

STA ?= sta
PYTHON ?= python3
CHECKS_DIR ?= build/checks
SLICE_SIGNOFF ?= build/signoff/vpu_slice
TOP_SIGNOFF ?= build/signoff/vpu
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

# both levels' final netlists and parasitics as sign-off wrote them, one session a mode and corner
flat_timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "sta scripts/flat_timing.tcl $$mode $$corner"; \
	    env MODE=$$mode CORNER=$$corner NUM_THREADS=$(NUM_THREADS) \
	      TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v SLICE_NETLIST=$(SLICE_SIGNOFF)/layout/final.v \
	      TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef SLICE_SPEF=$(SLICE_SIGNOFF)/parasitics/$$corner.spef \
	      SUMMARY=$(CHECKS_DIR)/flat_timing/$${mode}_$$corner.txt SPREAD=$(CHECKS_DIR)/flat_timing/$${mode}_$$corner.spread \
	      $(STA) -no_init -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/$${mode}_$$corner.log 2>&1 || failed=1; \
	    if [ -f $(CHECKS_DIR)/flat_timing/$${mode}_$$corner.txt ]; then \
	      cat $(CHECKS_DIR)/flat_timing/$${mode}_$$corner.txt; \
	    else \
	      tail -n 20 $(CHECKS_DIR)/flat_timing/$${mode}_$$corner.log; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# the targets that sign-off does not measure, on each level's final database
check_targets:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	env $(SLICE_ENV) SLICE_DIR=$(SLICE_DIR) CORNER=SS CHECK_DB=$(SLICE_DIR)/final.odb SPEF=$(SLICE_SIGNOFF)/parasitics/SS.spef \
	  LIMITS=signoff/vpu_slice.limits.toml \
	  $(OPENROAD) -exit -no_init scripts/check_targets.tcl > $(CHECKS_DIR)/check_targets_vpu_slice.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL|note|check_targets|Error)' $(CHECKS_DIR)/check_targets_vpu_slice.log || failed=1; \
	env $(TOP_ENV) CORNER=SS CHECK_DB=$(TOP_DIR)/final.odb SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef BUMPS=$(TOP_DIR)/bumps.txt \
	  LIMITS=signoff/vpu.limits.toml CLOCK_SPREAD=$(CHECKS_DIR)/flat_timing/func_SS.spread \
	  $(OPENROAD) -exit -no_init scripts/check_targets.tcl > $(CHECKS_DIR)/check_targets_vpu.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL|note|check_targets|Error)' $(CHECKS_DIR)/check_targets_vpu.log || failed=1; \
	exit $$failed

# the hand-off IR report at 1.25 times peak power, from both levels' sign-off runs
ir_report:
	$(PYTHON) scripts/ir_report.py --slice $(SLICE_SIGNOFF) --top $(TOP_SIGNOFF) --out $(TOP_DIR)/ir_report.txt

# hand-made reports in tests/cases/ir_report: one well-formed pair, then inputs that must fail.
# each case names an empty stand-in for its database, which is written here
IR_CASES := tests/cases/ir_report
IR_CASES_DIR := $(CHECKS_DIR)/ir_report_cases
IR_CASE_CHECK := $(PYTHON) scripts/ir_report.py --slice-root $(IR_CASES_DIR)/root --top-root $(IR_CASES_DIR)/root

ir_report_cases:
	@mkdir -p $(IR_CASES_DIR)/root/build/vpu $(IR_CASES_DIR)/root/build/vpu_slice $(IR_CASES_DIR)/changed/build/vpu
	@: > $(IR_CASES_DIR)/root/build/vpu/final.odb
	@: > $(IR_CASES_DIR)/root/build/vpu_slice/final.odb
	@echo changed > $(IR_CASES_DIR)/changed/build/vpu/final.odb
	$(IR_CASE_CHECK) --slice $(IR_CASES)/slice --top $(IR_CASES)/top --out $(IR_CASES_DIR)/good.txt
	$(call must_fail,a top whose ir check has no result,\
	  $(IR_CASE_CHECK) --slice $(IR_CASES)/slice --top $(IR_CASES)/top_no_result --out $(IR_CASES_DIR)/no_result.txt,\
	  $(IR_CASES_DIR)/no_result.log,IR FAIL .*the ir check has no result)
	$(call must_fail,a top with no drop for VSS,\
	  $(IR_CASE_CHECK) --slice $(IR_CASES)/slice --top $(IR_CASES)/top_missing_rail --out $(IR_CASES_DIR)/missing_rail.txt,\
	  $(IR_CASES_DIR)/missing_rail.log,IR FAIL .*no drop for VSS)
	$(call must_fail,a top whose VSS item gives no place,\
	  $(IR_CASE_CHECK) --slice $(IR_CASES)/slice --top $(IR_CASES)/top_unread_item --out $(IR_CASES_DIR)/unread_item.txt,\
	  $(IR_CASES_DIR)/unread_item.log,IR FAIL .*ir item drop/VSS unread)
	$(call must_fail,a top database changed after its report,\
	  $(PYTHON) scripts/ir_report.py --slice-root $(IR_CASES_DIR)/root --top-root $(IR_CASES_DIR)/changed \
	  --slice $(IR_CASES)/slice --top $(IR_CASES)/top --out $(IR_CASES_DIR)/changed.txt,\
	  $(IR_CASES_DIR)/changed.log,IR FAIL .*has changed since)
	$(call must_fail,a slice whose own VDD drop takes its instances over 3%,\
	  $(IR_CASE_CHECK) --slice $(IR_CASES)/slice_over --top $(IR_CASES)/top --out $(IR_CASES_DIR)/slice_over.txt,\
	  $(IR_CASES_DIR)/slice_over.log,^VDD +u_slice0 .* FAIL)
