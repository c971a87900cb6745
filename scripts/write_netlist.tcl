# Netlist of a layout database for the simulation checks, and its scan chains when CHECK_CHAINS is set
# (openroad -no_init -exit scripts/write_netlist.tcl; CHECK_ODB names the database, CHECK_OUT the folder)
source flow/settings.tcl
set database $::env(CHECK_ODB)
set out_dir $::env(CHECK_OUT)
if {![file exists $database]} {
    puts "FAIL no database $database"
    exit 1
}
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]

# Cells with no logic stay out of the simulation
set dropped {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { lappend dropped [$master getName] }
    }
}
write_verilog -remove_cells $dropped $out_dir/jaufen_ldpc.v

if {![info exists ::env(CHECK_CHAINS)]} {
    puts "write_netlist: [file size $out_dir/jaufen_ldpc.v] bytes"
    exit 0
}

# Chain tracing
# Buffers and inverters between chain elements are followed, and inversions counted.
proc buffer_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} { return [list X 0] }
    if {[regexp {^sg13g2_inv_\d+$} $master]} { return [list Y 1] }
    return ""
}

# Every SCD pin and scan_out port that the net reaches through buffers: {kind object inversions}
proc successors {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst $inverted]
            continue
        }
        set through [buffer_output $inst]
        if {$through eq ""} continue
        lassign $through output flips
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} { lappend found {*}[successors $next [expr {$inverted ^ $flips}]] }
    }
    return $found
}

set failures 0
set channel [open $out_dir/chains.txt w]
for {set index 0} {$index < $scan(chains)} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL scan_in\[$index\] is missing or unconnected"
        incr failures
        continue
    }
    set net [$bterm getNet]
    set inverted 0
    set length 0
    set end ""
    while {1} {
        set next [successors $net $inverted]
        if {[llength $next] != 1} {
            puts "FAIL chain $index: after $length flops the chain reaches [llength $next] scan inputs or ports"
            incr failures
            break
        }
        lassign [lindex $next 0] kind object inverted
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        set net [[$object findITerm Q] getNet]
        if {$length > 100000 || $net eq "NULL"} {
            puts "FAIL chain $index: no way on from [$object getName]"
            incr failures
            break
        }
    }
    if {$end eq ""} continue
    if {$end ne "scan_out\[$index\]"} {
        puts "FAIL chain $index: scan_in\[$index\] comes out at $end"
        incr failures
        continue
    }
    puts $channel "$index $length $inverted"
}
close $channel
puts [read [open $out_dir/chains.txt]]

if {$failures} {
    puts "write_netlist: $failures chains could not be traced"
    exit 1
}
puts "write_netlist: [file size $out_dir/jaufen_ldpc.v] bytes, $scan(chains) chains traced"
