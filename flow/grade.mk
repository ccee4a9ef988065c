# SPEED GRADE 1.0 GHZ
# Release 2.0 is release 1.1 at a clk_core of 1.000 GHz. The patched sources of 1.1 go through the whole
# flow in a folder of their own, with the grade's settings and the outline, pins and straps of 1.0.
GRADE = 1000
GRADE_DIR = build/vbp_$(GRADE)
GRADE_SOURCE = $(GRADE_DIR)/src
GRADE_CONFIG = signoff/vbp_$(GRADE).toml
GRADE_CHECKS = CHECK_BUILD=$(GRADE_DIR) CHECK_WORK=build/checks/vbp_$(GRADE) VBP_GRADE=$(GRADE)
GRADE_MAKE = $(MAKE) BUILD_DIR=$(GRADE_DIR) DESIGN_JSON=$(GRADE_SOURCE)/design.json VBP_GRADE=$(GRADE) \
  LIMITS=signoff/vbp_$(GRADE).limits.toml VIEW_CONFIG="signoff/vbp.common.toml $(GRADE_CONFIG)" \
  SIGNOFF_DIR=build/signoff/vbp_$(GRADE)

.PHONY: grade grade-abstract grade-checks

# The rules below run in the make of 1.0 only, and hand the grade's stages to a make of its own.
ifeq ($(BUILD_DIR),build/vbp)

# PATCHED SOURCES
$(GRADE_DIR)/source.stamp: FORCE
	$(call stamp,$(ECO1_PATCHES) $(ECO1_INPUTS) scripts/eco_source.py flow/func.sdc,GRADE)

$(GRADE_SOURCE)/design.json: $(GRADE_DIR)/source.stamp
	python3 scripts/eco_source.py --period-ps $(call grade_period,$(GRADE)) $(GRADE_SOURCE) $(ECO1_PATCHES)

# STAGES
# make grade-STAGE runs one stage of the flow, such as place or global_route, on the grade.
grade-%: $(GRADE_SOURCE)/design.json FORCE
	$(GRADE_MAKE) $*

# VIEWS
# make grade builds the grade alone, from synthesis to its views.
grade: $(GRADE_SOURCE)/design.json FORCE
	$(GRADE_MAKE) views

# The grade keeps the pins and outline of 1.0, so its abstract must equal that of 1.0.
grade-abstract: grade $(VIEWS_DIR)/views.stamp
	diff -u $(VIEWS_DIR)/$(TOP).lef $(GRADE_DIR)/views/$(TOP).lef > $(GRADE_DIR)/views/lef.diff \
	  || { head -20 $(GRADE_DIR)/views/lef.diff; echo "the grade's abstract differs from that of 1.0"; exit 1; }
	@echo "Grade abstract: $(GRADE_DIR)/views/$(TOP).lef equals $(VIEWS_DIR)/$(TOP).lef"

# SPARE BASE
# The grade built again with spare-cell clusters, as the base of metal-only changes. It takes the grade's
# sources and settings, and the spare settings on top.
SPARE_DIR = build/vbp_$(GRADE)_spare
SPARE_CONFIG = signoff/vbp_$(GRADE)_spare.toml
SPARE_CHECKS = CHECK_BUILD=$(SPARE_DIR) CHECK_WORK=build/checks/vbp_$(GRADE)_spare VBP_GRADE=$(GRADE) VBP_SPARES=1
SPARE_MAKE = $(MAKE) BUILD_DIR=$(SPARE_DIR) DESIGN_JSON=$(GRADE_SOURCE)/design.json VBP_GRADE=$(GRADE) VBP_SPARES=1 \
  LIMITS=signoff/vbp_$(GRADE).limits.toml VIEW_CONFIG="signoff/vbp.common.toml $(SPARE_CONFIG)" \
  SIGNOFF_DIR=build/signoff/vbp_$(GRADE)_spare

.PHONY: spare spare-abstract spare-checks

spare-%: $(GRADE_SOURCE)/design.json FORCE
	$(SPARE_MAKE) $*

spare: $(GRADE_SOURCE)/design.json FORCE
	$(SPARE_MAKE) views

