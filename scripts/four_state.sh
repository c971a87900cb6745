#!/bin/bash
# Four-state reset check on the RTL or on a layout database's netlist
# (scripts/four_state.sh rtl FILE...; scripts/four_state.sh netlist DATABASE)
set -uo pipefail
view=${1:-}
shift
threads=${CHECK_THREADS:-3}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

fail() {
    echo "four-state ($view): FAIL $*" >&2
    exit 1
}

for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
out=build/checks/four_state/$view
rm -rf $out
mkdir -p $out

case $view in
    rtl)
        [ $# -gt 0 ] || fail "no RTL files given"
        for file in "$@"; do [ -f "$file" ] || fail "no file $file"; done
        sources="$* $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        ;;
    netlist)
        database=${1:-build/flow/final.odb}
        command -v openroad > /dev/null || fail "openroad not found"
        [ -f "$database" ] || fail "no database $database"
        CHECK_ODB=$database CHECK_OUT=$out openroad -no_init -exit -threads $threads scripts/write_netlist.tcl \
            > $out/netlist.log 2>&1 || fail "no netlist from $database (see $out/netlist.log)"
        models=$(scripts/cell_models.sh build/checks/cells) || fail "no cell models"
        sources="$out/jaufen_ldpc.v $models"
        echo "four-state (netlist): $database"
        ;;
    *)
        fail "give rtl or netlist"
        ;;
esac

iverilog -g2012 -DFUNCTIONAL -o $out/four_state.vvp -s four_state_tb tb/four_state_tb.sv $sources $sram \
    > $out/compile.log 2>&1 || { grep -v 'sorry:' $out/compile.log | tail -20; fail "does not compile"; }
vvp -n $out/four_state.vvp > $out/four_state.log 2>&1
grep -E '^(ERROR|four_state|FOUR)' $out/four_state.log
[ "$(grep -E '^FOUR STATE (PASS|FAIL)' $out/four_state.log)" = "FOUR STATE PASS" ] || fail "see $out/four_state.log"
