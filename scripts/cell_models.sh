#!/bin/bash
# Run-time copy of the kit's cell models, with a delay on every flop and latch output
# (scripts/cell_models.sh FOLDER; prints the paths to compile)
set -euo pipefail
folder=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$folder"

# Icarus evaluates the zero-delay clock tree buffers one after another, so a flop late in the tree
# would take the new Q of an earlier one. A 0.1 ns clock-to-Q keeps every capture on the old value.
sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #0.1 (\2, int_fwire_\3);/' \
    "$kit/sg13g2_stdcell.v" > "$folder/sg13g2_stdcell.v"
patched=$(grep -c 'buf #0.1 (Q,' "$folder/sg13g2_stdcell.v" || true)
sequential=$(grep -cE '^module sg13g2_(s?df|dl[hl])' "$kit/sg13g2_stdcell.v" || true)
if [ "$patched" -ne "$sequential" ] || [ "$sequential" -eq 0 ]; then
    echo "FAIL cell models: $patched delayed outputs for $sequential flop and latch cells" >&2
    exit 1
fi
echo "$kit/sg13g2_udp.v $folder/sg13g2_stdcell.v"
