# ECO on the final database of the first sign-off pass: the scan port buffers
# and their nets lose the brackets in their names, which flow/scan.tcl now
# leaves out. Nothing is moved or rerouted.
source flow/lib.tcl
load_stage final

set renamed 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(input|output)_scan_(in|out)\[(\d+)\]$} $name -> side port bit]} {
        $inst rename ${side}_scan_${port}_$bit
        incr renamed
    }
}
foreach net [[block] getNets] {
    set name [$net getName]
    if {[regexp {^(input|output)_net_scan_(in|out)\[(\d+)\]$} $name -> side port bit]} {
        $net rename ${side}_net_scan_${port}_$bit
        incr renamed
    }
}
puts "renamed $renamed scan port buffers and nets"
if {$renamed == 0} {
    error "no scan port buffer or net with brackets found"
}

write_def $build_dir/final.def
save_stage final
