#!/bin/bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

usage="usage: tests/scan_shift/run.sh LEVEL NETLIST [BLOCK_NETLIST ...]"
[ $# -ge 2 ] || fail "$usage"
level=$1
shift
case $level in
  quadrant) chains=2 ;;
  javelin) chains=9 ;;
  *) fail "unknown level $level" ;;
esac
sim=${SIM:-verilator}
out=build/sim_scripts/scan_shift/${level}_$sim
mkdir -p "$out"
for tool in openroad yosys verilator iverilog timeout stdbuf; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# Write the kit cell models
tests/scan_shift/netlist_cells.sh "$out/cells.v"

# Write each netlist and read its chain list
# A quadrant netlist under the top provides chains 2q and 2q+1 of every copy q.
# A chain headed by a rising-edge flop ahead of falling-edge flops shifts one
# stage fewer than it has flops; the list gives its stages in column 7. Every
# flop inverts, so the flop count gives the chain's polarity.
declare -A expected
declare -A flop_count
sources=()
number=0
for netlist in "$@"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
  list=$(dirname "$netlist")/scan_chains.txt
  [ -f "$list" ] || fail "no chain list $list"
  case $netlist in
    *.odb)
      verilog=$out/netlist$number.v
      echo "scan_shift: writing $netlist as Verilog"
      printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$verilog" > "$out/write$number.tcl"
      timeout 600 openroad -no_init -no_splash -exit -threads 1 "$out/write$number.tcl" > "$out/write$number.log" 2>&1 ||
        fail "openroad could not write $netlist, see $out/write$number.log"
      ;;
    *.v) verilog=$netlist ;;
    *) fail "$netlist is neither .odb nor .v" ;;
  esac
  module=$(grep -m1 -oE '^module [A-Za-z0-9_]+' "$verilog" | cut -d' ' -f2) || fail "no module in $verilog"
  while read -r chain stages flops; do
    if [ "$module" = quadrant ] && [ $level = javelin ]; then
      for copy in 0 1 2 3; do
        expected[$((2 * copy + chain))]=$stages
        flop_count[$((2 * copy + chain))]=$flops
      done
    else
      expected[$chain]=$stages
      flop_count[$chain]=$flops
    fi
  done < <(awk 'NR > 1 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ {print $1, ($7 ~ /^[0-9]+$/ ? $7 : $2), $2}' "$list")
  echo "scan_shift: $verilog holds $module, chains listed in $list"
  sources+=("$verilog")
  number=$((number + 1))
done

# The top's SRAMs take the testbench's model
sources+=(tb/models/fakeregfile_128x64.sv)

# Size the pattern from the longest listed chain
longest=0
for chain in $(seq 0 $((chains - 1))); do
  [ -n "${expected[$chain]:-}" ] || fail "chain $chain is missing from the chain lists"
  if [ "${expected[$chain]}" -gt $longest ]; then
    longest=${expected[$chain]}
  fi
done
cycles=$((2 * longest + 128))

# Build and run the testbench
# Verilator has two states, so an unknown shows here as bits that break the
# pattern. SIM=icarus runs four states but takes about an hour a quadrant.
start=$(date +%s)
echo "scan_shift: building $level with $sim"
case $sim in
  verilator)
    timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
      --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
      -Mdir "$out/obj" --top-module scan_shift_tb -GCHAINS=$chains \
      tests/scan_shift/scan_shift_tb.sv "${sources[@]}" "$out/cells.v" > "$out/build.log" 2>&1 ||
      fail "Verilator build failed, see $out/build.log"
    run=("$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7)
    ;;
  icarus)
    timeout 1800 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -P scan_shift_tb.CHAINS=$chains \
      tests/scan_shift/scan_shift_tb.sv "${sources[@]}" "$out/cells.v" > "$out/build.log" 2>&1 ||
      fail "Icarus build failed, see $out/build.log"
    run=(vvp -n "$out/scan_shift.vvp")
    ;;
  *) fail "unknown simulator $sim" ;;
esac
echo "scan_shift: shifting $cycles cycles"
timeout 7200 stdbuf -oL "${run[@]}" +cycles=$cycles 2>&1 | tee "$out/shift.log" | grep --line-buffered '^scan_shift:' || true
echo "scan_shift: build and shift took $(($(date +%s) - start)) s"

# Compare each chain with its list
failed=0
grep -q '^scan_shift: shift check passed$' "$out/shift.log" || failed=1
for chain in $(seq 0 $((chains - 1))); do
  length=$(sed -n "s/^scan_shift: chain $chain length \([0-9]*\)$/\1/p" "$out/shift.log")
  if [ -z "$length" ]; then
    echo "scan_shift: chain $chain has no measured length"
    failed=1
  elif [ "$length" -ne "${expected[$chain]}" ]; then
    echo "scan_shift: chain $chain shifts through $length stages, the list says ${expected[$chain]}"
    failed=1
  fi
  invert=$(sed -n "s/^scan_shift: chain $chain inverts \([01]\)$/\1/p" "$out/shift.log")
  if [ "$invert" != "$((flop_count[$chain] % 2))" ]; then
    echo "scan_shift: chain $chain inverts '$invert', which its ${flop_count[$chain]} flops do not give"
    failed=1
  fi
done
[ $failed -eq 0 ] || fail "see $out/shift.log"
echo "scan_shift: every chain matches its list"
echo "scan_shift: PASS"
