{
  "top": "lpd_partition",
  "files": ["rtl/lpd_sram_2p_256x32.sv", "rtl/lpd_clock_gate.sv", "rtl/lpd_reset_sync.sv", "rtl/lpd_partition_*.sv", "rtl/lpd_partition.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "lpd_tb",
    "files": ["rtl/lpd_sram_1p_256x32.sv", "rtl/lpd_sram_1p_256x64.sv", "rtl/lpd_top_*.sv", "rtl/lpd_top.sv", "model/lpd_model_pkg.sv", "tb/lpd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition0",
    "plusargs": ["+test=workload", "+test=latency", "+test=ready", "+test=resets", "+test=gates", "+test=backpressure", "+test=bypass", "+test=tokens", "+test=reprogram", "+test=registers", "+test=hop", "+test=stops"]
  },
  "spec": "doc/interface.rst",
  "model": "model/lpd_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lpd_partition/config.mk", "sdc": ["flow/sdc/lpd_partition.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
