# Utilization over the L's core, and the withdrawn SRAM in every database of the build
# (openroad -no_init -exit scripts/check_database.tcl; CHECK_ODB, CHECK_OUTLINE, CHECK_SCAN_ODBS)
source flow/settings.tcl
set database $::env(CHECK_ODB)
set outline_file $::env(CHECK_OUTLINE)
set scanned $::env(CHECK_SCAN_ODBS)

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}

proc open_database {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
        error "$path holds no design"
    }
    return $db
}

proc microns {block value} {
    return [expr {double($value) / [$block getDefUnits]}]
}

# Corners of a polygon in microns, with points on a straight run dropped
proc polygon_corners {block polygon} {
    set vector [$polygon getPoints]
    set points {}
    for {set index 0} {$index < [odb::Points_size $vector]} {incr index} {
        set point [odb::Points_get $vector $index]
        set corner [list [microns $block [$point x]] [microns $block [$point y]]]
        if {$corner ne [lindex $points end] && $corner ne [lindex $points 0]} { lappend points $corner }
    }
    set corners {}
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points [expr {($index - 1 + $count) % $count}]] x_before y_before
        lassign [lindex $points $index] x y
        lassign [lindex $points [expr {($index + 1) % $count}]] x_after y_after
        if {($x_before == $x && $x == $x_after) || ($y_before == $y && $y == $y_after)} continue
        lappend corners [list $x $y]
    }
    return $corners
}

# Shoelace area of a list of corners
proc polygon_area {corners} {
    set twice 0.0
    set count [llength $corners]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $corners $index] x0 y0
        lassign [lindex $corners [expr {($index + 1) % $count}]] x1 y1
        set twice [expr {$twice + $x0 * $y1 - $x1 * $y0}]
    }
    return [expr {abs($twice) / 2}]
}

proc same_corners {a b} {
    if {[llength $a] != [llength $b]} { return 0 }
    foreach point $b {
        set matched 0
        foreach other $a {
            if {abs([lindex $point 0] - [lindex $other 0]) < 0.001 && abs([lindex $point 1] - [lindex $other 1]) < 0.001} { set matched 1 }
        }
        if {!$matched} { return 0 }
    }
    return 1
}

# Core against the recorded L, and utilization: standard cells and macros over the L, fill and
# decap left out
proc check_outline {database outline_file} {
    foreach path [list $database $outline_file] {
        if {![file exists $path]} {
            fail "missing $path"
            return
        }
    }

    # Recorded outline
    set channel [open $outline_file]
    set recorded {}
    foreach line [split [string trim [read $channel]] "\n"] {
        dict set recorded [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    foreach key {core_polygon core_area_um2} {
        if {![dict exists $recorded $key]} {
            fail "$outline_file has no $key"
            return
        }
    }
    set recorded_corners {}
    foreach {x y} [dict get $recorded core_polygon] { lappend recorded_corners [list $x $y] }

    # Core of the database against the recorded L
    set db [open_database $database]
    set block [[$db getChip] getBlock]
    set core_corners [polygon_corners $block [$block getCoreAreaPolygon]]
    set core_area [polygon_area $core_corners]
    if {[llength $core_corners] != 6} {
        fail "the core of $database is not an L: [join $core_corners]"
    } elseif {![same_corners $core_corners $recorded_corners]} {
        fail "the core [join $core_corners] differs from the recorded [join $recorded_corners]"
    } elseif {abs($core_area - [dict get $recorded core_area_um2]) > 1.0} {
        fail [format "core area %.1f um2, recorded %s um2" $core_area [dict get $recorded core_area_um2]]
    } else {
        pass [format "core is the recorded L, %.1f um2 (%s)" $core_area [join $core_corners]]
    }

    # Utilization
    set cell_area 0.0
    set macro_area 0.0
    set cell_count 0
    set macro_count 0
    set fill 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macro_count
        } elseif {[$master getType] eq "CORE_SPACER"} {
            incr fill
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
    }
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    puts [format "utilization %.4f: %d cells %.1f um2, %d macros %.1f um2, over the L core %.1f um2 (%d fill and decap cells left out)" \
        $utilization $cell_count $cell_area $macro_count $macro_area $core_area $fill]
    if {$utilization <= 0 || $utilization >= 1} {
        fail [format "utilization %.4f is not a fraction of the core" $utilization]
    }
    odb::dbDatabase_destroy $db
}
check_outline $database $outline_file

# Withdrawn SRAM in every database: library masters and instances
foreach path $scanned {
    if {[catch {open_database $path} db]} {
        fail "cannot read $path: $db"
        continue
    }
    set found {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getName] in $withdrawn_macros} { lappend found "master [$master getName] in [$lib getName]" }
        }
    }
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[[$inst getMaster] getName] in $withdrawn_macros} { lappend found "instance [$inst getName]" }
    }
    if {[llength $found]} {
        fail "$path holds the withdrawn SRAM: [lrange $found 0 4]"
    } else {
        pass "$path: no $withdrawn_macros among its masters and instances"
    }
    odb::dbDatabase_destroy $db
}

if {$failures} {
    puts "check_database: $failures failed"
    exit 1
}
puts "check_database: passed"
