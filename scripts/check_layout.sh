#!/bin/bash
# Layout checks that sign-off leaves to the project (scripts/check_layout.sh DATABASE GDS;
# CHECK_FLOW_DIR names another flow folder to search)
set -uo pipefail
database=${1:-build/flow/final.odb}
gds=${2:-build/flow/final.gds}
threads=${CHECK_THREADS:-3}
out=build/checks/layout
flow=${CHECK_FLOW_DIR:-build/flow}
outline=$flow/outline.txt
python=${PYTHON_EXE:-python3}

for tool in openroad $python; do
    if ! command -v $tool > /dev/null; then
        echo "check-layout: FAIL $tool not found" >&2
        exit 1
    fi
done
rm -rf $out
mkdir -p $out

failed=()
run_step() {
    local name=$1
    shift
    echo "== $name"
    "$@" > $out/$name.log 2>&1
    local status=$?
    grep -vE '^(\[INFO|OpenROAD [0-9]|Features included|This program is licensed|Components of this program)' $out/$name.log
    [ $status -eq 0 ] || failed+=("$name")
}

# The withdrawn SRAM, in every file of the flow's folder
# build/flow/bad holds damaged copies that the floorplan check's own failure tests read, some of
# them naming the withdrawn SRAM on purpose. It is left out, and said so.
withdrawn=$(echo 'source flow/settings.tcl; puts $withdrawn_macros' | tclsh)
if [ -z "$withdrawn" ]; then
    echo "check-layout: FAIL no withdrawn SRAM named in flow/settings.tcl" >&2
    exit 1
fi
[ -d $flow/bad ] && echo "note: $flow/bad left out of the search for $withdrawn"
databases=$( (echo "$database"; find $flow -path $flow/bad -prune -o -name '*.odb' -print) | sort -u)
layouts=$(find $flow -path $flow/bad -prune -o -name '*.gds' -print | sort | grep -vxF "$gds")

search_text() {
    local found
    found=$(find $flow -path $flow/bad -prune -o -type f ! -name '*.odb' ! -name '*.gds' -print0 |
        xargs -0 grep -laF "$withdrawn")
    local files
    files=$(find $flow -path $flow/bad -prune -o -type f ! -name '*.odb' ! -name '*.gds' -print | wc -l)
    if [ -n "$found" ]; then
        echo "FAIL $withdrawn named in:"
        echo "$found"
        return 1
    fi
    echo "ok   $files netlists, DEF, reports, logs and other files under $flow: no $withdrawn"
}

# Outline, utilization and databases
run_step database env CHECK_ODB="$database" CHECK_OUTLINE=$outline CHECK_SCAN_ODBS="$databases" \
    openroad -no_init -exit -threads $threads scripts/check_database.tcl
run_step files search_text

# TopMetal2 and the GDS cell names
run_step gds $python scripts/check_gds.py "$gds" $layouts --withdrawn "$withdrawn"

# Clocks, in a session a corner with the functional constraints
# Clock-path slew is judged in every mode whose SDC sets a clock-path limit.
grep -lE 'set_max_transition.*-clock_path' constraints/*.sdc > $out/slew_limits.txt ||
    echo "note: no SDC in constraints/ sets set_max_transition -clock_path, so clock-path slew is not checked"
for sdc in $( (echo constraints/jaufen_ldpc.func.sdc; cat $out/slew_limits.txt) | sort -u); do
    mode=$(basename $sdc .sdc)
    mode=${mode##*.}
    for corner in slow typ fast; do
        run_step clocks_${mode}_$corner env CHECK_ODB="$database" CHECK_CORNER=$corner CHECK_SDC=$sdc \
            CHECK_REPORT=$out/clocks_${mode}_$corner.txt openroad -no_init -exit -threads $threads scripts/check_clocks.tcl
    done
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "check-layout: FAIL in ${failed[*]} (logs in $out)" >&2
    exit 1
fi
echo "check-layout: passed on $database and $gds"
