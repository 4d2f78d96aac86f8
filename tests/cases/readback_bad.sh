#!/bin/sh
set -e
views=$1
output=$2

# Each case is a folder of links to the good views, with one file replaced by a faulty copy
make_case() {
  name=$1
  file=$2
  rm -rf "$output/$name" "$output/$name.logs"
  mkdir -p "$output/$name"
  for view in "$views"/*; do
    ln -s "$(realpath "$view")" "$output/$name/$(basename "$view")"
  done
  rm "$output/$name/$file"
}

# A copy that the edit left unchanged would be a good view under a bad name
changed() {
  if cmp -s "$views/$1" "$output/$2/$1"; then
    echo "readback_bad.sh: $2 left $1 unchanged" >&2
    exit 1
  fi
  echo "readback_bad.sh: $2 written"
}

# LIBERTY CUT IN HALF
make_case truncated_liberty lpd_top_slow.lib
lines=$(wc -l < "$views/lpd_top_slow.lib")
head -n $((lines / 2)) "$views/lpd_top_slow.lib" > "$output/truncated_liberty/lpd_top_slow.lib"
changed lpd_top_slow.lib truncated_liberty

# NETLIST WITH ONE CELL RENAMED
make_case renamed_cell lpd_top.v
sed '0,/^ sg13g2_buf_8 /s// sg13g2_buf_renamed /' "$views/lpd_top.v" > "$output/renamed_cell/lpd_top.v"
changed lpd_top.v renamed_cell

# SPEF WITH ONE NET RENAMED
# The first entry of the name map stands for a net that the netlist has
make_case renamed_spef_net lpd_top_slow.spef
sed '0,/^\*1 \(.*\)$/s//*1 \1_renamed/' "$views/lpd_top_slow.spef" > "$output/renamed_spef_net/lpd_top_slow.spef"
changed lpd_top_slow.spef renamed_spef_net

# SDC WITH ONE PORT RENAMED
make_case renamed_sdc_port lpd_top.func.sdc
sed 's/\[get_ports event_ready\]/[get_ports event_ready_renamed]/' "$views/lpd_top.func.sdc" > "$output/renamed_sdc_port/lpd_top.func.sdc"
changed lpd_top.func.sdc renamed_sdc_port
