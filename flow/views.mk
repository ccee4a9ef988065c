# HAND-OFF VIEWS
VIEWS_DIR = $(BUILD_DIR)/views
HANDOFF_DIR = $(BUILD_DIR)/handoff
VIEW_CORNERS = $(CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
VIEW_MODES = func shift
LIMITS = signoff/$(TOP).limits.toml
VIEW_CONFIG = signoff/$(TOP).common.toml signoff/$(TOP).900mhz.toml
VIEW_FILES = flow/views.tcl flow/abstract.py flow/readback.tcl flow/clock_latency.tcl flow/handoff_sdc.py \
  flow/view_limits.py $(REPORT_FILES) $(FUNC_SDC) $(SHIFT_SDC) $(LIMITS) $(VIEW_CONFIG)

# The clocks and port budgets of each mode, as clock:NAME:PERIOD:HOLD:SETUP and PORTS:DIRECTION:MIN:MAX, in ns.
VIEW_LIMITS_func = $(shell python3 flow/view_limits.py $(LIMITS) $(VIEW_CONFIG) func)
VIEW_LIMITS_shift = $(shell python3 flow/view_limits.py $(LIMITS) $(VIEW_CONFIG) shift)
VIEW_ENV = VIEW_LIMITS_func="$(VIEW_LIMITS_func)" VIEW_LIMITS_shift="$(VIEW_LIMITS_shift)" VIEW_WORK=$(HANDOFF_DIR)

# CLOCK GATE LIBERTY
# The kit's ICG cells make CLK to GCLK conditional on "(ENA) + (!ENA * SE)". With SE held at 1, as in
# shift mode, OpenSTA gives GCLK no clock and every gated register goes untimed. The views sessions read
# copies of the sequential libraries without that condition.
VIEW_LIB_DIR = $(BUILD_DIR)/views_lib
view_libs = $(patsubst $(LIB_DIR)/%,$(VIEW_LIB_DIR)/%,$(filter $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(1))) \
  $(filter-out $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(1))
export VIEW_LIBS_$(CORNER) = $(call view_libs,$(LIBS_$(CORNER)))
export VIEW_LIBS_$(TYPICAL_CORNER) = $(call view_libs,$(LIBS_$(TYPICAL_CORNER)))
export VIEW_LIBS_$(FAST_CORNER) = $(call view_libs,$(LIBS_$(FAST_CORNER)))
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIBS_$(corner)))

$(VIEW_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational/ { arc = NR } \
	  NR == arc + 1 && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { removed++; next } { print } \
	  END { if (!removed) { print FILENAME ": no conditional clock gate arc" > "/dev/stderr"; exit 1 } }' \
	  $< > $@.new
	mv $@.new $@

$(VIEWS_DIR)/views.stamp: $(BUILD_DIR)/6_final.gds $(VIEW_FILES) $(LIBS) $(CORNER_LIBS) $(VIEW_LIBS)
	rm -rf $(VIEWS_DIR) $(HANDOFF_DIR)
	@mkdir -p $(VIEWS_DIR) $(HANDOFF_DIR)
	cp $(BUILD_DIR)/6_final.gds $(VIEWS_DIR)/$(TOP).gds
	$(OPENROAD_PYTHON) flow/abstract.py > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -30 $(VIEWS_DIR)/abstract.log; exit 1; }
	@grep "^OUTLINE\|^PINS\|^SUPPLY\|^SCAN" $(VIEWS_DIR)/abstract.log | tee $(VIEWS_DIR)/summary.txt

