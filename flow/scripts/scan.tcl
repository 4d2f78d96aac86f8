set stage_input 2_floorplan.odb
source flow/scripts/open.tcl

# SCAN FLOPS
# Replace before the power grid: on this kit scan_replace crashes once the grid is built. Clock gates stay.
set_dft_config -max_chains 2 -clock_mixing no_mix
set plain [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_df*"]]
scan_replace
set scan [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]]
set left [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_df*"]]
set gates [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]]

set report [open $reports/2_scan.txt w]
puts $report "flops_before $plain"
puts $report "scan_flops $scan"
puts $report "plain_flops_left $left"
puts $report "clock_gates $gates"
close $report
puts [read [open $reports/2_scan.txt]]
if {$left != 0} {
  error "$left flops were not replaced by scan flops"
}

write_db $build/2_scan.odb
