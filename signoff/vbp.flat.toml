# RESET SYNCHRONISERS, FLAT SYNTHESIS
# The two reset synchronisers' outputs as flat synthesis names them, after the nets that they drive.
[[crossing]]
scheme = "synchroniser"
from = ["status_core_reset", "u_cdc.hclk_reset_sync"]
reason = "each domain's synchronized reset, echoed to the other domain through a two-stage vbp_sync as its reset status"
