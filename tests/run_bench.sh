#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build/models"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=${PERIOD_NS:-7.35}

runs=(
  "+test=workload"
  "+test=offset_15k"
  "+test=stall_over"
  "+test=missing_mark"
  "+test=backpressure +seed=3"
  "+test=reset_core"
  "+test=reset_apb"
  "+test=apb_regs"
  "+test=xtalk"
  "+test=freq_offsets"
  "+test=phase_wrap"
  "+test=sector_queue"
  # The sign-off's bench lists hold twelve runs, the most the sign-off command takes, so the envelope's
  # corner runs stand in this list alone.
  "+test=edge_rate_low"
  "+test=edge_rate_high"
  "+test=edge_rate_mixed"
)

# The kit's clock-gate model takes its delayed pins from a specify block, which Verilator drops, so a
# functional model of the same cell stands in for it here.
cat > "$build/models/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# BUILD
# The simulator command comes from VERILATOR, which the tool layer's make include may set.
simulator=${VERILATOR:-verilator}
start=$(date +%s%N)
$simulator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rdc_tb -DFUNCTIONAL --Mdir "$build/obj" -o rdc_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$build/models/sg13g2_slgcp_1.v" rtl/*.v tb/*.sv > "$build/build.log" 2>&1
status=$?
built=$(date +%s%N)
if [ $status -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "BUILD FAILED"
  exit 1
fi
echo "build $(( (built - start) / 1000000 )) ms"

# RUNS
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  begin=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/rdc_tb" $plusargs +period_ns=$period > "$log" 2>&1
  end=$(date +%s%N)
  milliseconds=$(( (end - begin) / 1000000 ))
  total=$((total + milliseconds))
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-24s %s %6d ms  %s\n" "$name" "$verdict" "$milliseconds" "$(grep '^FIGURE throughput\|^xtalk' "$log" | tr '\n' ' ')"
done
echo "runs $total ms in all"
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
