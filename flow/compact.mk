# RELEASE 3.0
# The compact derivative: the logic of 2.1, built as RTL from its patched sources, with the spare plan of the
# base and the grade's settings, in the smaller outline of flow/config_compact.mk.
COMPACT_DIR = build/vbp_compact
COMPACT_CONFIG = signoff/vbp_compact.toml
COMPACT_SETTINGS = VBP_GRADE=$(GRADE) VBP_SPARES=1 VBP_COMPACT=1
COMPACT_CHECKS = CHECK_BUILD=$(COMPACT_DIR) CHECK_WORK=build/checks/vbp_compact $(COMPACT_SETTINGS)
COMPACT_MAKE = $(MAKE) BUILD_DIR=$(COMPACT_DIR) DESIGN_JSON=$(ECO2_SOURCE)/design.json $(COMPACT_SETTINGS) \
  LIMITS=signoff/vbp_compact.limits.toml VIEW_CONFIG="signoff/vbp.common.toml $(COMPACT_CONFIG)" \
  SIGNOFF_DIR=build/signoff/vbp_compact

.PHONY: compact compact-checks

ifeq ($(BUILD_DIR),build/vbp)

# STAGES
# make compact-STAGE runs one stage of the flow, such as place or global_route, on the derivative.
compact-%: $(ECO2_SOURCE)/design.json FORCE
	$(COMPACT_MAKE) $*

compact: $(ECO2_SOURCE)/design.json FORCE
	$(COMPACT_MAKE) views

# STUDY OF 2.1
# The routed spare base of 2.1 measured by region: rows, cells by unit, routing demand at global route and
# the length of each pipeline step. The compact outline is derived from these figures in doc/plan.rst.
.PHONY: region-study
region-study: spare
	@mkdir -p build/reports
	openroad -python -no_init -exit scripts/region_study.py --build $(SPARE_DIR) > build/reports/region_study.txt 2>&1 \
	  || { grep "STUDY ERROR" build/reports/region_study.txt; exit 1; }
	@grep -v "^\[\|^swig\|^OpenROAD\|^Features\|^This program\|^Components" build/reports/region_study.txt

# PATH CLASSES
# Setup paths by class at SS on the derivative, against the same classes of the spare base (spare-compare).
.PHONY: compact-compare
compact-compare: $(LIBS_$(CORNER)) $(MACRO_LIB)
	@mkdir -p $(STUDY_DIR)
	$(call study,$(COMPACT_DIR),$(GRADE),func,300,compact_func_$(GRADE))

# MODEL AGAINST FLAT
# The views' timing models of 3.0 against flat timing of the same views, port class by port class.
.PHONY: compact-port-table
compact-port-table:
	python3 scripts/port_slack_table.py $(COMPACT_DIR) --rst

# OWN CHECKS
# As on 1.0, no register follows sign-off's reference within 1 ps at all three corners (1.502 ps at best), so
# the views have the SDC of each mode and corner and no file for every corner, whose check is left out.
compact-checks:
	DESIGN_JSON=$(ECO2_SOURCE)/design.json $(COMPACT_CHECKS) scripts/xcheck.sh
	$(COMPACT_CHECKS) python3 scripts/scan_shift.py --chains $(COMPACT_DIR)/scan_chains.txt
	$(COMPACT_CHECKS) python3 scripts/clock_report.py
	$(COMPACT_CHECKS) openroad -python -no_init -exit scripts/cell_report.py
	$(COMPACT_MAKE) -o $(COMPACT_DIR)/6_final.gds check-floorplan readback-selftest handoff-sdc-check \
	  handoff-sdc-selftest
	$(MAKE) weak-clear-gates NETLIST=$(COMPACT_DIR)/6_final.v

endif
