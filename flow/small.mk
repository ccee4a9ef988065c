# RELEASE 4.0
# The three-table derivative: the logic of 2.1 at NUM_TABLES = 3, built as RTL from a copy of its patched
# sources, with the spare plan of the base and the grade's settings, in the outline of flow/config_small.mk
# on top of the compact outline's settings. The released sources and their builds do not change.
SMALL_DIR = build/vbp_small
SMALL_SOURCE = $(SMALL_DIR)/src
SMALL_TABLES = 3
SMALL_CASES = tests/cases_small
SMALL_PATCHES = $(ECO2_PATCHES) eco/06_value_fold.patch
SMALL_CONFIG = signoff/vbp_small.toml
SMALL_SETTINGS = VBP_GRADE=$(GRADE) VBP_SPARES=1 VBP_COMPACT=1 VBP_SMALL=1
SMALL_CHECKS = CHECK_BUILD=$(SMALL_DIR) CHECK_WORK=build/checks/vbp_small $(SMALL_SETTINGS)
SMALL_MAKE = $(MAKE) BUILD_DIR=$(SMALL_DIR) DESIGN_JSON=$(SMALL_SOURCE)/design.json $(SMALL_SETTINGS) \
  LIMITS=signoff/vbp_small.limits.toml VIEW_CONFIG="signoff/vbp.common.toml $(SMALL_CONFIG)" \
  SIGNOFF_DIR=build/signoff/vbp_small
SIGNOFF_SMALL := signoff run $(SMALL_CONFIG) -j $(THREADS)

.PHONY: small small-source small-checks bench-small

ifeq ($(BUILD_DIR),build/vbp)

# SOURCES AT THREE TABLES
# The sources of 2.1 (the patches of 1.1 and 2.1 on a copy) with the NUM_TABLES line of the package, the
# bench, the model and the directed clear run's bench set to three, and the bench reading the cases made at
# three tables. The patch eco/06 masks each value operand after its fold, not before, which keeps each
# valid's fan-out at six (runs/23_small.rst).
$(SMALL_DIR)/source.stamp: FORCE
	$(call stamp,$(SMALL_PATCHES) $(ECO1_INPUTS) scripts/eco_source.py scripts/table_count.py flow/func.sdc,GRADE SMALL_TABLES SMALL_CASES)

$(SMALL_SOURCE)/design.json: $(SMALL_DIR)/source.stamp
	python3 scripts/eco_source.py --period-ps $(call grade_period,$(GRADE)) $(SMALL_SOURCE) $(SMALL_PATCHES)
	python3 scripts/table_count.py $(SMALL_SOURCE) $(SMALL_TABLES) $(SMALL_CASES)

small-source: $(SMALL_SOURCE)/design.json

bench-small: $(SMALL_SOURCE)/design.json
	$(SIGNOFF_SMALL) --only lock,design,bench --out build/signoff-small-bench

# FOLD EQUIVALENCE
# The history unit with the fold patch against that of 2.1, by Yosys's equivalence passes, and a copy that
# masks the first operand with the second valid, which must fail.
FOLD_WORK = build/checks/fold_equiv
fold_equiv = yosys -p "read_verilog -lib tb/icg_model.v; read_slang $(SMALL_SOURCE)/rtl/vbp_pkg.sv \
  $(SMALL_SOURCE)/rtl/vbp_clock_gate.sv $(ECO2_SOURCE)/rtl/vbp_history.sv $(1) --top vbp_history \
  --top vbp_history_folded; proc; async2sync; equiv_make vbp_history vbp_history_folded equiv; \
  hierarchy -top equiv; equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert" > $(2) 2>&1

