# ECO route of one round (ECO_TO): a detailed route of the repaired database that keeps the wires
# of every net that the repair left alone
#
# The router can stop on an untouched pin next to a new cell (DRT-1231, no access point), and a
# stopped route leaves the database half written. Each attempt therefore starts again from the
# unrouted database in a session of its own, after destroying the wires of the nets on every pin
# named so far. The pins go to BUILD/ECO_TO.blocked_pins, and the session exits with 3 to ask for
# another attempt.
source flow/lib.tcl
source flow/report.tcl
set target_stage $::env(ECO_TO)

# Antenna diodes renamed as the database is read
# repair_antennas names its diodes ANTENNA_<n> from a count of those in use, not from the names
# that stand. The drive step removes the diodes of a net that a new buffer splits, which leaves
# gaps in the numbering, so a new name can meet a standing diode and the repair stops on a
# segmentation fault. Renaming them once the router has read the design does not serve, because
# the router keeps the old names and their pins lose access (DRT-1231). Each round therefore
# renames the diodes it starts from, antenna_<round>_<n>, the same in every attempt of the round.
proc rename_diodes {args} {
    global target_stage
    set renamed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} {
            if {![$inst rename antenna_${target_stage}_$index]} {
                error "diode [$inst getName] cannot take the name antenna_${target_stage}_$index"
            }
            incr renamed
        }
    }
    puts "$renamed antenna diodes renamed antenna_${target_stage}_<n> as the database was read"
}
trace add execution read_db leave rename_diodes
load_stage ${target_stage}.unrouted

set blocked_file $build_dir/${target_stage}.blocked_pins
set blocked {}
if {[file exists $blocked_file]} {
    set channel [open $blocked_file]
    set blocked [split [string trim [read $channel]] "\n"]
    close $channel
}
set nets {}
foreach name $blocked {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL"} { error "DRT-1231 named $name, which is no pin of the design" }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "[llength $blocked] pins named by earlier attempts, [dict size $nets] more nets routed again"

set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
if {[catch {tee -variable log [list route_and_repair_antennas $target_stage]} message]} {
    set stopped {}
    foreach {match pin} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+)} $log] {
        lappend stopped [string map {\\ {}} $pin]
    }
    if {![llength $stopped]} { error "detailed route of $target_stage stopped: $message" }
    set channel [open $blocked_file a]
    puts $channel [join [lsort -unique $stopped] "\n"]
    close $channel
    puts "the route stopped on [llength $stopped] pins without access: [join $stopped {, }]"
    exit 3
}

set channel [open $report_dir/${target_stage}_rerouted.txt]
set counts [lindex [read $channel] 1]
close $channel
set channel [open $report_dir/${target_stage}_rerouted.txt w]
puts $channel "rerouted_nets $counts+[dict size $nets]"
close $channel
report_design $target_stage
save_stage $target_stage
