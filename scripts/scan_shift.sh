#!/bin/bash
# Scan shift through all 16 chains of a layout database's netlist (scripts/scan_shift.sh DATABASE)
set -uo pipefail
database=${1:-build/flow/final.odb}
threads=${CHECK_THREADS:-3}
out=build/checks/scan_shift
report=${CHAIN_REPORT:-build/flow/reports/scan_chains.txt}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "scan-shift: FAIL $*" >&2
    exit 1
}

for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$report" ] || fail "no chain report $report"
rm -rf $out
mkdir -p $out

# Netlist and chains
CHECK_ODB=$database CHECK_OUT=$out CHECK_CHAINS=1 openroad -no_init -exit -threads $threads scripts/write_netlist.tcl \
    > $out/netlist.log 2>&1
status=$?
grep -E '^(FAIL|write_netlist)' $out/netlist.log
[ $status -eq 0 ] || fail "netlist or chains not written from $database (see $out/netlist.log)"

# Traced lengths against the flow's chain report
awk 'NR == FNR { traced[$1] = $2; next }
     $1 ~ /^[0-9]+$/ {
         listed++
         if (!($1 in traced)) { print "chain " $1 " is in the report but was not traced"; bad++ }
         else if (traced[$1] != $3) { print "chain " $1 ": " traced[$1] " flops traced, " $3 " in the report"; bad++ }
     }
     END { if (listed != length(traced)) { print listed " chains in the report, " length(traced) " traced"; bad++ }
           exit (bad > 0) }' $out/chains.txt $report || fail "chain lengths differ from $report"

# Simulation with the delayed-output cell models
models=$(scripts/cell_models.sh build/checks/cells) || fail "no cell models"
iverilog -g2012 -DFUNCTIONAL -o $out/scan_shift.vvp -s scan_shift_tb scripts/scan_shift_tb.sv $out/jaufen_ldpc.v $models \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $out/compile.log 2>&1 \
    || { grep -v 'sorry: ifnone' $out/compile.log | tail -20; fail "netlist does not compile"; }
vvp -n $out/scan_shift.vvp +chains=$out/chains.txt > $out/scan_shift.log 2>&1
grep -E '^(ERROR|FAIL|chain|SCAN)' $out/scan_shift.log | head -60
[ "$(grep -E '^SCAN SHIFT (PASS|FAIL)' $out/scan_shift.log)" = "SCAN SHIFT PASS" ] || fail "see $out/scan_shift.log"
echo "scan-shift: all chains shift through $database"
