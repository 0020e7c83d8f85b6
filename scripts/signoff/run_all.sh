#!/bin/bash
# A failed step does not stop the run, so that the summary lists every
# result; the exit status is non-zero when any step failed.
# The partition's sign-off runs beside the top's layout, and the top's views
# beside the top's sign-off, so that the machine's 15 cores stay busy without
# more than 16 threads at once. Both sign-off runs record their figures in
# runs/signoff.csv (--record), as the release run must.
# With SIGNOFF_RESUME=1 a run that was stopped goes on in the same build
# folder: steps that passed are kept, and make redoes only the stages whose
# inputs changed or that did not finish.
set -u
out=build/signoff
status=$out/status
mkdir -p "$status"
[ "${SIGNOFF_RESUME:-0}" = 1 ] || rm -f "$status"/*

step() {
    local name=$1
    shift
    if [ "${SIGNOFF_RESUME:-0}" = 1 ] && [ "$(cat "$status/$name.result" 2>/dev/null)" = pass ]; then
        echo "== $name: passed before the resume, kept"
        return
    fi
    echo "== $name: $* ($(date -u '+%Y-%m-%d %H:%M'))"
    if "$@" >"$status/$name.log" 2>&1; then
        echo pass >"$status/$name.result"
    else
        echo "fail $?" >"$status/$name.result"
    fi
    echo "== $name: $(cat "$status/$name.result") ($(date -u '+%Y-%m-%d %H:%M'))"
}

step preeq_layout make preeq-gds preeq-views
step signoff_txs_preeq signoff run signoff/txs_preeq.toml -j 3 --record --out $out/txs_preeq &
preeq_signoff=$!
step shaper_layout make shaper-gds
wait $preeq_signoff
step handoff make handoff &
handoff=$!
step signoff_txs_shaper signoff run signoff/txs_shaper.toml -j 11 --record --out $out/txs_shaper
wait $handoff
for check in slvt-share channel-widths ir-sum flat-timing port-slack clock-tree checks-sim \
             checks-layout-bad checks-timing-bad; do
    step "$check" make "$check"
done

python3 scripts/signoff/summary.py "$out" >"$out/summary.rst"
cat "$out/summary.rst"
! grep -q '^fail' "$status"/*.result
