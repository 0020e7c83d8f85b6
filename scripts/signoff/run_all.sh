#!/bin/bash
# A failed step does not stop the run, so that the summary lists every
# result; the exit status is non-zero when any step failed.
set -u
out=build/signoff
status=$out/status
mkdir -p "$status"
rm -f "$status"/*

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" >"$status/$name.log" 2>&1; then
        echo pass >"$status/$name.result"
    else
        echo "fail $?" >"$status/$name.result"
    fi
    echo "== $name: $(cat "$status/$name.result")"
}

step preeq_layout make preeq-gds preeq-views
step signoff_txs_preeq signoff run signoff/txs_preeq.toml -j 4 --out $out/txs_preeq
step shaper_layout make shaper-gds
step signoff_txs_shaper signoff run signoff/txs_shaper.toml -j 4 --out $out/txs_shaper
for check in slvt-share channel-widths ir-sum flat-timing port-slack clock-tree checks-sim \
             checks-layout-bad checks-timing-bad; do
    step "$check" make "$check"
done

python3 scripts/signoff/summary.py "$out" >"$out/summary.rst"
cat "$out/summary.rst"
! grep -q '^fail' "$status"/*.result
