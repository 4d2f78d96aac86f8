set out $::env(POWER_DIR)
file mkdir $out

# TOP NETLIST
read_db $::env(POWER_TOP_DB)
write_verilog $out/lpd_top.v

# MEMORY FILL
# The kit's SRAM models start with unknown words, and unknown data would stand in for real toggles in the
# dump. Every word is set to a random value at time zero, as a memory holds after power-up.
proc memories {netlist} {
    set found {}
    set handle [open $netlist]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_\w+)\s+(\\\S+ |\S+)\s*\(} $line -> cell ports words bits instance]} {
            lappend found [list $instance $ports $words]
        }
    }
    close $handle
    return $found
}

proc fill_lines {handle scope memory} {
    lassign $memory instance ports words
    if {$ports eq "1P"} {
        set array "i_SRAM_1P_behavioral_bm_bist.memory"
    } else {
        set array "i_SRAM_2P_behavioral_bm_bist.mem_arr"
    }
    puts $handle "    for (int address = 0; address < $words; address++)"
    puts $handle "      $scope.$instance.$array\[address\] = {\$urandom, \$urandom};"
}

set partitions {}
set handle [open $out/lpd_top.v]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*lpd_partition\s+(\S+)\s*\(} $line -> instance]} { lappend partitions $instance }
}
close $handle
if {[llength $partitions] != 4} { error "expected 4 partition instances in the top netlist, found [llength $partitions]" }

set top_memories [memories $out/lpd_top.v]
set partition_memories [memories $::env(POWER_PARTITION_NETLIST)]
if {[llength $top_memories] == 0 || [llength $partition_memories] == 0} { error "no SRAM instance found in the netlists" }

set handle [open $out/memory_fill.v w]
puts $handle "module lpd_power_fill;"
puts $handle "  initial begin"
foreach memory $top_memories {
    fill_lines $handle lpd_power_tb.dut $memory
}
foreach partition $partitions {
    foreach memory $partition_memories {
        fill_lines $handle lpd_power_tb.dut.$partition $memory
    }
}
puts $handle "  end"
puts $handle "endmodule"
close $handle
puts "[llength $top_memories] top SRAMs and [llength $partition_memories] in each of [llength $partitions] partitions filled"
