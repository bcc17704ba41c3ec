#!/usr/bin/env bash
# Sequential equivalence of the lane against the frozen RTL
#
# The lane of commit 1e23f2e is the frozen reference. Later lane changes restructure logic only (the merge
# compares and partner sums as carry-save levels ahead of prefix adders), with the same registers. This check reads
# both lanes with every register and port name kept, pairs equal names (equiv_make), proves each pair with
# equiv_simple and the registers that hold their own value with equiv_induct, and passes only when every pair is
# proven. The macros and the clock muxes are kit cells: the check pairs them by instance name and leaves them out of
# the induction, so their outputs are shared free inputs.
#
# Usage: scripts/lane_equiv.sh [GATE_DIR]
#   GATE_DIR  folder with the lane's RTL to check (default rtl/)
#   LANE_EQUIV_GOLD  the reference commit (default 1e23f2e)
#   LANE_EQUIV_DIR   work folder (default build/lane_equiv)

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "lane_equiv: $*"
  echo "LANE EQUIV: FAIL"
  exit 1
}

gate_dir=${1:-rtl}
gold_rev=${LANE_EQUIV_GOLD:-1e23f2e}
work=${LANE_EQUIV_DIR:-build/lane_equiv}
files="pkt_pkg.sv pkt_lane.sv pkt_slot.sv pkt_sram.sv pkt_clock_gate.sv pkt_clock_mux.sv pkt_sync.sv"

for tool in yosys git timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
[ -f "$cells" ] || fail "cell view $cells is missing"
[ -f "$macro" ] || fail "macro view $macro is missing"

# The reference lane from the repository's history
rm -rf "$work"
mkdir -p "$work/gold"
git cat-file -e "$gold_rev^{commit}" 2> /dev/null || fail "reference commit $gold_rev is not in this clone's history"
gold_files=""
gate_files=""
for f in $files; do
  git show "$gold_rev:rtl/$f" > "$work/gold/$f" || fail "rtl/$f is not in commit $gold_rev"
  [ -f "$gate_dir/$f" ] || fail "$gate_dir/$f is missing"
  gold_files="$gold_files $work/gold/$f"
  gate_files="$gate_files $gate_dir/$f"
done

cat > "$work/equiv.ys" << EOF
read_liberty -lib $cells
read_liberty -lib $macro
design -save libs
read_slang --top pkt_lane --ignore-assertions -D SYNTHESIS $gold_files
hierarchy -top pkt_lane
proc; flatten; opt_clean; memory -nomap; opt -fast
rename pkt_lane gold
design -stash gold
design -load libs
read_slang --top pkt_lane --ignore-assertions -D SYNTHESIS $gate_files
hierarchy -top pkt_lane
proc; flatten; opt_clean; memory -nomap; opt -fast
rename pkt_lane gate
design -stash gate
design -load libs
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -undef
equiv_induct -undef * t:RM_IHPSG13_2P_256x32_c2_bm_bist t:sg13g2_mux2_2 %u %d
equiv_status -assert
EOF

echo "lane_equiv: $gate_dir against the lane of commit $gold_rev"
timeout 1800 yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1
status=$?
[ $status -eq 124 ] && fail "yosys timed out after 1800 s"
summary=$(grep -E "Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$work/equiv.log" | tail -1)
[ -n "$summary" ] || fail "no equiv_status summary in $work/equiv.log (yosys status $status)"
echo "lane_equiv: equiv_status:$summary"
pairs=$(echo "$summary" | sed -E 's/.*Of those cells ([0-9]+) are proven.*/\1/')
[ "$pairs" -gt 1000 ] || fail "only $pairs pairs proven; the lanes' register names no longer match"
if [ $status -ne 0 ] || ! grep -q "Equivalence successfully proven!" "$work/equiv.log"; then
  grep "Unproven \$equiv" "$work/equiv.log" | sort -u | head -10
  fail "unproven pairs remain (yosys status $status, $work/equiv.log)"
fi
echo "LANE EQUIV: PASS"
