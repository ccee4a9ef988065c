# SYNTHESIS
# ABC maps the logic between registers alone. At SS a register path also spends about 200 ps on clock to
# output, setup, uncertainty and the 5% derate, so ABC's target is the rest of the period.
export ABC_DELAY_PS = $(shell echo $$(($(CLOCK_PS) - 200)))

# FLOORPLAN
# The grade keeps the outline of 900 MHz, so its notch corner is fixed and its utilization follows.
export UTILIZATION =
export NOTCH_CORNER_X = 68.04

# ECO
# The routed ECO repairs against the timing model's constraints, with no driving cell on the data ports, so
# that the delivered Liberty keeps the hold margin at a zero minimum input delay (H2, as in 1.1). The margin
# is 3 ps over the flow's 5 ps, since a session with both corners loaded takes the port budgets against the
# slow corner's reference register.
export ECO_SDC = $(BUILD_DIR)/func_model.sdc
export ECO_HOLD_MARGIN_PS = 8
