# Cell count and area of a stage, SRAMs and fill apart
proc report_design {stage} {
    global report_dir
    set cells 0
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set channel [open $report_dir/${stage}_design.txt w]
    puts $channel "cells $cells"
    puts $channel [format "cell_area_um2 %.0f" $area]
    puts $channel "hold_buffers [hold_buffer_count]"
    close $channel
}

# Worst paths at one corner, as short excerpts
proc report_corner_paths {stage corner count} {
    global report_dir
    foreach {kind side} {setup max hold min} {
        report_checks -path_delay $side -corner $corner -group_path_count $count -sort_by_slack \
            -fields {slew cap fanout} > $report_dir/${stage}_${kind}_$corner.txt
    }
}

# Delay cells and buffers that hold repair inserted
proc hold_buffer_count {} {
    set count 0
    foreach inst [[block] getInsts] {
        if {[string match hold* [$inst getName]]} { incr count }
    }
    return $count
}
