# ECO ON THE ROUTED DATABASE
# The stage repairs only what misses the constraints, the library limits or the margins in flow/config.mk,
# and otherwise writes the routed database through unchanged.
ECO_VARS = $(REPAIR_VARS) ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_SLEW_PS ECO_CLOCK_FIXES ECO_ROUTE_ROUNDS \
  FILL_CELLS $(if $(ECO_LATE_CONSTRAINTS),ECO_LATE_CONSTRAINTS) $(if $(ECO_HOLD_SETUP_MARGIN_PS),ECO_HOLD_SETUP_MARGIN_PS) \
  $(if $(ECO_HOLD_CELLS),ECO_HOLD_CELLS)

.PHONY: eco

# CONSTRAINTS OF THE TIMING MODEL
# The functional SDC with its driving cell on the clock ports alone, as the views write the models.
%/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@
	grep "^set_driving_cell" $< | sed 's/\[all_inputs\]/[get_ports {clk_core hclk}]/' >> $@

# ECO_SDC, where a configuration sets it, replaces the functional SDC in this stage.
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/5_2_detail_route.odb $(ECO_SDC) FORCE
	$(call stamp,$< flow/eco.tcl flow/corners.tcl $(TIMING_FILES) $(ECO_CLOCK_FIXES) $(ECO_SDC),$(ECO_VARS))

# The figures before the ECO come from a session of their own, since extraction rewrites the wires that it
# reads.
ECO_ENV = $(if $(ECO_SDC),FUNC_SDC=$(ECO_SDC))

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/eco.stamp $(CORNER_LIBS)
	$(ECO_ENV) ECO_STEP=measure $(OPENROAD) flow/eco.tcl > $(BUILD_DIR)/eco_before.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/eco_before.log; exit 1; }
	$(call sdc_check,$(BUILD_DIR)/eco_before.log)
	$(ECO_ENV) ECO_STEP=repair $(OPENROAD) flow/eco.tcl > $(BUILD_DIR)/eco.log 2>&1 || { tail -30 $(BUILD_DIR)/eco.log; exit 1; }
	$(call sdc_check,$(BUILD_DIR)/eco.log)
	@grep -h "^ECO" $(BUILD_DIR)/eco_before.log $(BUILD_DIR)/eco.log

eco: $(BUILD_DIR)/5_3_eco.odb
