# BENCH DATA AT THREE TABLES
# The cases of the three-table derivative are made by the generator of its source copy, which fixes N from
# the copy's model. It runs on a copy of its own folder, so the copy's tests/cases keep the patched data.
SMALL_CASES_WORK = build/small_cases
CASES_REGEN_DIR = build/cases_regen
CASES_REGEN_SMALL ?= $(SMALL_CASES)
PREDICTION_COST_CYCLES ?= 60000

.PHONY: small-cases cases-regen weak-clear-small-rtl weak-clear-small-gates prediction-cost

ifeq ($(BUILD_DIR),build/vbp)

small-cases: $(SMALL_SOURCE)/design.json
	rm -rf $(SMALL_CASES_WORK)
	mkdir -p $(SMALL_CASES_WORK)
	cp -r $(SMALL_SOURCE)/model $(SMALL_CASES_WORK)/model
	python3 $(SMALL_CASES_WORK)/model/gen_cases.py
	rm -rf $(SMALL_CASES)
	cp -r $(SMALL_CASES_WORK)/tests/cases $(SMALL_CASES)

# CASES REGENERATE
# Every case file is made again by the generator that wrote it and compared byte for byte: tests/cases by
# the committed generator, the files of the 1.1 and 2.1 patches by the patched generators (the patched copy
# holds the locked data, the generator runs beside it), and the three-table cases by a fresh copy at N = 3.
# CASES_REGEN_SMALL names another folder to compare in place of the three-table cases.
# $(1) copy name, $(2) patches, $(3) table count or empty, $(4) reference folder
define cases_regen_copy
	rm -rf $(CASES_REGEN_DIR)/$(1)
	python3 scripts/eco_source.py $(CASES_REGEN_DIR)/$(1)/src $(2) > /dev/null
	$(if $(3),python3 scripts/table_count.py $(CASES_REGEN_DIR)/$(1)/src $(3) $(SMALL_CASES) > /dev/null)
	mkdir -p $(CASES_REGEN_DIR)/$(1)/generated
	cp -r $(CASES_REGEN_DIR)/$(1)/src/model $(CASES_REGEN_DIR)/$(1)/generated/model
	python3 $(CASES_REGEN_DIR)/$(1)/generated/model/gen_cases.py > /dev/null
	@generated=$(CASES_REGEN_DIR)/$(1)/generated/tests/cases; status=0; count=0; \
	for name in $$({ ls $(4); ls $$generated; } | grep '\.hex$$' | sort -u); do \
	  count=$$((count + 1)); \
	  if [ ! -f $(4)/$$name ]; then echo "cases-regen $(1): $$name is written by the generator but not in $(4)"; status=1; \
	  elif [ ! -f $$generated/$$name ]; then echo "cases-regen $(1): $(4)/$$name is not written by the generator"; status=1; \
	  elif ! cmp $(4)/$$name $$generated/$$name; then echo "cases-regen $(1): $(4)/$$name differs"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "cases-regen $(1): FAIL"; exit 1; fi; \
	echo "cases-regen $(1): $$count files of $(4) regenerate byte for byte"
endef

cases-regen:
	$(call cases_regen_copy,release_1_0,,,tests/cases)
	$(call cases_regen_copy,release_1_1,$(ECO1_PATCHES),,$(CASES_REGEN_DIR)/release_1_1/src/tests/cases)
	$(call cases_regen_copy,release_2_1,$(ECO2_PATCHES),,$(CASES_REGEN_DIR)/release_2_1/src/tests/cases)
	$(call cases_regen_copy,three_tables,$(SMALL_PATCHES),$(SMALL_TABLES),$(CASES_REGEN_SMALL))

# CLEAR AGAINST A WEAK PROVIDER AT THREE TABLES
# The directed run of flow/weak_clear.mk on the three-table RTL, with the copy's bench at N = 3.
WEAK_CLEAR_SMALL_DIR = build/weak_clear_small
WEAK_CLEAR_SMALL_BENCH = $(SMALL_SOURCE)/tests/directed/vbp_weak_clear_tb.sv

weak-clear-small-rtl: $(SMALL_SOURCE)/design.json
	@mkdir -p $(WEAK_CLEAR_SMALL_DIR)/rtl
	files=$$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $<) \
	  || { echo "weak-clear: cannot read the RTL list from $<"; exit 1; }; \
	$(call weak_clear_compile,$(WEAK_CLEAR_SMALL_DIR)/rtl,$$files $(WEAK_CLEAR_MODELS) $(WEAK_CLEAR_SMALL_BENCH))
	$(call weak_clear_simulate,$(WEAK_CLEAR_SMALL_DIR)/rtl)

weak-clear-small-gates: $(SMALL_SOURCE)/design.json
	$(MAKE) weak-clear-gates NETLIST=$(NETLIST) WEAK_CLEAR_BENCH=$(WEAK_CLEAR_SMALL_BENCH) \
	  WEAK_CLEAR_DIR=$(WEAK_CLEAR_SMALL_DIR)

# PREDICTION COST
# Mispredictions per 1,000 conditional branches of TAGE alone, of the VBP direction (TAGE's where no table
# provides) and of the final direction, on the workload trace and on a longer run of its generator.
prediction-cost: $(ECO2_SOURCE)/design.json $(SMALL_SOURCE)/design.json
	python3 scripts/prediction_cost.py --cycles $(PREDICTION_COST_CYCLES) $(if $(RST),--rst) \
	  --run 1.0 model/vbp_model.py tests/cases \
	  --run 2.1 $(ECO2_SOURCE)/model/vbp_model.py $(ECO2_SOURCE)/tests/cases \
	  --run 4.0 $(SMALL_SOURCE)/model/vbp_model.py $(SMALL_CASES)

endif
