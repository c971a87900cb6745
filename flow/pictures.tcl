# Layout and clock tree pictures of the routed database (openroad -gui -exit, QT_QPA_PLATFORM=offscreen)
source flow/lib.tcl
load_stage final

# Nets whose database names match a glob. The names keep the backslash before a bus index.
proc nets_named {patterns} {
    set found {}
    foreach net [[block] getNets] {
        foreach pattern $patterns {
            if {[string match $pattern [$net getName]]} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

proc sram_pin_nets {wrappers pins} {
    set found {}
    foreach wrapper $wrappers {
        foreach iterm [[sram_of $wrapper] getITerms] {
            if {[string match $pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend found [$iterm getNet]
            }
        }
    }
    return $found
}

# Repair buffers split a bus bit into several nets, so a bus takes in the nets on both sides of
# every buffer it meets.
proc through_buffers {nets} {
    set seen {}
    foreach net $nets { dict set seen $net 1 }
    set open $nets
    while {[llength $open]} {
        set net [lindex $open end]
        set open [lrange $open 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [dict exists $seen $next] || [$next getSigType] ne "SIGNAL"} continue
                dict set seen $next 1
                lappend open $next
            }
        }
    }
    return [dict keys $seen]
}

# Clock nets reached from a port through buffers, inverters and clock gates
proc clock_nets_from {port} {
    set start [[[block] findBTerm $port] getNet]
    set seen [dict create $start 1]
    set open [list $start]
    while {[llength $open]} {
        set net [lindex $open end]
        set open [lrange $open 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach other [[$iterm getInst] getITerms] {
                set next [$other getNet]
                if {![$other isOutputSignal] || $next eq "NULL" || [dict exists $seen $next]
                        || [$next getSigType] ne "CLOCK"} continue
                dict set seen $next 1
                lappend open $next
            }
        }
    }
    return [dict keys $seen]
}

proc driven_by {nets pattern} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

proc without {nets excluded} {
    set drop {}
    foreach net $excluded { dict set drop $net 1 }
    return [lmap net $nets { expr {[dict exists $drop $net] ? [continue] : $net} }]
}

proc highlight {nets group} {
    foreach net $nets { gui::highlight_net [$net getName] $group }
    return [llength $nets]
}

# Cells and SRAMs without routing
set die [[block] getDieArea]
set area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible false

# Legend in the empty northeast quarter of the L, one line every 60 um
set legend_x [expr {[lindex [notch_corner [[block] getDieAreaPolygon]] 0] + 60}]
set legend_y [expr {[microns [$die yMax]] - 120}]
proc legend {row color text} {
    global legend_x legend_y
    add_label -position [list $legend_x [expr {$legend_y - 60 * $row}]] -anchor "left center" -color $color -size 18 $text
    puts $text
}

set srams {}
foreach wrapper [concat $macros(message) $macros(posterior) $macros(south_edge)] {
    lappend srams [[sram_of $wrapper] getName]
}

# Data buses
set message_read [through_buffers [concat [sram_pin_nets $macros(message) A_DOUT*] \
    [nets_named {message_read_0* message_read_1* message_read_next* g_lane*.lane_unit.c2v_old*}]]]
set message_write [through_buffers [concat [sram_pin_nets $macros(message) A_DIN*] \
    [nets_named {c2v_new* g_message_port*.write_data*}]]]
set posterior_read [through_buffers [concat [sram_pin_nets $macros(posterior) A_DOUT*] \
    [nets_named {posterior_read_raw* forward_shifter.early* forward_shifter.late* forward_out*}]]]
set posterior_write [through_buffers [concat [sram_pin_nets $macros(posterior) A_DIN*] \
    [nets_named {g_lane*.lane_unit.posterior_new* inverse_shifter.early* inverse_shifter.late* inverse_out* \
        posterior_data_next* posterior_data_q*}]]]
set lane_cells [lmap inst [[block] getInsts] {
    expr {[string match g_lane* [$inst getName]] ? [$inst getName] : [continue]}
}]

# A bus name that matches nothing would leave its colour out of the picture without a word
foreach bus {message_read message_write posterior_read posterior_write lane_cells} {
    if {[llength [set $bus]] == 0} { error "no nets or cells found for $bus" }
}

# Highlight groups 2, 1, 3, 8, 5 and 7 are cyan, yellow, magenta, orange, dark green and blue
foreach inst $lane_cells { gui::highlight_inst $inst 5 }
foreach inst $srams { gui::highlight_inst $inst 7 }
legend 0 cyan "message read data, SRAM to lanes ([highlight $message_read 2] nets)"
legend 1 yellow "message write data, lanes to SRAM ([highlight $message_write 1] nets)"
legend 2 magenta "posterior read data, forward shifter ([highlight $posterior_read 3] nets)"
legend 3 orange "posterior write data, inverse shifter ([highlight $posterior_write 8] nets)"
legend 4 "#30a030" "lane cells ([llength $lane_cells])"
legend 5 "#a0a0a0" "other standard cells"
legend 6 "#6060ff" "SRAMs"
save_image -area $area -width 1600 $report_dir/layout.png

# Clock tree: clock nets and clock tree cells only
gui::clear_highlights -1
gui::clear_labels
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true

set clock_nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $net }
}
set sram_branch [driven_by $clock_nets sram_clock_*]
set channel_leaves [driven_by $clock_nets channel_clock_*]
set core_tree [without [clock_nets_from clk] [concat $sram_branch $channel_leaves]]
set host_tree [clock_nets_from hclk]
set other_clocks [without $clock_nets [concat $core_tree $sram_branch $channel_leaves $host_tree]]

# Older databases have no message channel leaf buffers, so only the SRAM branch must be there
if {[llength $sram_branch] == 0} { error "no clock nets driven by sram_clock_* cells" }

# Highlight groups 11, 1, 3, 12 and 4 are teal, yellow, magenta, pink and red
foreach inst $srams { gui::highlight_inst $inst 7 }
legend 0 "#00a0a0" "clk tree ([highlight $core_tree 11] nets)"
legend 1 yellow "SRAM branch, sram_clock_* ([highlight $sram_branch 1] nets)"
legend 2 magenta "channel leaves, channel_clock_* ([highlight $channel_leaves 3] nets)"
legend 3 pink "hclk tree ([highlight $host_tree 12] nets)"
legend 4 red "other clock nets ([highlight $other_clocks 4] nets)"
legend 5 "#6060ff" "SRAMs"
save_image -area $area -width 1600 $report_dir/clock_tree.png
