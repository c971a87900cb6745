# Pin placement: links west, corrected key on the notch, AHB and test south

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Pins in a row along one straight die edge, from the point start toward the point end.
# inward is the direction into the die (east, west, north or south). With no pitch they are spread over the segment.
proc place_pin_row {names layer inward start end {pitch {}}} {
    global pins tracks
    set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    lassign $start x_start y_start
    lassign $end x_end y_end
    set vertical [expr {$inward in {east west}}]
    set length [expr {$vertical ? $y_end - $y_start : $x_end - $x_start}]
    set direction [expr {$length < 0 ? -1 : 1}]
    set count [llength $names]
    if {$pitch eq ""} {
        set pitch [expr {abs($length) / $count}]
    }
    set track [expr {$vertical ? $tracks(y_pitch) : $tracks(x_pitch)}]
    if {$pitch < 2 * $track || $pitch * $count > abs($length) + 1e-6} {
        error "[lindex $names 0] and [expr {$count - 1}] more pins do not fit between $start and $end"
    }
    set half [expr {$pins(depth) / 2}]
    set offset [dict get {east 1 west -1 north 1 south -1} $inward]
    set index 0
    foreach name $names {
        set along [expr {($index + 0.5) * $pitch * $direction}]
        if {$vertical} {
            set y [expr {round(($y_start + $along) / $track) * $track}]
            set location [list [expr {$x_start + $offset * $half}] $y]
            set size [list $pins(depth) $width]
        } else {
            set x [expr {round(($x_start + $along) / $track) * $track}]
            set location [list $x [expr {$y_start + $offset * $half}]]
            set size [list $width $pins(depth)]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

proc edge_of {wrappers side} {
    set values {}
    foreach wrapper $wrappers {
        set box [[sram_of $wrapper] getBBox]
        lappend values [microns [$box $side]]
    }
    return $values
}

set die [[block] getDieArea]
set die_right [microns [$die xMax]]
lassign [notch_corner [[block] getDieAreaPolygon]] notch_x notch_y
set die_top [microns [$die yMax]]

# West edge of the south arm, up to the message column's keep-out
set west_top [expr {[tcl::mathfunc::min {*}[edge_of $macros(message) yMin]] - $macros(keepout)}]
set west_pins [port_names {rvl_out_valid rvl_out_ready rvl_out_data* syn_in_valid syn_in_ready syn_in_data* clk rst_n key_in_valid key_in_ready key_in_data*}]
place_pin_row $west_pins $pins(west_layer) east {0 0} [list 0 $west_top]

# South edge between the 512x32 pair and the posterior column
set south_start [expr {[tcl::mathfunc::max {*}[edge_of $macros(south_edge) xMax]] + $macros(keepout)}]
set south_end [expr {[tcl::mathfunc::min {*}[edge_of $macros(posterior) xMin]] - $macros(keepout)}]
set south_pins [port_names {scan_in* scan_out* scan_en test_mode hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}]
place_pin_row $south_pins $pins(south_layer) north [list $south_start 0] [list $south_end 0]

# The notch's two inner edges, starting at its corner
set key_bits [port_names key_out_data*]
set notch_vertical [concat [port_names {key_out_valid key_out_ready key_out_last}] [lrange $key_bits 0 15]]
set notch_horizontal [lrange $key_bits 16 end]
set start [expr {$notch_y + $macros(keepout)}]
place_pin_row $notch_vertical $pins(west_layer) west [list $notch_x $start] [list $notch_x $die_top] $pins(pitch)
set start [expr {$notch_x + $macros(keepout)}]
place_pin_row $notch_horizontal $pins(south_layer) south [list $start $notch_y] [list $die_right $notch_y] $pins(pitch)

# Every port has its pin
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}
