#!/bin/bash
# trial synthesis at one tap count: scripts/count_cells.sh TAPS
set -euo pipefail
taps=$1
work=build/count_cells/taps_$taps
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
mkdir -p "$work"

sed "s/TAPS = [0-9]*/TAPS = $taps/" rtl/mds_pkg.sv > "$work/mds_pkg.sv"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/mds_pkg.sv#$work/mds_pkg.sv#")

cat > "$work/count.ys" <<SCRIPT
read_liberty -lib $library
read_liberty -lib $sram_library
read_slang $files
hierarchy -top mds
synth -top mds -flatten
dfflibmap -liberty $library
abc -liberty $library
opt_clean
stat -liberty $library
SCRIPT

TMPDIR=/tmp yosys -q -l "$work/count.log" "$work/count.ys" > /dev/null
grep -E "cells$|Chip area" "$work/count.log" | tail -2
