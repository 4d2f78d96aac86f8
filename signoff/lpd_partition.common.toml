[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's macros, which the top's bench simulates around this block
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS

# Every port runs flop to flop with the top; 4.3 ns of the cycle is the top's (derived in the functional SDC)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# MODES

[[mode]]
name = "func"
sdc = ["flow/sdc/lpd_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lpd_partition.shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches the chains after synthesis; the RTL declares the scan ports and ties scan_out low"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's core reset is synchronized again in two stages before it reaches the partition's registers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, so that scan shift cannot reset the logic"

[power]
workload = "test=workload"

# COVERAGE

[[coverage.exclude]]
module = "lpd_reset_sync"
text = ["assign sync_rst_n = test_mode ? rst_n : held;"]
reason = "the test-mode arm bypasses the synchronizer for scan shift, which no functional run enters"
