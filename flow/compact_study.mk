# STUDY OF 3.0
# The routed compact outline measured by its own regions: rows, cells by unit, routing demand at global route,
# the hold buffers of the value inputs, and the length and setup slack at SS of each pipeline step with the
# value fold. The three-table outline is derived from these figures. BUILD names another build of 3.0.
BUILD ?= $(COMPACT_DIR)
COMPACT_STUDY = build/reports/compact_region_study
COMPACT_STUDY_RUN = VBP_GRADE=$(GRADE) openroad -python -no_init -exit -threads 8 scripts/region_study.py \
  --regions compact --build $(BUILD) --sdc $(FUNC_SDC) --spef $(BUILD)/views/$(TOP)_$(CORNER).spef \
  --libs "$(addprefix $(BUILD)/lib/,$(notdir $(LIBS_$(CORNER)) $(MACRO_LIB)))"
STUDY_LOG_LINES = "^\[\|^swig\|^OpenROAD\|^Features\|^This program\|^Components"

.PHONY: compact-region-study compact-region-study-rst

ifeq ($(BUILD_DIR),build/vbp)

compact-region-study:
	@mkdir -p build/reports
	@rm -f $(COMPACT_STUDY).txt
	$(COMPACT_STUDY_RUN) > $(COMPACT_STUDY).log 2>&1 \
	  || { grep "STUDY ERROR\|Error" $(COMPACT_STUDY).log; exit 1; }
	@grep -v $(STUDY_LOG_LINES) $(COMPACT_STUDY).log > $(COMPACT_STUDY).txt
	@cat $(COMPACT_STUDY).txt

# The same tables as list-tables for doc/plan.rst.
compact-region-study-rst:
	@mkdir -p build/reports
	@rm -f $(COMPACT_STUDY).rst
	$(COMPACT_STUDY_RUN) --rst > $(COMPACT_STUDY)_rst.log 2>&1 \
	  || { grep "STUDY ERROR\|Error" $(COMPACT_STUDY)_rst.log; exit 1; }
	@grep -v $(STUDY_LOG_LINES) $(COMPACT_STUDY)_rst.log > $(COMPACT_STUDY).rst
	@cat $(COMPACT_STUDY).rst

endif
