TEST_MODE_OFF = ("A1 functional mode", "interface note, section Top ports (test_mode is for scan)", "!test_mode")


def never_reset(register, block_start, flop):
    # A lost reset keeps the register's next-state logic, so it is clocked during reset like the rest.
    return [(f"      {register} <= 1'b0;\n", ""),
            (f"      {register} <= {flop};\n", ""),
            (block_start, f"  always_ff @(posedge clk) begin\n    {register} <= {flop};\n  end\n\n{block_start}")]


def low_in_reset(label, source, *signals):
    return (label, source, "rst_n | !(" + " | ".join(signals) + ")")


def in_reset_only(port):
    # The second copy sees the port changed freely while its reset is low, and unchanged otherwise.
    return dict(perturb={port: f"{port} ^ (!rst_n & noise)"}, free=[("noise", 1)])


# MODULES
SKID = dict(files=["lpd_top_skid.sv"], top="lpd_top_skid", reset_cycles=8, engine="abc pdr")
CONTROL = dict(files=["lpd_clock_gate.sv", "lpd_top_control.sv"], top="lpd_top_control", reset_cycles=8,
               engine="abc pdr", gate="model", multiclock=True)
RESET = dict(files=["lpd_reset_sync.sv", "lpd_top_reset.sv"], top="lpd_top_reset", reset_cycles=8,
             engine="abc pdr")
WINDOW = dict(files=["lpd_partition_window.sv"], top="lpd_partition_window", params={"DEPTH": 6},
              reset_cycles=8, engine="abc pdr")
CANDIDATES = dict(files=["lpd_sram_2p_256x32.sv", "lpd_partition_candidates.sv"], top="lpd_partition_candidates",
                  params={"DEPTH": 6}, reset_cycles=8, engine="abc pdr")
PORTS = dict(files=["lpd_partition_ports.sv"], top="lpd_partition_ports", reset_cycles=8, engine="abc pdr")
ISSUE = dict(files=["lpd_partition_issue.sv"], top="lpd_partition_issue", reset_cycles=8, engine="abc pdr")
SPACING = dict(files=["lpd_partition_spacing.sv"], top="lpd_partition_spacing", reset_cycles=8, engine="abc pdr")
COUNTS = dict(files=["lpd_sram_2p_256x32.sv", "lpd_partition_counts.sv"], top="lpd_partition_counts",
              reset_cycles=8, engine="abc pdr")
CHAIN = dict(files=["lpd_sram_2p_256x32.sv", "lpd_partition_candidates.sv", "lpd_partition_window.sv",
                    "lpd_partition_classify.sv", "tests/formal/partition_chain.sv"],
             top="partition_chain", params={"DEPTH": 6}, reset_cycles=8, engine="abc pdr")
PARTITION_FILES = ["lpd_clock_gate.sv", "lpd_reset_sync.sv", "lpd_sram_2p_256x32.sv", "lpd_partition_ports.sv",
                   "lpd_partition_issue.sv", "lpd_partition_spacing.sv", "lpd_partition_candidates.sv",
                   "lpd_partition_window.sv", "lpd_partition_classify.sv", "lpd_partition_counts.sv",
                   "lpd_partition_events.sv", "lpd_partition.sv"]

# MUTANTS
SKID_96 = ("lpd_top_skid.sv", *never_reset("spare_valid", "  // WORDS\n", "spare_valid_next"))
WINDOW_107 = ("lpd_partition_window.sv",
              *never_reset("compare_valid", "  always_ff @(posedge clk) begin\n    compare_token", "slot_valid"))
COUNTS_7 = ("lpd_partition_counts.sv", ("update_valid <= class_valid & (class_access",
                                        "update_valid <= 1'b1 & (class_access"))

# NEIGHBOUR FACTS
RESETTING = ("A3 resetting high in reset", "lpd_top_reset clears core_live with the core reset (top_reset_live)",
             "rst_n | resetting")
