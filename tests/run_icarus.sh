#!/bin/bash
set -uo pipefail
bench=$1
rtl=$2
out=$3
shift 3
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
here=$(dirname "$0")

fail() {
  echo "FAIL $bench: $*"
  exit 1
}

for tool in iverilog vvp timeout python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
sources=("$rtl"/*.sv)
[ -f "${sources[0]}" ] || fail "no RTL in $rtl"

# kit cells that the RTL instantiates, modelled from their Liberty function
# rather than from the kit's Verilog, whose timing-check nets some Icarus
# releases leave floating
mkdir -p "$out"
cells=$(grep -ohE "\b\w+_ASAP7_75t_(R|L|SL)\b" "${sources[@]}" | sort -u)
[ -n "$cells" ] || fail "no kit cell found in $rtl"
python3 scripts/scan_shift/cell_models.py --platform "$platform" --output "$out/cells.sv" $cells >"$out/cells.log" 2>&1 ||
  fail "no cell models, see $out/cells.log"

timeout 300 iverilog -g2012 -o "$out/$bench.vvp" -s ${bench}_tb \
  "$here/$bench/${bench}_tb.sv" "$out/cells.sv" "${sources[@]}" models/fakeram7_64x28.sv >"$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -iE "error" "$out/compile.log" | head -20
  fail "iverilog stopped with status $status, see $out/compile.log"
fi

timeout 600 vvp -n "$out/$bench.vvp" "$@" >"$out/sim.log" 2>&1
status=$?
grep -E "^(FAIL|$bench)" "$out/sim.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $out/sim.log"
grep -q "^$bench: 1 passed, 0 failed$" "$out/sim.log" || fail "no passing verdict in $out/sim.log"
