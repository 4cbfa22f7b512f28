#!/bin/bash
# Core clock switch simulation on the top's netlist with SDF
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "clock_switch: $*"
  echo "clock_switch: FAIL"
  exit 1
}

usage="usage: tests/clock_switch/netlist.sh ODB SPEF|placement ss|ff [SEED ...]"
[ $# -ge 3 ] || fail "$usage"
odb=$1
parasitics=$2
corner=$3
shift 3
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4)
fi
case $corner in
  ss) view=slow ;;
  ff) view=fast ;;
  *) fail "corner must be ss or ff, not $corner" ;;
esac
[ -f "$odb" ] || fail "no database $odb"
[ "$parasitics" = placement ] || [ -f "$parasitics" ] || fail "no parasitics $parasitics"
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# Take the quadrant's timing view from the same run unless QUADRANT_LIB names one
variant=$(basename "$(dirname "$odb")")
quadrant_lib=${QUADRANT_LIB:-build/flow/quadrant/results/asap7/quadrant/$variant/quadrant_$view.lib}
[ -f "$quadrant_lib" ] || fail "no quadrant Liberty $quadrant_lib (set QUADRANT_LIB)"

out=build/clock_switch_sdf/$corner
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# Cut the clock cone out of the top and write its SDF, one corner per session
echo "clock_switch: cutting the core clock cone out of $odb at $corner"
set +e
CONE_ODB=$odb CONE_PARASITICS=$parasitics CONE_CORNER=$corner CONE_QUADRANT_LIB=$quadrant_lib CONE_OUT=$out \
  timeout 1800 openroad -no_init -no_splash -exit -threads 3 tests/clock_switch/clock_cone.tcl 2>&1 |
  tee "$out/cone.log" | grep --line-buffered '^clock_switch:' | grep --line-buffered -v ': reading'
status=${PIPESTATUS[0]}
set -e
[ "$status" -eq 0 ] || fail "the cone session failed, see $out/cone.log"
for file in cone.v cone.sdf cone_cells.v cone_pins.svh; do
  [ -s "$out/$file" ] || fail "the cone session wrote no $file"
done
[ -f "$out/cone_faults.txt" ] || fail "the cone session wrote no fault list"
faults=$(wc -l < "$out/cone_faults.txt")

# Build the testbench with specify paths and wire delays
echo "clock_switch: building with Icarus"
timeout 600 iverilog -g2012 -gspecify -ginterconnect -Tmax -I "$out" -o "$out/sim.vvp" -s clock_switch_netlist_tb \
  tests/clock_switch/clock_switch_netlist_tb.sv "$out/cone.v" "$out/cone_cells.v" > "$out/build.log" 2>&1 ||
  fail "Icarus build failed, see $out/build.log"

# Run each seed. Any SDF message means a delay that did not land.
failed=0
for seed in "${seeds[@]}"; do
  log=$out/seed$seed.log
  echo "clock_switch: seed $seed"
  timeout 600 vvp -n "$out/sim.vvp" "+seed=$seed" "+sdf=$out/cone.sdf" > "$log" 2>&1 || true
  grep -E "^(ERROR|SDF)" "$log" | head -6 || true
  grep "^clock_switch:" "$log" || true
  if grep -q "^SDF" "$log"; then
    echo "clock_switch: seed $seed has SDF messages, see $log"
    failed=1
  fi
  if ! grep -q "^CLOCK_SWITCH PASS" "$log"; then
    grep "^CLOCK_SWITCH" "$log" || echo "clock_switch: seed $seed did not finish"
    failed=1
  fi
done

if [ "$faults" -gt 0 ]; then
  echo "clock_switch: $faults faults in the cone, see $out/cone_faults.txt"
  failed=1
fi
echo "clock_switch: $corner took $(($(date +%s) - start)) s"
if [ $failed -ne 0 ]; then
  echo "clock_switch: FAIL"
  exit 1
fi
echo "clock_switch: PASS"