SLOT_VALID_RESET = low_in_reset("A2 slot_valid low in reset",
                                "lpd_partition_candidates clears slot_valid with its reset (part_slot_reset)",
                                "slot_valid")
SPACING_EMPTY_RESET = ("A4 spacing queue empty in reset",
                       "lpd_partition_spacing clears its count with its reset (part_spacing_reset)",
                       "rst_n | spacing_empty")
ACCESS_ISSUE = ("A5 an access issues as a valid word", "lpd_partition_issue (part_issue_access)",
                "!issue_access | issue_valid")
ACCESS_RESET = low_in_reset("A6 no access in reset",
                            "lpd_partition_ports clears port_access_valid with the same reset (part_ports_reset)",
                            "issue_access")
CLASS_ACCESS = ("A7 a classified access or foreign pair is valid outside reset",
                "candidates, window and classifier (part_chain_access)",
                "!rst_n | class_valid | !(class_access | (|class_foreign))")

ISSUE_29 = ("lpd_partition_issue.sv", ("& (~has_current | summary_open);", "& (~1'b1 | summary_open);"))
CLOSED_SHOTS_CREDITED = ("A8 no push before a close is credited",
                         "plan, sections Core-domain copy (Stopping waits until every closed shot is applied) and Shot closing; "
                         "lpd_top_summary returns the credit with the apply (top_summary_grant)",
                         "gold.has_current | spacing_empty | (gold.summary_room == 3'd2)")

BRIDGE = dict(files=["lpd_clock_gate.sv", "lpd_top_bridge.sv"], top="lpd_top_bridge", reset_cycles=8,
              engine="abc pdr", gate="open")
BRIDGE_106 = ("lpd_top_bridge.sv", ("(live & ~slot_busy));", "(live & ~1'b0));"))
PARTITION = dict(files=PARTITION_FILES, top="lpd_partition", params={"CANDIDATE_DEPTH": 6}, reset_cycles=8,
                 engine="abc pdr", gate="model", multiclock=True)

# Slots sent by the first copy, and the cycles since each reset edge
BRIDGE_MONITOR = """
logic [8:0][3:0] sent = '0;
logic [4:0]      core_high = 5'd0;
logic [4:0]      pair_low = 5'd0;
logic            pair_last = 1'b0;
logic            live_last = 1'b0;
logic            core_seen = 1'b0;
logic            core_last = 1'b0;

always_ff @(posedge clk) begin
  sent <= {sent[7:0], gold_access_valid};
  core_high <= !rst_n ? 5'd0 : (core_high == 5'd31 ? 5'd31 : core_high + 5'd1);
  pair_low <= pair_rst_n ? 5'd0 : (pair_low == 5'd31 ? 5'd31 : pair_low + 5'd1);
  pair_last <= pair_rst_n;
  live_last <= pair_live;
  core_seen <= pair_rst_n ? 1'b0 : (core_seen | !rst_n);
  core_last <= rst_n;
end
"""
SLOT_REPLY_RULE = "!rst_n | (core_high >= 5'd9 ? (REPLY == sent[8]) : (REPLY == '0))"
SLOT_REPLY = ("B1 a slot is answered at the ninth edge", "lpd_partition (part_slot_latency)",
              SLOT_REPLY_RULE.replace("REPLY", "access_reply_valid"))
PAIR_RULE = ("(PAIR | !LIVE) & (!PAIR | CORE_LAST) & (PAIR_LOW == 5'd0 | PAIR_LOW >= 5'd10 | !PAIR | CORE_SEEN)"
             " & (!LIVE | PAIR_LAST) & (LIVE | !LIVE_LAST | !PAIR)")
PAIR_RESET = ("B2 toggle pair reset", "interface note, section Resets; lpd_top_reset (top_reset_pair)",
              PAIR_RULE.replace("PAIR_LOW", "pair_low").replace("PAIR_LAST", "pair_last").replace("CORE_LAST", "core_last")
              .replace("PAIR", "pair_rst_n")
              .replace("LIVE_LAST", "live_last").replace("LIVE", "pair_live").replace("CORE_SEEN", "core_seen")
              + " & (resetting == !pair_live)")