spare-abstract: spare $(VIEWS_DIR)/views.stamp
	diff -u $(VIEWS_DIR)/$(TOP).lef $(SPARE_DIR)/views/$(TOP).lef > $(SPARE_DIR)/views/lef.diff \
	  || { head -20 $(SPARE_DIR)/views/lef.diff; echo "the spare base's abstract differs from that of 1.0"; exit 1; }
	@echo "Spare base abstract: $(SPARE_DIR)/views/$(TOP).lef equals $(VIEWS_DIR)/$(TOP).lef"

spare-checks:
	DESIGN_JSON=$(GRADE_SOURCE)/design.json $(SPARE_CHECKS) scripts/xcheck.sh
	$(SPARE_CHECKS) python3 scripts/scan_shift.py --chains $(SPARE_DIR)/scan_chains.txt
	$(SPARE_CHECKS) python3 scripts/clock_report.py
	$(SPARE_CHECKS) openroad -python -no_init -exit scripts/cell_report.py
	$(SPARE_MAKE) -o $(SPARE_DIR)/6_final.gds check-floorplan readback-selftest handoff-sdc-check \
	  handoff-mode-sdc-check handoff-sdc-selftest
	@mkdir -p $(CHECKS_DIR)/selftest
	sed 's/INVx1_ASAP7_75t_L:2/INVx1_ASAP7_75t_L:3/' flow/config_spare.mk > $(CHECKS_DIR)/selftest/config_spare_wrong.mk
	$(call expect_failure,FLOW_SETTINGS="flow/config.mk flow/config_$(GRADE).mk $(CHECKS_DIR)/selftest/config_spare_wrong.mk" \
	  BUILD_DIR=$(SPARE_DIR) $(OPENROAD_PYTHON) scripts/check_floorplan.py,check_floorplan_spare,"MISS cluster spare_00 holds")

# STUDY
# Setup paths by class at SS: the routed 1.1 database under the grade's constraints in both modes and under
# its own, and the grade's database once routed. Each table goes to build/study.
STUDY_DIR = build/study
study = python3 scripts/grade_study.py --database $(1)/6_final.odb --spef $(1)/views/$(TOP)_$(CORNER).spef \
  --grade $(2) --mode $(3) --margin-ps $(4) --work $(STUDY_DIR)/$(5) --threads $(THREADS) > $(STUDY_DIR)/$(5).txt \
  && cat $(STUDY_DIR)/$(5).txt

.PHONY: grade-study grade-compare
grade-study: $(ECO1_DIR)/views.done
	@mkdir -p $(STUDY_DIR)
	$(call study,$(ECO1_DIR),$(GRADE),func,300,eco1_func_$(GRADE))
	$(call study,$(ECO1_DIR),$(GRADE),shift,9000,eco1_shift_$(GRADE))
	$(call study,$(ECO1_DIR),900,func,300,eco1_func_900)

grade-compare: grade
	@mkdir -p $(STUDY_DIR)
	$(call study,$(GRADE_DIR),$(GRADE),func,300,grade_func_$(GRADE))
	$(call study,$(GRADE_DIR),$(GRADE),shift,9000,grade_shift_$(GRADE))

# The same classes on the spare base and on the metal-only ECO of 2.1, against the grade's.
.PHONY: spare-compare
spare-compare: spare
	@mkdir -p $(STUDY_DIR)
	$(call study,$(SPARE_DIR),$(GRADE),func,300,spare_func_$(GRADE))
	$(call study,build/vbp_eco2,$(GRADE),func,300,eco2_func_$(GRADE))

# OWN CHECKS
# The checks of 1.0 on the grade: the four-state run on the patched RTL, the rest on the grade's database
# and views, and the floorplan check with the grade's settings.
grade-checks:
	DESIGN_JSON=$(GRADE_SOURCE)/design.json $(GRADE_CHECKS) scripts/xcheck.sh
	$(GRADE_CHECKS) python3 scripts/scan_shift.py --chains $(GRADE_DIR)/scan_chains.txt
	$(GRADE_CHECKS) python3 scripts/clock_report.py
	$(GRADE_CHECKS) openroad -python -no_init -exit scripts/cell_report.py
	$(GRADE_MAKE) -o $(GRADE_DIR)/6_final.gds check-floorplan readback-selftest handoff-sdc-check \
	  handoff-mode-sdc-check handoff-sdc-selftest

endif
