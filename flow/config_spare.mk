# SYNTHESIS
# Modules are mapped one by one and flattened after, so that a changed copy of the RTL maps every unchanged
# module to the same gates, which the equivalence check of a metal-only change needs.
export SYNTH_KEEP_MODULES = 1

# SPARE CELLS
# Clusters of spare cells for metal-only changes, placed on a grid over the standard-cell area after global
# placement. The cell types and the grid are derived in doc/plan.rst.
export SPARE_CLUSTER = INVx1_ASAP7_75t_L:2 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 AOI21x1_ASAP7_75t_L:1 \
  OAI21x1_ASAP7_75t_L:1 AOI22x1_ASAP7_75t_L:1 OAI22x1_ASAP7_75t_L:1 XOR2x1_ASAP7_75t_L:2 XNOR2x1_ASAP7_75t_L:2 \
  BUFx2_ASAP7_75t_L:1 HB1xp67_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_L:1
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_GRID = 5 5

# ECO
# The routed ECO reads the model's constraints after the parasitics, as the views do, so that the port budgets
# take the same reference register and the delivered models keep the repair's hold margin.
export ECO_LATE_CONSTRAINTS = 1
