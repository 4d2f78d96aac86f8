set stage_input 2_pdn.odb
source flow/scripts/open.tcl

# READ REGISTERS AT THE SRAM PINS
# An SRAM read takes most of the cycle, so the register behind each data output is placed in the first
# row past the halo in front of its pin and held there through global placement. Left to the placer,
# the top's collision log register was pulled up to 1.2 mm towards the access bridge.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set core [$block getCoreArea]
set halo [expr {round(10.0 * $dbu)}]
set read_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACROS)} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] drives anything but one read register"
    }
    set flop [[lindex $loads 0] getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set row [expr {([$box yMin] - $halo - [$core yMin]) / $row_height - 1}]
    } else {
      set row [expr {int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height))}]
    }
    set x [expr {$site_width * round(double($pin_x - [[$flop getMaster] getWidth] / 2) / $site_width)}]
    $flop setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $flop setPlacementStatus FIRM
    lappend read_registers $flop
  }
}
puts "read registers held at the SRAM pins: [llength $read_registers]"

# GLOBAL PLACEMENT WITHOUT PINS
# A low density target leaves room for scan, repair and the tree in every band.
set density 0.55
global_placement -skip_io -density $density

# SPARE CELLS
if {[info exists ::env(SPARES)]} {
  source $::env(SPARES)
}

# PINS
source flow/scripts/pins_$design.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density

foreach flop $read_registers {
  $flop setPlacementStatus PLACED
}

# SCAN CHAINS
set scan_chains [dict get {
  lpd_partition {clk {0 1}}
  lpd_top {clk {8 9} axi_aclk {10}}
} $design]
set scan_edge [dict get {lpd_partition north lpd_top west} $design]
set scan_tails [dict get {
  lpd_partition {}
  lpd_top {clk {0 1 2 3 4 5 6 7}}
} $design]
source flow/scripts/scan_stitch.tcl

# REPAIR AND LEGALIZATION
# The SDC holds scan_enable and test_mode by case analysis, and repair skips constant nets, so they are
# freed while the design is repaired and the SDC is read again for the reports.
unset_case_analysis [get_ports {scan_enable test_mode}]

# PORT BUFFERS
# Every port meets a buffer first, so that the outside sees one known load and drive at each pin.
buffer_ports
estimate_parasitics -placement
# The kit allows 2.5 ns of slew, which lets a small gate drive a millimetre of wire, so repair aims at 60 % of it.
repair_design -slew_margin 40 -cap_margin 20

# SETUP REPAIR
# Setup is repaired to the stage margin with ideal clocks, so that the tree starts from a met design.
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::setup_margin(place) -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# REPORTS
read_sdc $::env(SDC)
estimate_parasitics -placement
set stage place
set prefix 3_place
source flow/scripts/report_stage.tcl

write_db $build/3_place.odb
