# FLOORPLAN
# Release 4.0 stands its three tables and the checkpoint and chooser column in one row of four macro columns
# in the south arm, as 3.0 does with six, and keeps the west arm for logic. The box is the largest under the
# specification's 13,000 um2 at the width of the four columns. The value strip is 6.48 um deep, which puts
# the first macro row at 8.64 um, and the notch corner gives the notch its least share, 24%, so that the
# west arm has the most room. The derivation is in doc/plan.rst.
export BOX_AREA_MAX = 13000
export NOTCH_SHARE = 24.05
export NOTCH_SHARE_BOUNDS = 24 27
export VALUE_STRIP = 6.48
export UTILIZATION = 0.60

# PINS
# The clock ports take the lowest west pins, the point of an edge open to the core that lies nearest the
# clock root over the chooser pair.
export CLOCK_PINS = low

# SPARE CELLS
export SPARE_GRID = 4 5

# CLOCK TREE
# The south arm's sinks split into two pairs of macro columns, each with a tap of its own.
export CLOCK_COLUMN_SPLITS = 51.84
