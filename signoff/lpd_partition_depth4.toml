# The derivative at depth 4, built from its patched copy
include = ["signoff/lpd_partition_depth4.limits.toml", "signoff/lpd_partition.common.toml"]
design = "build/depth4/lpd_partition.json"

[files]
synth = "build/lpd_partition_depth4/1_synth.v"
odb = "build/lpd_partition_depth4/6_final.odb"
gds = "build/lpd_partition_depth4/6_final.gds"
