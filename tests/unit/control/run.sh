#!/usr/bin/env bash
# Usage: tests/unit/control/run.sh [--rtl DIR] [--build DIR] [BENCH ...]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
rtl=$root/rtl
build=$root/build/unit_control
benches=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) benches+=("$1"); shift ;;
  esac
done
if [ ${#benches[@]} -eq 0 ]; then
  benches=(lane_reset bus_hold bridge_reset)
fi
mkdir -p "$build/models"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's clock-gate model takes its delayed pins from a specify block, which the simulator drops.
cat > "$build/models/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# CLOCK GRADES
# bus_hold and bridge_reset run once at each speed grade's clk half-period (7.35 ns and 6.66 ns periods, pclk at
# 20 ns in both). lane_reset has one clock and no crossing, so another period would only rescale its time, and it
# runs at the period it states.
grade_half_periods=(3.675 3.33)

simulator=${VERILATOR:-verilator}
passed=0
failed=0
for bench in "${benches[@]}"; do
  case $bench in
    lane_reset) sources=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
                         "$build/models/sg13g2_slgcp_1.v" -y "$rtl")
                half_periods=(own) ;;
    bus_hold | bridge_reset) sources=(-y "$rtl")
                half_periods=("${grade_half_periods[@]}") ;;
    *) echo "unknown bench $bench"; failed=$((failed + 1)); continue ;;
  esac

  for half_period in "${half_periods[@]}"; do
    if [ "$half_period" = own ]; then
      name=$bench
      work=$build/$bench
      options=()
    else
      name="$bench at clk half-period $half_period ns"
      work=$build/$bench/$half_period
      options=("-GCLK_HALF_PERIOD=$half_period")
    fi
    rm -rf "$work"
    mkdir -p "$work"
    if ! $simulator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module "tb_$bench" \
        "${options[@]}" --Mdir "$work/obj" -o sim "${sources[@]}" "$here/tb_$bench.sv" > "$work/build.log" 2>&1; then
      tail -20 "$work/build.log"
      echo "FAIL $name: build failed"
      failed=$((failed + 1))
      continue
    fi
    timeout 600 "$work/obj/sim" > "$work/run.log" 2>&1
    grep -v '^- ' "$work/run.log" | grep -v '^$' | tail -12
    if [ "$half_period" != own ]; then
      period=$(awk -v half="$half_period" 'BEGIN { printf "%.3f", 2 * half }')
      if ! grep -qx "clk period $period ns" "$work/run.log"; then
        echo "FAIL $name: the bench did not report a clk period of $period ns"
        failed=$((failed + 1))
        continue
      fi
    fi
    if [ "$(grep -v '^- ' "$work/run.log" | grep -v '^$' | tail -1)" = "PASS" ]; then
      echo "PASS $name"
      passed=$((passed + 1))
    else
      echo "FAIL $name"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