LOG_GRANT = ("B4 a log grant answers a log request", "lpd_top_summary (top_summary_grant)", "!log_grant | gold_log_request")
LIVE_RESET = ("B3 partitions live three edges after the core reset", "lpd_top_reset (top_reset_pair)",
              "!live | (rst_n & core_high >= 5'd3)")

SUMMARY = dict(files=["lpd_clock_gate.sv", "lpd_sram_1p_256x64.sv", "lpd_top_queue.sv", "lpd_top_summary.sv"],
               top="lpd_top_summary", reset_cycles=8, engine="abc pdr", gate="open")

PARTITION_GATE = [TEST_MODE_OFF]
SEQUENCER = dict(files=["lpd_clock_gate.sv", "lpd_sram_1p_256x32.sv", "lpd_top_sequencer.sv"], top="lpd_top_sequencer",
                 reset_cycles=8, engine="abc pdr", gate="model", multiclock=True)
SEQUENCER_MONITOR = """
logic pair_last = 1'b0;
logic resetting_last = 1'b1;
logic running_last = 1'b0;
logic start_last = 1'b0;
logic core_last = 1'b0;

always_ff @(posedge clk) begin
  pair_last <= pair_rst_n;
  resetting_last <= resetting;
  running_last <= running;
  start_last <= start;
  core_last <= rst_n;
end
"""
RUN_AFTER_START = ("C1 running follows a start", "plan, section Core-domain copy (Drained to Running at an enable); "
                   "lpd_top_control (top_control_start)", "!running | running_last | start_last")
CONTROL_MONITOR = """
logic running_last = 1'b0;
logic start_last = 1'b0;

always_ff @(posedge clk) begin
  running_last <= gold_running;
  start_last <= gold_start;
end
"""
APPLY_OPEN_SHOT = ("C2 a sum is applied only for an open shot", "plan, sections Shot closing and Hop sequencer",
                   "!apply_valid | (gold.open_count != 2'd0)")
SEQUENCER_RESET = ("B5 toggle pair reset seen by the sequencer", "lpd_top_reset (top_reset_pair)",
                   "(!pair_rst_n | core_last) & (pair_rst_n | resetting) & (resetting | pair_last)"
                   " & (!resetting | resetting_last | !pair_rst_n)")

# The sequencer's schedule read data goes to the bridge alone, so top 22 is judged at the bridge's outputs.
SEQUENCER_BRIDGE = dict(files=["lpd_clock_gate.sv", "lpd_sram_1p_256x32.sv", "lpd_top_sequencer.sv", "lpd_top_bridge.sv",
                               "tests/formal/sequencer_bridge.sv"],
                        top="sequencer_bridge", reset_cycles=8, engine="abc pdr", gate="model", multiclock=True)
SEQUENCER_BRIDGE_22 = ("tests/formal/sequencer_bridge.sv",
                       ("    .test_mode          (test_mode),\n    .resetting          (~pair_live),\n    .running",
                        "    .test_mode          (test_mode),\n    .resetting          (1'b1),\n    .running"))
SEQUENCER_BRIDGE_MONITOR = """
logic pair_last = 1'b0;
logic pair_live_last = 1'b0;
logic running_last = 1'b0;
logic start_last = 1'b0;
logic core_last = 1'b0;

always_ff @(posedge clk) begin
  pair_last <= pair_rst_n;
  pair_live_last <= pair_live;
  running_last <= running;
  start_last <= start;
  core_last <= rst_n;
end
"""
APPLY_OPEN_SHOT_BRIDGE = (APPLY_OPEN_SHOT[0], APPLY_OPEN_SHOT[1],
                          APPLY_OPEN_SHOT[2].replace("gold.open_count", "gold.u_sequencer.open_count"))
