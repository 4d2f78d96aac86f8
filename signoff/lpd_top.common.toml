related_clocks = [["clk", "axi_aclk"]]

# DECKS
# The top holds four partitions of 23,000 cells each, and the kit's extra rules took over an hour on it.
# The release leaves them out over 10,000 cells; each partition runs them in its own sign-off.
[decks]
extra_rules = false

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "lpd_partition"
lef = "build/$partition/abstract/lpd_partition.lef"
gds = "build/$partition/6_final.gds"
lib = { slow = "build/$partition/abstract/lpd_partition_slow.lib", typical = "build/$partition/abstract/lpd_partition_typ.lib", fast = "build/$partition/abstract/lpd_partition_fast.lib" }

# MODES

[[mode]]
name = "func"
sdc = ["flow/sdc/lpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lpd_top.shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches the chains after synthesis; the RTL declares the scan ports and ties scan_out low"

# CONSTANT AND UNREAD PORTS

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what = "constant_output"
names = ["event_data[63]", "event_data[62]", "event_data[61]", "event_data[60]", "event_data[59]", "event_data[58]", "event_data[57]", "event_data[56]", "event_data[55]", "event_data[54]", "event_data[53]", "event_data[52]", "event_data[51]", "event_data[127]", "event_data[126]", "event_data[125]", "event_data[124]", "event_data[123]", "event_data[122]", "event_data[121]", "event_data[120]", "event_data[119]", "event_data[118]", "event_data[117]", "event_data[116]", "event_data[115]"]
reason = "bits 63 to 51 of each 64-bit event word are specified as zero"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[1]", "axi_awaddr[0]", "axi_araddr[1]", "axi_araddr[0]"]
reason = "registers are 32-bit words on word addresses, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "axi_wstrb"]
reason = "protection and byte strobes are not used; every write is a full-word write"

# CROSSINGS

# Comes before the reset entry, which would take these registers as a synchronizer's first stage.
[[crossing]]
scheme = "other"
from = ["axi_aresetn"]
to = ["u_regfile.axi_bvalid", "u_regfile.axi_rvalid", "u_regfile.axi_bresp[1]", "u_regfile.axi_rresp[1]"]
modes = ["func"]
reason = "AXI response registers: AXI4-Lite asks for BVALID and RVALID low while ARESETn is low, so axi_aresetn clears them at once through an AND with the register file's synchronized reset; the synchronizer's own stages clear at the same edge, so the AND's output rises only with the synchronized reset, a timed recovery path in axi_aclk; the bench asserts both valids low at every axi_aclk edge with axi_aresetn low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each reset port is synchronized in two stages in its own clock domain; the toggle pairs take both synchronized resets over timed paths between the related clocks"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so that scan shift cannot reset the logic"

[power]
workload = "test=workload"

# COVERAGE

[[coverage.exclude]]
module = "lpd_reset_sync"
text = ["assign sync_rst_n = test_mode ? rst_n : held;"]
reason = "the test-mode arm bypasses the synchronizer for scan shift, which no functional run enters"

[[coverage.exclude]]
module = "lpd_top_reset"
text = ["assign pair_core_rst_n = test_mode ?", "assign pair_axi_rst_n = test_mode ?"]
reason = "the test-mode arms take the reset ports directly for scan shift, which no functional run enters"

[[coverage.exclude]]
module = "lpd_top_sequencer"
text = ["open_first <= (fire & (open_count == 2'd1)) ? chosen : open_second;"]
reason = "a shot is closed only by the next shot's token or by a close command sent while stopping, so the only open shot is never applied in the cycle in which the next one fires; the assertion no_apply_at_fire in lpd_top_sequencer fails on apply_valid, fire and open_count == 1 together, and it runs in every bench run"
