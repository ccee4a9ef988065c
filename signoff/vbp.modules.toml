# RESET SYNCHRONISERS, PER-MODULE SYNTHESIS
# The two reset synchronisers' outputs as per-module synthesis names them, inside their vbp_sync instances.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_core_reset_sync.q", "u_cdc.u_hclk_reset_sync.q"]
reason = "each domain's synchronized reset, echoed to the other domain through a two-stage vbp_sync as its reset status"
