include = ["signoff/lpd_partition.limits.toml", "signoff/lpd_partition.common.toml"]
design = "designs/lpd_partition.json"

[files]
synth = "build/lpd_partition/1_synth.v"
odb = "build/lpd_partition/6_final.odb"
gds = "build/lpd_partition/6_final.gds"