# Netlists, SPEF and models, one session a corner and a mode
	@for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(VIEW_ENV) $(OPENROAD) flow/views.tcl \
	      > $(VIEWS_DIR)/views_$${mode}_$$corner.log 2>&1 || { tail -30 $(VIEWS_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	    grep "^VIEWS\|^CLOCK\|^TIMING\|^PORTS" $(VIEWS_DIR)/views_$${mode}_$$corner.log | tee -a $(VIEWS_DIR)/summary.txt; \
	  done; \
	done
	$(call report,6_final.odb,final,extracted)

# Self-contained SDCs for each mode and corner from every register's clock latency
	@for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    LATENCY_MODE=$$mode LATENCY_CORNER=$$corner LATENCY_FILE=$(HANDOFF_DIR)/latency_$${mode}_$$corner.txt \
	      $(OPENROAD) flow/clock_latency.tcl > $(HANDOFF_DIR)/latency_$${mode}_$$corner.log 2>&1 \
	      || { tail -30 $(HANDOFF_DIR)/latency_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	  HANDOFF_MODE=$$mode HANDOFF_CORNERS="$(VIEW_CORNERS)" HANDOFF_LATENCIES=$(HANDOFF_DIR)/latency_$${mode}_%.txt \
	    HANDOFF_LIMIT_PS=$(HANDOFF_LIMIT_PS) \
	    HANDOFF_SDC=$(VIEWS_DIR)/$(TOP)_$${mode}_%.sdc \
	    python3 flow/handoff_sdc.py > $(HANDOFF_DIR)/sdc_$$mode.log 2>&1 || { cat $(HANDOFF_DIR)/sdc_$$mode.log; exit 1; }; \
	  grep "^SDC" $(HANDOFF_DIR)/sdc_$$mode.log | tee -a $(VIEWS_DIR)/summary.txt; \
	done

# Read-back of the abstract and each model
	@for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    READBACK_CORNER=$$corner READBACK_MODE=$$mode READBACK_LEF=$(VIEWS_DIR)/$(TOP).lef $(VIEW_ENV) \
	      $(OPENROAD) flow/readback.tcl > $(VIEWS_DIR)/readback_$${mode}_$$corner.log 2>&1 \
	      || { grep "^READBACK\|rror" $(VIEWS_DIR)/readback_$${mode}_$$corner.log; exit 1; }; \
	    grep "^READBACK" $(VIEWS_DIR)/readback_$${mode}_$$corner.log; \
	  done; \
	done
	touch $@

views: $(VIEWS_DIR)/views.stamp

# CLOCK DRIVER STUDY
# The delay of the clock ports' drive-4 buffer that each func model counts into its clock insertion, at SS and
# FF (flow/driver_study.tcl). It runs on the views as they stand and rebuilds none.
DRIVER_STUDY_DIR = $(BUILD_DIR)/driver_study

.PHONY: clock-driver-study
clock-driver-study:
	@rm -rf $(DRIVER_STUDY_DIR)
	@mkdir -p $(DRIVER_STUDY_DIR)
	@for corner in $(CORNER) $(FAST_CORNER); do \
	  for step in measure model; do \
	    STUDY_CORNER=$$corner STUDY_STEP=$$step STUDY_DIR=$(DRIVER_STUDY_DIR) $(VIEW_ENV) $(OPENROAD) \
	      flow/driver_study.tcl > $(DRIVER_STUDY_DIR)/$${step}_$$corner.log 2>&1 \
	      || { tail -20 $(DRIVER_STUDY_DIR)/$${step}_$$corner.log; exit 1; }; \
	    grep "^STUDY" $(DRIVER_STUDY_DIR)/$${step}_$$corner.log; \
	  done; \
	done
	python3 scripts/driver_study.py $(BUILD_DIR) --corners $(CORNER) $(FAST_CORNER)

# READ-BACK SELF-TEST
# A copy of the abstract with one pin dropped and the bounding box obstructed, as a plain abstract writer
# draws it, must fail the read-back for both reasons. It runs on the views as they stand and rebuilds none.
BROKEN_DIR = $(BUILD_DIR)/readback_broken

.PHONY: readback-selftest
readback-selftest:
	@mkdir -p $(BROKEN_DIR)
	awk '/^  SIZE / { width = $$2; height = $$4 } /^  PIN tage_valid$$/ { skip = 1 } !skip { print } \
	  /^  END tage_valid$$/ { skip = 0 } /^  OBS$$/ { obstructions = 1 } \
	  obstructions && /^    LAYER / { print "      RECT 0 0 " width " " height " ;" }' \
	  $(VIEWS_DIR)/$(TOP).lef > $(BROKEN_DIR)/$(TOP).lef
	@if READBACK_CORNER=$(CORNER) READBACK_MODE=func READBACK_LEF=$(BROKEN_DIR)/$(TOP).lef $(VIEW_ENV) \
	  $(OPENROAD) flow/readback.tcl > $(BROKEN_DIR)/readback.log 2>&1; then \
	  echo "readback-selftest: the read-back passed a broken abstract"; exit 1; fi
	@grep "^READBACK" $(BROKEN_DIR)/readback.log
	@grep -q "^READBACK FAIL: pin tage_valid of $(TOP)_$(CORNER).lib is not in the abstract" $(BROKEN_DIR)/readback.log \
	  && grep -q "^READBACK FAIL: obstructions on M1 reach .* into the notch" $(BROKEN_DIR)/readback.log \
	  || { echo "readback-selftest: the read-back failed for another reason"; exit 1; }
	@echo "readback-selftest: failed as it should"

# HAND-OFF SDC AGAINST SIGN-OFF
# Each delivered SDC is timed at each corner with the views' netlist and SPEF and without the sign-off
# command's sdc.tcl, and the setup and hold slack of every port path must match the sign-off run's. It needs
# that run, so it comes after 'signoff run'.
SIGNOFF_DIR = build/signoff/$(TOP)
HANDOFF_LIMIT_PS = 1
HANDOFF_ENV = HANDOFF_LIMIT_PS=$(HANDOFF_LIMIT_PS) HANDOFF_LEFS="$(GDS_LEFS)"

# handoff-sdc-check takes the file of each mode and corner. handoff-mode-sdc-check takes the one file of each
# mode at every corner, and fails where the views have none.
define handoff_check
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    form=$(if $(1),_$${corner}); sdc=$(VIEWS_DIR)/$(TOP)_$${mode}$${form}.sdc; \
	    log=$(HANDOFF_DIR)/check_$${mode}$${form}_$${corner}.log; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$$sdc \
	      SIGNOFF_DIR=$(SIGNOFF_DIR) $(HANDOFF_ENV) $(OPENROAD) flow/handoff_timing.tcl > $$log 2>&1 || status=1; \
	    echo "$$(basename $$sdc) at $$corner:"; \
	    grep -v "^HANDOFF FAIL" $$log | grep "^HANDOFF\|^Error"; \
	    grep -m 5 "^HANDOFF FAIL" $$log; \
	    ! grep -E "^\[WARNING STA-[0-9]+\] .*not found" $$log || { echo "$$sdc: a name matches nothing"; status=1; }; \
	  done; \
	done; \
	exit $$status
endef

.PHONY: handoff-sdc-check handoff-mode-sdc-check handoff-sdc-selftest
handoff-sdc-check: $(VIEWS_DIR)/views.stamp
	$(call handoff_check,corner)

handoff-mode-sdc-check: $(VIEWS_DIR)/views.stamp
	$(call handoff_check,)

# A copy of the func SDC whose fetch setup budget is 5 ps longer must fail on setup paths from fetch alone,
# and a missing sign-off run must fail the check. It runs on the views as they stand.
HANDOFF_BROKEN_DIR = $(BUILD_DIR)/handoff_broken

handoff-sdc-selftest:
	@mkdir -p $(HANDOFF_BROKEN_DIR)
	awk '/ -max [0-9]+ \[get_ports fetch_\*\]$$/ { sub(/-max [0-9]+/, "-max " $$(NF - 2) + 5) } { print }' \
	  $(VIEWS_DIR)/$(TOP)_func_$(CORNER).sdc > $(HANDOFF_BROKEN_DIR)/$(TOP)_func_$(CORNER).sdc
	@! cmp -s $(VIEWS_DIR)/$(TOP)_func_$(CORNER).sdc $(HANDOFF_BROKEN_DIR)/$(TOP)_func_$(CORNER).sdc \
	  || { echo "handoff-sdc-selftest: no fetch budget to change"; exit 1; }
	@if HANDOFF_MODE=func HANDOFF_CORNER=$(CORNER) HANDOFF_SDC=$(HANDOFF_BROKEN_DIR)/$(TOP)_func_$(CORNER).sdc \
	  SIGNOFF_DIR=$(SIGNOFF_DIR) $(HANDOFF_ENV) $(OPENROAD) flow/handoff_timing.tcl \
	  > $(HANDOFF_BROKEN_DIR)/budget.log 2>&1; then \
	  echo "handoff-sdc-selftest: the check passed a budget 5 ps off"; exit 1; fi
	@grep "^HANDOFF" $(HANDOFF_BROKEN_DIR)/budget.log | grep -v "^HANDOFF FAIL" || true
	@echo "$$(grep -c '^HANDOFF FAIL' $(HANDOFF_BROKEN_DIR)/budget.log) failures, for example:"
	@grep -m 2 "^HANDOFF FAIL" $(HANDOFF_BROKEN_DIR)/budget.log
	@grep -q "^HANDOFF FAIL: max slack at .* differs from sign-off by -5.00 ps" $(HANDOFF_BROKEN_DIR)/budget.log \
	  && ! grep "^HANDOFF FAIL" $(HANDOFF_BROKEN_DIR)/budget.log | grep -v "FAIL: max slack at \|of fetch_" \
	  || { echo "handoff-sdc-selftest: the check failed for another reason"; exit 1; }
	@if HANDOFF_MODE=func HANDOFF_CORNER=$(CORNER) HANDOFF_SDC=$(VIEWS_DIR)/$(TOP)_func_$(CORNER).sdc \
	  SIGNOFF_DIR=$(HANDOFF_BROKEN_DIR)/no_signoff $(HANDOFF_ENV) $(OPENROAD) flow/handoff_timing.tcl \
	  > $(HANDOFF_BROKEN_DIR)/missing.log 2>&1; then \
	  echo "handoff-sdc-selftest: the check passed without a sign-off run"; exit 1; fi
	@grep "^Error" $(HANDOFF_BROKEN_DIR)/missing.log
	@grep -q "^Error: .*no sign-off timing at $(HANDOFF_BROKEN_DIR)/no_signoff/" $(HANDOFF_BROKEN_DIR)/missing.log \
	  || { echo "handoff-sdc-selftest: the check failed for another reason without a sign-off run"; exit 1; }
	@echo "handoff-sdc-selftest: failed as it should"