# The mutant's shot timer counts on while the sequencer is idle and the first copy's holds, until a start
# clears both. The agreement while running is asserted, not assumed, and gives the proof its strengthening.
TIMER_WHILE_RUNNING = "!running | (gold.u_sequencer.timer == gate.u_sequencer.timer)"
PAIR_LIVE_RESET = ("B5 toggle pair reset seen by the sequencer and the bridge", "lpd_top_reset (top_reset_pair)",
                   "(!pair_rst_n | core_last) & (pair_rst_n | !pair_live) & (!pair_live | pair_last)"
                   " & (pair_live | !pair_live_last | !pair_rst_n)")

OPEN = {"gate": "open", "multiclock": False}
PORTS_QUIET_IN_RESET = low_in_reset("B6 no word at the partition's ports in a core reset",
                                    "reset branches of lpd_top_skid, lpd_top_bridge, lpd_top_sequencer and "
                                    "lpd_top_control (top_skid_reset, top_bridge_reset, top_sequencer_reset, "
                                    "top_control_reset)", "photon_valid", "(|access_valid)", "push_valid", "close_valid")

RESET_PAIR = dict(files=["lpd_reset_sync.sv", "lpd_top_reset.sv"], top="lpd_top_reset", reset_cycles=8,
                  engine="abc pdr", multiclock=True, asynchronous=["rst_n", "axi_aresetn", "axi_aclk"],
                  clocking=["formal_clock_pair u_clock (.clk(clk), .axi_aclk(axi_aclk));",
                            "formal_reset_length u_core_length (.clock(axi_aclk), .reset_n(rst_n));",
                            "formal_reset_length u_regfile_length (.clock(axi_aclk), .reset_n(axi_aresetn));"])
RESET_PAIR_MONITOR = """
logic [4:0] pair_low = 5'd0;
logic       pair_last = 1'b0;
logic       live_last = 1'b0;
logic       core_seen = 1'b0;
logic [4:0] core_high = 5'd0;
logic       core_last = 1'b0;

always_ff @(posedge clk) begin
  core_last <= gold_core_rst_n;
  core_high <= !gold_core_rst_n ? 5'd0 : (core_high == 5'd31 ? 5'd31 : core_high + 5'd1);
  pair_low <= gold_pair_core_rst_n ? 5'd0 : (pair_low == 5'd31 ? 5'd31 : pair_low + 5'd1);
  pair_last <= gold_pair_core_rst_n;
  live_last <= gold_pair_core_live;
  core_seen <= gold_pair_core_rst_n ? 1'b0 : (core_seen | !gold_core_rst_n);
end
"""

PARTITION_MONITOR = """
logic [8:0] sent = '0;
logic [4:0] core_high = 5'd0;

always_ff @(posedge clk) begin
  sent <= {sent[7:0], access_valid};
  core_high <= !rst_n ? 5'd0 : (core_high == 5'd31 ? 5'd31 : core_high + 5'd1);
end
"""

