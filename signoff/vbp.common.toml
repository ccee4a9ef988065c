# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched on the placed database, and the RTL ties scan_out low"

# PORT BUDGETS
# The specification's table gives functional budgets only and leaves out the scan ports. Their functional
# budgets follow the speed grade.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
         "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
         "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
         "ahb_hwdata[31]"]
reason = "word transfers only, SEQ is taken as NONSEQ, and no register has a field above bit 15"

[[allow]]
what = "unread_input"
names = ["fetch_br_offset0[0]", "fetch_br_offset1[0]", "retire_br_offset0[0]", "retire_br_offset1[0]"]
reason = "the entry and chooser hashes use offset bits 5 to 1 only"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.clear_ack", "u_cdc.clear_req", "u_cdc.config_ack", "u_cdc.config_req", "u_cdc.core_reset_status",
        "u_cdc.hclk_reset_status", "u_cdc.loaded", "u_cdc.snapshot_ack", "u_cdc.snapshot_req"]
reason = "four-phase request and acknowledge levels, the LOADED level and each domain's reset status, each through a two-stage vbp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_seeds", "u_cdc.held_enable"]
reason = "held configuration, stable from the request until the acknowledge returns, taken by clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_held"]
reason = "held counter snapshot, stable until the next request, taken by hclk on the synchronized acknowledge"
