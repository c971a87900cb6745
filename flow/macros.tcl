# SRAM placement: two stacked columns of 512x64 pairs and the 512x32 pair on the south edge

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc place_sram {wrapper x y orientation} {
    set inst [sram_of $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Nets of a pair's SRAMs that carry more than a constant
proc live_nets {wrappers} {
    set nets {}
    foreach wrapper $wrappers {
        foreach iterm [[sram_of $wrapper] getITerms] {
            if {![$iterm isConnected] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $::synth(tie_cells)} {
                    set tied 1
                }
            }
            if {!$tied && [$net getName] ni $nets} { lappend nets [$net getName] }
        }
    }
    return [llength $nets]
}

# Channel between the pin edges of a pair. Every live net leaves through the channel's mouth on the
# horizontal layers, so the height is one track for each net, and a tenth more, at the capacity
# that the global router keeps on those layers, plus the two keep-outs.
proc channel_width {wrappers} {
    global macros routing row_height
    set nets [expr {max([live_nets $wrappers], $macros(planned_channel_nets)) * $macros(channel_margin)}]
    set free 0.0
    foreach layer $macros(channel_layers) {
        set free [expr {$free + 1.0 - [dict get $routing(adjustment) $layer]}]
    }
    set width [expr {$nets * $macros(channel_pitch) / $free + 2 * $macros(keepout)}]
    return [expr {ceil($width / $row_height - 1e-6) * $row_height}]
}

# A channel holds the logic at its pins (write registers, read data registers and the bank mux) and
# the wires that leave through its mouth. A partial blockage over the channel and the mouth keeps
# global placement to channel_density percent there, so that other logic stays out; place.tcl makes
# it soft after global placement, so that legalisation and repair buffers are free there.
proc block_channel {lower upper mouth} {
    global macros
    set bottom [[sram_of $lower] getBBox]
    set top [[sram_of $upper] getBBox]
    set x0 [$bottom xMin]
    set x1 [$bottom xMax]
    set depth [expr {int($macros(mouth_depth) * [[block] getDefUnits])}]
    if {$mouth eq "west"} { set x0 [expr {$x0 - $depth}] } else { set x1 [expr {$x1 + $depth}] }
    set blockage [odb::dbBlockage_create [block] $x0 [$bottom yMax] $x1 [$top yMin]]
    $blockage setMaxDensity $macros(channel_density)
}

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set sram_64 [[sram_of u_posterior_0] getMaster]
set width_64 [microns [$sram_64 getWidth]]
set height_64 [microns [$sram_64 getHeight]]

# Posterior column, east end of the south arm: pairs (0,1) and (2,3), pins facing their channel
set channel_low [channel_width {u_posterior_0 u_posterior_1}]
set channel_high [channel_width {u_posterior_2 u_posterior_3}]
set x [expr {$core_right - $width_64}]
set y $core_bottom
place_sram u_posterior_0 $x $y MX
set y [snap_up [expr {$y + $height_64 + $channel_low}] $core_bottom $row_height]
place_sram u_posterior_1 $x $y R0
set y [snap_up [expr {$y + $height_64 + $macros(pair_gap)}] $core_bottom $row_height]
place_sram u_posterior_2 $x $y MX
set y [snap_up [expr {$y + $height_64 + $channel_high}] $core_bottom $row_height]
place_sram u_posterior_3 $x $y R0
block_channel u_posterior_0 u_posterior_1 west
block_channel u_posterior_2 u_posterior_3 west
puts "posterior channels $channel_low and $channel_high um"

# Message column, west end of the north arm, flush with the north edge
# Each channel pairs one half of bank 0 with the same half of bank 1, so both DOUT rows meet at the bank mux.
set channel_high [channel_width {u_message_hi_0 u_message_hi_1}]
set channel_low [channel_width {u_message_lo_0 u_message_lo_1}]
set x $core_left
set y [expr {$core_top - $height_64}]
place_sram u_message_hi_0 $x $y R0
set y [expr {$y - $channel_high - $height_64}]
set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
place_sram u_message_hi_1 $x $y MX
set y [expr {$y - $macros(pair_gap) - $height_64}]
set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
place_sram u_message_lo_0 $x $y R0
set y [expr {$y - $channel_low - $height_64}]
set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
place_sram u_message_lo_1 $x $y MX
block_channel u_message_hi_1 u_message_hi_0 east
block_channel u_message_lo_1 u_message_lo_0 east
puts "message channels $channel_high and $channel_low um"

# Schedule and window state on the south edge, west half, pins facing north
set width_32 [microns [[[sram_of u_schedule] getMaster] getWidth]]
set x [expr {$core_left + $macros(south_offset)}]
foreach wrapper $macros(south_edge) {
    place_sram $wrapper $x $core_bottom MX
    set x [snap_up [expr {$x + $width_32 + $macros(south_gap)}] $core_left $site_width]
}

# Keep-outs: no rows within the halo of a macro
cut_rows -halo_width_x $macros(keepout) -halo_width_y $macros(keepout)
