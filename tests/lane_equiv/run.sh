#!/usr/bin/env bash
# Equivalence of the lane against an earlier commit's lane
# Usage: tests/lane_equiv/run.sh [commit] [lane file]
# Proves with Yosys (equiv_make, equiv_simple, equiv_induct) that rtl/pid_lane.sv,
# or the lane file given, has the same registers and the same next-state and
# output functions as pid_lane.sv at the commit (default dde6739). Both read the
# same units. The SRAMs and the clock-gate cell are combinational stand-ins,
# identical on both sides, so that the solver can model them: the proof covers the
# lane's own logic, not the macros. Exits non-zero unless every point is proven.
set -euo pipefail
cd "$(dirname "$0")/../.."
commit=${1:-dde6739}
lane=$(realpath "${2:-rtl/pid_lane.sv}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

git show "$commit:rtl/pid_lane.sv" | sed 's/^module pid_lane #/module pid_lane_old #/' > "$work/old_lane.sv"
grep -q '^module pid_lane_old #' "$work/old_lane.sv"

# Stand-ins: each SRAM output is its data input crossed with its address
cat > "$work/cells.v" <<'CELLS'
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
module RM_IHPSG13_1P_512x64_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [8:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK,
  A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM);
  assign A_DOUT = A_DIN ^ {55'd0, A_ADDR};
endmodule
module RM_IHPSG13_2P_512x32_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [8:0] A_ADDR,
  input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK,
  A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [8:0] A_BIST_ADDR, input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM, input B_CLK, B_MEN, B_WEN, B_REN, input [8:0] B_ADDR, input [31:0] B_DIN,
  input B_DLY, output [31:0] B_DOUT, input [31:0] B_BM, input B_BIST_CLK, B_BIST_EN, B_BIST_MEN,
  B_BIST_WEN, B_BIST_REN, input [8:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM);
  assign A_DOUT = A_DIN ^ {23'd0, A_ADDR};
  assign B_DOUT = B_DIN ^ {23'd0, B_ADDR};
endmodule
CELLS

r=rtl
cat > "$work/equiv.ys" <<YS
read_slang --top pid_lane --top pid_lane_old $r/pid_pkg.sv $r/pid_clock_gate.sv $r/pid_sram_512x64.sv \
  $r/pid_sram_512x32_2p.sv $r/pid_log.sv $r/pid_accum_update.sv $lane $work/old_lane.sv $work/cells.v
proc
memory
chformal -remove
opt_clean
equiv_make pid_lane_old pid_lane equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
YS
if ! timeout 1800 yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null; then
  grep -E 'ERROR|unproven' "$work/equiv.log" | head -20
  echo "lane_equiv: FAIL against $commit"
  exit 1
fi
grep -E 'proven and|successfully proven' "$work/equiv.log"
echo "lane_equiv: PASS against $commit"
