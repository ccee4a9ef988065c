# FLOORPLAN
# Release 3.0 stands every table in the south arm and keeps the west arm for logic. The box is the largest
# under the specification's 18,000 um2 at the width of the six macro columns, the notch corner gives the
# notch a quarter of it, and the utilization of the L follows. The derivation is in doc/plan.rst.
export FLOORPLAN_STYLE = row
export BOX_AREA_MAX = 18000
export NOTCH_SHARE = 24.5
export NOTCH_SHARE_BOUNDS = 24 27
export NOTCH_CORNER_X =
export UTILIZATION = 0.622
export VALUE_STRIP = 4.32

# SPARE CELLS
export SPARE_GRID = 6 4
export REGION_DENSITY_MAX = 0.80

# CLOCK TREE
# The south arm's sinks split into three pairs of macro columns, each with a tap of its own, and the value
# strip goes with the columns above it. A register clock gate whose flops lag the mean moves up to its
# region's tap.
export CLOCK_VALUE_TOP =
export CLOCK_COLUMN_SPLITS = 51.84 102.6
export GATE_LAG_LIMIT_PS = 10

# TIMING REPAIR
# Repair and reports read the constraints once the parasitics are in, so that the port budgets take the
# register nearest the mean arrival with its wires. Read before them, the budgets took a register of the
# value strip that the wires then made 45 ps late, and hold repair put 160 ps on the value valids.
export LATE_CONSTRAINTS = 1
# Clock wires are estimated with M5's own capacitance, which the routed trunks and trees of this outline
# follow (the estimate of 2.1 read 40 ps early here at global route). Regions are balanced within 13 ps,
# more than half a delay buffer, so that a buffer added to one region cannot make it the latest by more
# than the tolerance and start the others climbing after it.
export CLOCK_WIRE_CAP = 0.1716
export CLOCK_BALANCE_PS = 13

# ECO
# Hold repair on the routed database keeps 20 ps of setup slack on the paths it delays, and takes only the
# two smallest delay cells. The value inputs miss hold at FF by at most 3 ps when routed, and in run
# compact-6 the repair mended each with an HB4xp67 (57 ps at FF, 160 ps at SS), which behind the delay
# cell of the earlier repair left one of them 1.2 ps short of setup at sign-off.
export ECO_HOLD_SETUP_MARGIN_PS = 20
export ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