JOBS = [
    # TOP 96, SKID SPARE NEVER RESET
    dict(name="top96", kind="miter", expect="proof", edit=SKID_96, compare="run", **SKID),
    dict(name="top96_in_reset", kind="miter", expect="counterexample", edit=SKID_96,
         show=["gold.spare_valid", "gate.spare_valid"], **SKID),
    dict(name="top_control_busy", kind="miter", expect="proof", assume=[TEST_MODE_OFF, RESETTING],
         **in_reset_only("lanes_busy"), **CONTROL),
    dict(name="top_reset_live", kind="property", expect="proof", assume=[TEST_MODE_OFF],
         assert_=["gold_core_rst_n | !gold_core_live"], **RESET),
    dict(name="top97_caught", kind="miter", expect="counterexample",
         edit=("lpd_top_skid.sv", ("(spare_valid | taken);", "(1'b1 | taken);")), **SKID),

    # PARTITION 107, WINDOW COMPARE_VALID NEVER RESET
    dict(name="part107", kind="miter", expect="proof", edit=WINDOW_107, compare="run",
         assume=[SLOT_VALID_RESET], **WINDOW),
    dict(name="part107_in_reset", kind="miter", expect="counterexample", edit=WINDOW_107, assume=[SLOT_VALID_RESET],
         show=["gold.compare_valid", "gate.compare_valid"], **WINDOW),
    dict(name="part107_no_a2", kind="miter", expect="counterexample", edit=WINDOW_107, compare="run",
         show=["slot_valid", "gold.compare_valid", "gate.compare_valid"], **WINDOW),
    dict(name="part_slot_reset", kind="property", expect="proof", assert_=["rst_n | !gold_slot_valid"], **CANDIDATES),
    dict(name="part_ports_busy", kind="miter", expect="proof", **in_reset_only("pipeline_busy"), **PORTS),
    dict(name="part_issue_busy", kind="miter", expect="proof", assume=[SPACING_EMPTY_RESET],
         **in_reset_only("pipeline_busy"), **ISSUE),
    dict(name="part_spacing_reset", kind="property", expect="proof", assert_=["rst_n | gold_empty"], **SPACING),

    # PARTITION 7, COUNT UPDATE WITHOUT CLASS_VALID
    dict(name="part7", kind="miter", expect="proof", edit=COUNTS_7, assume=[CLASS_ACCESS], **COUNTS),
    dict(name="part7_no_a7", kind="miter", expect="counterexample", edit=COUNTS_7, **COUNTS),
    dict(name="part_chain_access", kind="property", expect="proof", assume=[ACCESS_ISSUE, ACCESS_RESET],
         assert_=["!rst_n | gold_class_valid | !(gold_class_access | (|gold_class_foreign))"], **CHAIN),
    dict(name="part_chain_short_reset", kind="property", expect="counterexample", assume=[ACCESS_ISSUE, ACCESS_RESET],
         show=["gold_class_valid", "gold_class_access", "gold_class_foreign"],
         assert_=["!rst_n | gold_class_valid | !(gold_class_access | (|gold_class_foreign))"],
         **{**CHAIN, "reset_cycles": 5}),
    dict(name="part_issue_access", kind="property", expect="proof",
         assert_=["!gold_issue_access | gold_issue_valid"], **ISSUE),
    dict(name="part_ports_reset", kind="property", expect="proof", assert_=["rst_n | !gold_port_access_valid"], **PORTS),

    # TOP 29, TOKEN WITHOUT A CURRENT SHOT WAITS FOR SUMMARY ROOM
    dict(name="top29", kind="miter", expect="proof", edit=ISSUE_29, assume=[SPACING_EMPTY_RESET, CLOSED_SHOTS_CREDITED],
         **ISSUE),
    dict(name="top29_no_a8", kind="miter", expect="counterexample", edit=ISSUE_29, assume=[SPACING_EMPTY_RESET],
         show=["spacing_empty", "gold.has_current", "gold.summary_room", "gold.token_accept", "gate.token_accept"],
         **ISSUE),
    dict(name="part97_caught", kind="miter", expect="counterexample",
         edit=("lpd_partition_issue.sv", *never_reset("has_current", "  // ROOM FOR EVENTS AND SUMMARIES\n",
                                                       "token_accept | (has_current & ~close_current)")),
         compare="run", assume=[SPACING_EMPTY_RESET], show=["gold.has_current", "gate.has_current"], **ISSUE),

    # TOP 106, COUNT ACCEPTED WHILE A SLOT IS IN FLIGHT
    dict(name="top106", kind="miter", expect="proof", edit=BRIDGE_106, monitor=BRIDGE_MONITOR,
         assume=[TEST_MODE_OFF, SLOT_REPLY, PAIR_RESET, LIVE_RESET, LOG_GRANT], **BRIDGE),
    dict(name="part_slot_latency", kind="property", expect="proof", monitor=PARTITION_MONITOR,
         assume=[TEST_MODE_OFF, ("B7 no slot before the fourth edge after a core reset", "lpd_top_bridge (top_bridge_slot_start)",
                                 "!access_valid | (rst_n & core_high >= 5'd4)")],
         assert_=[SLOT_REPLY_RULE.replace("REPLY", "gold_access_reply_valid")], **PARTITION),
    dict(name="top106_short_pair_reset", kind="miter", expect="counterexample", edit=BRIDGE_106, monitor=BRIDGE_MONITOR,
         assume=[TEST_MODE_OFF, SLOT_REPLY, (PAIR_RESET[0], PAIR_RESET[1], PAIR_RESET[2].replace("5'd10", "5'd8")),
                 LIVE_RESET, LOG_GRANT],
         show=["pair_rst_n", "pair_live", "gold.busy", "gold.slot_busy", "gate.accept", "access_reply_valid"], **BRIDGE),
    dict(name="top_summary_grant", kind="property", expect="proof", assume=[TEST_MODE_OFF],
         assert_=["!gold_log_grant | log_request", "gold_summary_credit == {4{gold_apply_valid}}"], **SUMMARY),

    # ROOT CLOCK GATE OF THE PARTITION AND UNIT GATE OF THE SEQUENCER
    dict(name="top24", kind="miter", expect="proof", assume=PARTITION_GATE,
         edit=("lpd_partition.sv", ("assign gate_enable = ~reset_n | wake", "assign gate_enable = 1'b0 | wake")), **PARTITION),
    dict(name="part31", kind="miter", expect="proof", assume=PARTITION_GATE,
         edit=("lpd_partition_ports.sv", ("assign wake = port_photon_valid | port_access_valid | port_push_valid | port_close_valid",
                                          "assign wake = 1'b1")), **PARTITION),
    dict(name="part91", kind="miter", expect="proof", assume=PARTITION_GATE,
         edit=("lpd_partition_events.sv", ("assign active = queue_held | event_valid;", "assign active = 1'b0 | event_valid;")),
         **PARTITION),
    dict(name="top94", kind="miter", expect="proof", assume=PARTITION_GATE,
         edit=("lpd_partition_issue.sv", ("assign active = head_queued | close_pending | token_dropped | queue_flushed;",
                                          "assign active = 1'b1 | queue_flushed;")), **PARTITION),
    dict(name="part101", kind="miter", expect="proof", assume=PARTITION_GATE,
         edit=("lpd_partition.sv", ("~reset_n | wake | issue_active |", "~reset_n | wake | 1'b1 |")), **PARTITION),
    dict(name="part102", kind="miter", expect="proof", assume=PARTITION_GATE,
         edit=("lpd_partition_counts.sv", ("assign active = update_valid | access_reply_valid;", "assign active = 1'b1;")),
         **PARTITION),
    dict(name="top22_in_reset", kind="miter", expect="counterexample", perturb={"resetting": "1'b1"},
         monitor=SEQUENCER_MONITOR, assume=[TEST_MODE_OFF, SEQUENCER_RESET, RUN_AFTER_START, APPLY_OPEN_SHOT],
         show=["resetting", "gold.unit_enable"], **SEQUENCER),
    dict(name="top22", kind="miter", expect="proof", edit=SEQUENCER_BRIDGE_22, monitor=SEQUENCER_BRIDGE_MONITOR,
         assert_=[TIMER_WHILE_RUNNING], timeout=2400,
         assume=[TEST_MODE_OFF, PAIR_LIVE_RESET, RUN_AFTER_START, APPLY_OPEN_SHOT_BRIDGE], **SEQUENCER_BRIDGE),
    dict(name="top_control_start", kind="property", expect="proof", monitor=CONTROL_MONITOR,
         assume=[TEST_MODE_OFF, RESETTING], assert_=["!gold_running | running_last | start_last"], **CONTROL),
    dict(name="top_control_no_start", kind="property", expect="counterexample", monitor=CONTROL_MONITOR,
         assume=[TEST_MODE_OFF, RESETTING], assert_=["!gold_running | running_last"],
         show=["gold_start", "gold_running"], **CONTROL),
    dict(name="top22_no_b5", kind="miter", expect="counterexample", edit=SEQUENCER_BRIDGE_22,
         monitor=SEQUENCER_BRIDGE_MONITOR, assume=[TEST_MODE_OFF, RUN_AFTER_START, APPLY_OPEN_SHOT_BRIDGE],
         show=["pair_rst_n", "pair_live", "gold.u_bridge.memory_stage2"], **SEQUENCER_BRIDGE),

    # TOP 96, THE SKID'S WORD IN THE SECOND CYCLE OF A CORE RESET
    dict(name="part_photon_data_reset", kind="miter", expect="proof", assume=[TEST_MODE_OFF, PORTS_QUIET_IN_RESET],
         perturb={"photon_data": "photon_data ^ ({24{!rst_n}} & noise)"}, free=[("noise", 24)], **{**PARTITION, **OPEN}),

    # NO WORD INTO A PARTITION IN A CORE RESET
    dict(name="top_skid_reset", kind="property", expect="proof", assert_=["rst_n | !gold_lane_valid"], **SKID),
    dict(name="top_bridge_reset", kind="property", expect="proof", assume=[TEST_MODE_OFF],
         assert_=["rst_n | (gold_access_valid == 4'd0)"], **{**BRIDGE, **OPEN}),
    dict(name="top_sequencer_reset", kind="property", expect="proof", assume=[TEST_MODE_OFF],
         assert_=["rst_n | !gold_push_valid"], **{**SEQUENCER, **OPEN}),
    dict(name="top_control_reset", kind="property", expect="proof", assume=[TEST_MODE_OFF],
         assert_=["rst_n | !gold_close_valid"], **{**CONTROL, **OPEN}),

    # RESET UNIT, BOTH CLOCKS
    dict(name="top_reset_pair", kind="property", expect="proof", monitor=RESET_PAIR_MONITOR, assume=[TEST_MODE_OFF],
         assert_=[PAIR_RULE.replace("PAIR_LOW", "pair_low").replace("PAIR_LAST", "pair_last").replace("CORE_LAST", "core_last")
                  .replace("PAIR", "gold_pair_core_rst_n").replace("LIVE_LAST", "live_last")
                  .replace("LIVE", "gold_pair_core_live").replace("CORE_SEEN", "core_seen"),
                  "!gold_live | (gold_core_rst_n & core_high >= 5'd3)"], **RESET_PAIR),
    dict(name="top_bridge_slot_start", kind="property", expect="proof", monitor=BRIDGE_MONITOR,
         assume=[TEST_MODE_OFF, LIVE_RESET], assert_=["(gold_access_valid == 4'd0) | (rst_n & core_high >= 5'd4)"], **BRIDGE),
    dict(name="top_reset_pair_eleven", kind="property", expect="counterexample", monitor=RESET_PAIR_MONITOR,
         assume=[TEST_MODE_OFF], assert_=["pair_low == 5'd0 | pair_low >= 5'd11 | !gold_pair_core_rst_n | core_seen"],
         show=["axi_aresetn", "gold_regfile_rst_n", "gold_pair_core_rst_n", "pair_low"], **RESET_PAIR),

    # ROOT GATE OPEN IN RESET, FOR PARTITION 107
    dict(name="part_gate_reset", kind="property", expect="proof", assume=[TEST_MODE_OFF],
         assert_=["gold.reset_n | gold.gate_enable"], **{**PARTITION, **OPEN}),

    # CAUGHT MUTANT ON THE WHOLE PARTITION
    dict(name="top14_caught", kind="miter", expect="counterexample", assume=PARTITION_GATE,
         edit=("lpd_partition_events.sv", ("assign release_free = class_valid & ~class_token & ~class_access & ~class_event;",
                                           "assign release_free = 1'b1;")), **PARTITION),
]