.PHONY: small-fold-equiv
small-fold-equiv: $(SMALL_SOURCE)/design.json
	@mkdir -p $(FOLD_WORK)
	sed 's/^module vbp_history\b/module vbp_history_folded/' $(SMALL_SOURCE)/rtl/vbp_history.sv > $(FOLD_WORK)/folded.sv
	sed 's/{6{load_valid\[i\]}}/{6{load_valid[(i + 1) % 3]}}/' $(FOLD_WORK)/folded.sv > $(FOLD_WORK)/wrong.sv
	@! cmp -s $(FOLD_WORK)/folded.sv $(FOLD_WORK)/wrong.sv || { echo "fold-equiv: the faulty copy is unchanged"; exit 1; }
	@if $(call fold_equiv,$(FOLD_WORK)/wrong.sv,$(FOLD_WORK)/wrong.log); then \
	  echo "fold-equiv: the faulty copy passed"; exit 1; fi
	@grep -q "unproven" $(FOLD_WORK)/wrong.log || { echo "fold-equiv: the faulty copy failed for another reason"; exit 1; }
	@echo "fold-equiv: the faulty copy failed as it should"
	@$(call fold_equiv,$(FOLD_WORK)/folded.sv,$(FOLD_WORK)/folded.log) || { tail -5 $(FOLD_WORK)/folded.log; exit 1; }
	@grep "proven and\|successfully" $(FOLD_WORK)/folded.log

# FLOORPLAN CHECK SELF-TEST
# The derivative's database against its own settings with a smaller box limit, a notch share above 24.5%
# and a region density limit of 55% must fail on the box, the notch and the value strip, placed or routed.
SMALL_FLOORPLAN_BROKEN = build/checks/selftest/config_small_wrong.mk
SMALL_FLOORPLAN_SETTINGS = flow/config.mk flow/config_1000.mk flow/config_spare.mk flow/config_compact.mk \
  flow/config_small.mk $(SMALL_FLOORPLAN_BROKEN)
SMALL_FLOORPLAN_CHECK = BUILD_DIR=$(SMALL_DIR) FLOW_SETTINGS="$(SMALL_FLOORPLAN_SETTINGS)" \
  $(OPENROAD_PYTHON) scripts/check_floorplan.py

.PHONY: small-check-floorplan-selftest
small-check-floorplan-selftest:
	@mkdir -p $(dir $(SMALL_FLOORPLAN_BROKEN))
	printf 'export BOX_AREA_MAX = 12900\nexport NOTCH_SHARE_BOUNDS = 24.5 27\nexport REGION_DENSITY_MAX = 0.55\n' \
	  > $(SMALL_FLOORPLAN_BROKEN)
	$(call expect_failure,$(SMALL_FLOORPLAN_CHECK),check_floorplan_small,"exceeds 12900" "the notch takes 24.02%" \
	  "the value strip is [0-9.]*% full. over 55%")

# STAGES
# make small-STAGE runs one stage of the flow, such as place or global_route, on the derivative.
small-%: $(SMALL_SOURCE)/design.json FORCE
	$(SMALL_MAKE) $*

small: $(SMALL_SOURCE)/design.json FORCE
	$(SMALL_MAKE) views

# PATH CLASSES
# Setup paths by class at SS on the derivative and on 3.0, with the constraints read after the parasitics
# as sign-off reads them.
.PHONY: small-compare small-port-table
small-compare: $(LIBS_$(CORNER)) $(MACRO_LIB)
	@mkdir -p $(STUDY_DIR)
	STUDY_LATE_CONSTRAINTS=1 $(call study,$(COMPACT_DIR),$(GRADE),func,300,compact_late_func_$(GRADE))
	STUDY_LATE_CONSTRAINTS=1 $(call study,$(SMALL_DIR),$(GRADE),func,300,small_func_$(GRADE))

# MODEL AGAINST FLAT
small-port-table:
	python3 scripts/port_slack_table.py $(SMALL_DIR) --rst

# OWN CHECKS
small-checks:
	DESIGN_JSON=$(SMALL_SOURCE)/design.json $(SMALL_CHECKS) scripts/xcheck.sh
	$(SMALL_CHECKS) python3 scripts/scan_shift.py --chains $(SMALL_DIR)/scan_chains.txt
	$(SMALL_CHECKS) python3 scripts/clock_report.py
	$(SMALL_CHECKS) openroad -python -no_init -exit scripts/cell_report.py
	$(SMALL_MAKE) -o $(SMALL_DIR)/6_final.gds check-floorplan readback-selftest handoff-sdc-check \
	  handoff-sdc-selftest
	$(MAKE) weak-clear-small-gates NETLIST=$(SMALL_DIR)/6_final.v
	$(MAKE) table-write-small-gates NETLIST=$(SMALL_DIR)/6_final.v
	$(MAKE) small-fold-equiv small-check-floorplan-selftest

endif
