# SRAM list for the build, from the kit's SRAM folder less the withdrawn shapes

source [file join [file dirname [info script]] settings.tcl]

proc strip_comments {text} {
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text "" text
    return $text
}

proc read_source {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [strip_comments $text]
}

proc refuse_withdrawn {paths} {
    global withdrawn_macros
    set found {}
    foreach path $paths {
        set text [read_source $path]
        foreach name $withdrawn_macros {
            set line_number 0
            foreach line [split $text "\n"] {
                incr line_number
                if {[regexp "\\m${name}\\M" $line]} {
                    lappend found "$path:$line_number: $name"
                }
            }
        }
    }
    if {[llength $found]} {
        puts stderr "error: the withdrawn SRAM is still named:"
        foreach entry $found { puts stderr "  $entry" }
        exit 1
    }
}

# Kit macros
set available {}
foreach lef [lsort [glob -nocomplain $sram_dir/lef/RM_IHPSG13_*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn_macros} continue
    lappend available $name
}
if {![llength $available]} {
    puts stderr "error: no SRAM LEF found under $sram_dir/lef"
    exit 1
}

lassign $argv mode target
set sources [lrange $argv 2 end]

if {$mode eq "netlist"} {
    refuse_withdrawn [list $target]
    puts "no withdrawn SRAM in $target"
    exit 0
}
if {$mode ne "rtl" || ![llength $sources]} {
    puts stderr "usage: tclsh flow/macro_list.tcl rtl OUTPUT.tcl RTL_FILES... | netlist NETLIST.v"
    exit 2
}

refuse_withdrawn $sources

# Macros that the RTL instantiates
set used {}
foreach path $sources {
    foreach {match name} [regexp -all -inline {\m(RM_IHPSG13_\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(} [read_source $path]] {
        if {$name ni $used} { lappend used $name }
    }
}
set used [lsort $used]

set corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set lines [list "# Written by flow/macro_list.tcl from $sram_dir" "set macro_masters [list $used]"]
foreach name $used {
    if {$name ni $available} {
        puts stderr "error: $name is not in the kit's SRAM folder"
        exit 1
    }
    lappend lines "set macro_lef($name) $sram_dir/lef/$name.lef"
    foreach {role suffix} $corners {
        set lib $sram_dir/lib/${name}_$suffix.lib
        if {![file exists $lib]} {
            puts stderr "error: $lib is missing"
            exit 1
        }
        lappend lines "set macro_lib($name,$role) $lib"
    }
}

file mkdir [file dirname $target]
set channel [open $target w]
puts $channel [join $lines "\n"]
close $channel
puts "[llength $used] SRAM shapes in use of [llength $available] in the kit: $used"
