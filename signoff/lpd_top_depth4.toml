# The derivative at depth 4, built from its patched copy around its own partition
include = ["signoff/lpd_top_depth4.limits.toml", "signoff/lpd_top.common.toml"]
design = "build/depth4/lpd_top.json"

[vars]
partition = "lpd_partition_depth4"

[files]
synth = "build/lpd_top_depth4/1_synth.v"
odb = "build/lpd_top_depth4/6_final.odb"
gds = "build/lpd_top_depth4/6_final.gds"
