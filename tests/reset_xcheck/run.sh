#!/usr/bin/env bash
# usage: tests/reset_xcheck/run.sh [rtl folder, default rtl]
set -euo pipefail

cd "$(dirname "$0")/../.."
rtl_dir=${1:-rtl}
out=build/reset_xcheck
mkdir -p "$out"

: "${PDK_ROOT:?PDK_ROOT is not set}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

files=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1] + "/", 1))
' "$rtl_dir")

# Icarus does not read all of the RTL's SystemVerilog, so the design is
# elaborated by the synthesis front end first and simulated without mapping.
# Kit cells and macros stay instances and take the kit's models.
cat > "$out/elaborate.ys" <<EOS
read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_slang $(echo $files) --top pim
hierarchy -top pim
proc
bwmuxmap
opt_clean
write_verilog -noattr $out/pim_elaborated.v
EOS
if ! TMPDIR=/tmp yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null; then
  grep -i 'error' "$out/elaborate.log" >&2 || true
  echo "FAIL reset_xcheck (elaboration)"
  exit 1
fi

# the kit models' specify blocks carry no function, and Icarus reports each
# path that it cannot take, so only the remaining messages are shown
status=0
iverilog -g2012 -gno-specify -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" \
  tests/reset_xcheck/reset_xcheck_tb.sv "$out/pim_elaborated.v" \
  "$cells/verilog/sg13g2_udp.v" "$cells/verilog/sg13g2_stdcell.v" \
  "$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  2> "$out/iverilog.log" || status=$?
grep -v 'ifnone with an edge-sensitive path' "$out/iverilog.log" >&2 || true
if [ "$status" -ne 0 ]; then
  echo "FAIL reset_xcheck (build)"
  exit "$status"
fi

vvp -n "$out/reset_xcheck.vvp" | tee "$out/reset_xcheck.log"
grep -q '^PASS reset_xcheck' "$out/reset_xcheck.log"
