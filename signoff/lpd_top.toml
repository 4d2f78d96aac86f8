include = ["signoff/lpd_top.limits.toml", "signoff/lpd_top.common.toml"]
design = "designs/lpd_top.json"

[vars]
partition = "lpd_partition"

[files]
synth = "build/lpd_top/1_synth.v"
odb = "build/lpd_top/6_final.odb"
gds = "build/lpd_top/6_final.gds"
