.PHONY: checks checks-eco1 xcheck scan-shift clock-report cell-report checks-selftest

# OWN CHECKS
checks: xcheck scan-shift clock-report cell-report readback-selftest handoff-sdc-check handoff-sdc-selftest

xcheck:
	scripts/xcheck.sh

scan-shift:
	python3 scripts/scan_shift.py

clock-report:
	python3 scripts/clock_report.py

cell-report:
	openroad -python -no_init -exit scripts/cell_report.py

# The same checks on the 1.1 ECO: the four-state run on the patched RTL, the rest on the ECO database and its
# views. The chains are those of 1.0, which the ECO keeps.
ECO1_CHECKS = CHECK_BUILD=$(ECO1_DIR) CHECK_WORK=build/checks/eco1

checks-eco1:
	DESIGN_JSON=$(ECO1_SOURCE)/design.json $(ECO1_CHECKS) scripts/xcheck.sh
	$(ECO1_CHECKS) python3 scripts/scan_shift.py
	$(ECO1_CHECKS) python3 scripts/clock_report.py
	$(ECO1_CHECKS) openroad -python -no_init -exit scripts/cell_report.py
	$(MAKE) BUILD_DIR=$(ECO1_DIR) SIGNOFF_DIR=build/signoff/vbp_eco1 -o $(ECO1_DIR)/6_final.gds \
	  readback-selftest handoff-sdc-check handoff-mode-sdc-check handoff-sdc-selftest

# SELF-TEST
# Each check runs on a faulty input of its own and must fail for the reason named.
CHECKS_DIR = build/checks

define expect_failure
	@mkdir -p $(CHECKS_DIR)/selftest
	@if $(1) > $(CHECKS_DIR)/selftest/$(2).log 2>&1; then echo "$(2): the check passed a faulty input"; exit 1; fi
	@for reason in $(3); do \
	  grep -q "$$reason" $(CHECKS_DIR)/selftest/$(2).log || { echo "$(2): no line with '$$reason'"; exit 1; }; \
	done
	@echo "$(2): failed as it should"
endef

checks-selftest:
	$(call expect_failure,scripts/xcheck.sh --rtl tests/cases/xcheck_unreset_top.sv,xcheck,"XCHECK unknown at")
	$(call expect_failure,python3 scripts/scan_shift.py --netlist tests/cases/scan_broken/vbp.v \
	  --chains tests/cases/scan_broken/scan_chains.txt,scan_shift,"chain 7: 3 stages.*[1-9][0-9]* mismatches" \
	  "ends on the synchronizer first stage" "chain 11 holds flops of")
	$(call expect_failure,python3 scripts/clock_report.py --reports tests/cases/clock_skewed,clock_report,\
	  "MISS SS clk_core: insertion" "MISS FF clk_core: skew" "MISS FF hold")
	$(call expect_failure,python3 scripts/cell_report.py --cells tests/cases/cells_over_limits.txt,cell_report,\
	  "MISS hold buffers" "MISS SLVT")
	sed -e 's/^export UTILIZATION = .*/export UTILIZATION = 0.40/' -e 's/^export CHANNEL_ROWS = .*/export CHANNEL_ROWS = 14.0/' \
	  -e 's/^export BOX_AREA_MAX = .*/export BOX_AREA_MAX = 20000/' flow/config.mk > $(CHECKS_DIR)/selftest/config_wrong.mk
	$(call expect_failure,FLOW_SETTINGS=$(CHECKS_DIR)/selftest/config_wrong.mk \
	  $(OPENROAD_PYTHON) scripts/check_floorplan.py,check_floorplan,"MISS utilization 51" "whose rows are under 14" "exceeds 20000")
