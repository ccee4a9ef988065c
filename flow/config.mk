# DESIGN
export TOP = vbp
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export CORNER = SS

# SYNTHESIS
# The first flavour gives the flops, tie cells and buffers.
export VT_FLAVOURS = LVT RVT SLVT
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1*
export CLOCK_PS = $(GRADE_PERIOD_PS)
export ABC_DELAY_PS = $(CLOCK_PS)
export ABC_DRIVER = BUFx2_ASAP7_75t_L
export ABC_LOAD_FF = 3.9
export TIE_HIGH = TIEHIx1_ASAP7_75t_L H
export TIE_LOW = TIELOx1_ASAP7_75t_L L
export PASS_BUFFER = BUFx2_ASAP7_75t_L A Y

# FLOORPLAN
export SITE = asap7sc7p5t
export UTILIZATION = 0.52
export NOTCH_CORNER_X =
export MACRO = fakeregfile_128x64
export MACRO_HALO = 1.08
export BOX_AREA_MAX = 22000
export CHANNEL_ROWS = 4.32
export FINAL_STRIP = 2.16
export SCAN_STRIP = 2.16
export VALUE_STRIP = 10.8
export COLUMN_MIN = 14.0

# PINS
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export PIN_PITCH_TRACKS = 3

# TAPS
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export ROW_MIN_WIDTH = 2.16

# POWER GRID
export RAIL_PITCH = 0.54
export STRAP_PITCH_M5 = 5.4
export STRAP_PITCH_M6 = 5.4
export STRAP_PITCH_M7 = 10.8
export MESH_PITCH = 21.6

# SCAN
export SCAN_CHAINS = 12
export SCAN_CORE_CHAINS = 11

# PLACEMENT
export PLACE_DENSITY = 0.62
export CELL_PADDING = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_LAYER = M4
export TOP_SUPPLY_LAYER = M9

# CLOCK TREE
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export MACRO_CLOCK_LEAD_PS = 20
export CLOCK_TRUNK_LAYERS = M5 M6 M7
export MACRO_CLOCK_GATES = ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export MACRO_BRANCH_GATES = 6
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export GATE_LEAD_LIMIT_PS = 25
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_BALANCE_PS = 10
export MACRO_BRANCH_SPAN = 8
export MACRO_BRANCH_REACH = 30
# Clock wire RC per um (kohm, fF) that reproduced the routed arrivals on this outline; M5's own figures
# read about 21 ps late here. The stage limits leave 20 ps of skew and 12 ps of insertion for routing.
export CLOCK_WIRE_RES = 0.0193
export CLOCK_WIRE_CAP = 0.120
export CTS_SKEW_LIMIT_PS = 60
export CTS_INSERTION_LIMIT_PS = 338

# TIMING REPAIR
export FAST_CORNER = FF
export TYPICAL_CORNER = TT
export HOLD_CELLS = HB*_ASAP7_75t_L HB*_ASAP7_75t_R
export SETUP_MARGIN_PS = 10
export HOLD_MARGIN_PS = 10
export HOLD_BUFFER_PERCENT = 8
export SLEW_MARGIN_PCT = 20
export ROUTE_REPAIR_SLEW_PS = 200

# GLOBAL ROUTE
export ROUTING_ADJUSTMENT = 0.25

# DETAILED ROUTE
export FILL_CELLS = DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*

# ECO
# The hold margin covers the difference between the stage's timing and sign-off's. ECO_CLOCK_FIXES names a
# Tcl file of clock edits, such as insert_buffer or replace_cell on a clock net.
export ECO_SETUP_MARGIN_PS = 0
export ECO_HOLD_MARGIN_PS = 5
export ECO_SDC =
export ECO_SLEW_PS =
export ECO_CLOCK_FIXES =
export ECO_ROUTE_ROUNDS = 3
