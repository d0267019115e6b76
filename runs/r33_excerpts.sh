#!/bin/bash
# Generator of runs/r33_excerpts.txt: copies lines from run r33's logs and reports.
R=/var/cache/nyons_fvu/r33
B=$R/nyons_fvu/build/nyons_fvu
O=/work/main/runs/r33_excerpts.txt
{
echo "Excerpts of run r33 (a clone of 026f43e in an empty folder on the new build machine, built by"
echo "make final NUM_CORES=8 ROUTE_CORES=14, then pulled forward to ECO 1 and built and signed off by"
echo "make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record), copied from its"
echo "logs and reports by runs/r33_excerpts.sh."
echo
echo "== stage times (make final, then make signoff)"
grep -h ": [0-9]* s$\|inputs unchanged" $R/make_final.log $R/signoff_make.log
echo
echo "== the frozen design against r29 (runs/r29_excerpts.txt)"
awk '/^== hold pass \(reports/{f=1;next} /^== /{f=0} f' /work/main/runs/r29_excerpts.txt | grep -v '^$' > /tmp/r33_r29_hold.txt
diff -q /tmp/r33_r29_hold.txt <(grep -v '^$' $B/reports/eco_hold.txt) > /dev/null \
  && echo "reports/eco_hold.txt: equal to r29's" || echo "reports/eco_hold.txt: differs from r29's"
awk '/^== flow final clock report/{f=1;next} /^== /{f=0} f' /work/main/runs/r29_excerpts.txt | grep -v '^$' > /tmp/r33_r29_clocks.txt
diff -q /tmp/r33_r29_clocks.txt <(sed -n 1,7p $B/reports/final_clocks.txt | grep -v '^$') > /dev/null \
  && echo "reports/final_clocks.txt, first lines: equal to r29's" || echo "reports/final_clocks.txt: differs from r29's"
echo "-- reports/global_route_timing.txt"
sed -n 1,4p $B/reports/global_route_timing.txt
echo "-- routes"
grep -H "routing violations" $B/logs/detail_route.log $B/logs/eco_clock_route_*.log $B/logs/eco_route_*.log $B/logs/eco_hold_route_*.log
grep -h "stopped by RSZ-0074" $R/make_final.log
head -1 $B/reports/eco_FF.txt
echo
echo "== ECO 1 edit (reports/eco1.txt, first line and removed cells)"
grep -v "^eco1: added" $B/reports/eco1.txt
grep -c "^eco1: added" $B/reports/eco1.txt | sed 's/^/cells added: /'
echo
echo "== ECO 1 route (logs/eco1_route_*.log)"
for f in $B/logs/eco1_route_*.log; do echo "-- $(basename $f)"; grep -h "nets to route\|DRT-1231\|routing violations" $f; grep -h "peak = " $f | tail -1; done
echo
echo "== ECO 1 final timing (eco1/reports/final_timing.txt, first lines)"
sed -n 1,4p $B/eco1/reports/final_timing.txt
echo
echo "== ECO 1 routed timing view (eco1/reports/timing_view/timing_view.txt)"
cat $B/eco1/reports/timing_view/timing_view.txt 2>/dev/null || echo "(not made)"
echo
echo "== the frozen design's routed timing view (make timing-view on final/6_final.odb and its"
echo "== extraction, VIEW_OUT=build/nyons_fvu/reports/timing_view_base, run after make signoff)"
cat $B/reports/timing_view_base/timing_view.txt 2>/dev/null || echo "(not made)"
echo
echo "== sign-off of ECO 1 (signoff run signoff/nyons_fvu_eco1.toml, build/signoff.log): verdict lines"
grep -E '^(PASS|FAIL|N/A) |^SIGNOFF|^ *note: (compared|survivor)|fail rule|^figures' $R/nyons_fvu/build/signoff.log
echo
echo "== own checks on ECO 1's final views (the tail of make signoff's output)"
sed -n '/^SIGNOFF/,$p' $R/signoff_make.log | grep -E 'check-|PASS|FAIL|Error|MISSED$|utilization|checks passed|macro channels'
echo
echo "== make signoff: start, end, exit status"
cat $R/signoff.start $R/signoff.end $R/signoff.rc
echo
echo "== lock (signoff run signoff/nyons_fvu_eco1.toml --only lock --out build/signoff_lock, run after"
echo "== make signoff with the locked limits copied beside the clone; build/signoff_lock/report.json)"
$PYTHON_EXE -c "
import json, sys
d = json.load(open(sys.argv[1]))
print('verdict', d['verdict'])
for item in d['checks']['lock']['items']:
    print('lock', item['name'], item['status'], item['text'])
" $R/nyons_fvu/build/signoff_lock/report.json
echo
echo "== the frozen design's configuration with only scan_en held (signoff run signoff/nyons_fvu.toml"
echo "== --only equiv,rtl -j 3, a clone of 0454538 with that change, on r33's build folder)"
grep -E '^(PASS|FAIL|N/A) |^SIGNOFF|^ *note: compared' /var/cache/nyons_fvu/base_eq/run.log 2>/dev/null || echo "(not run)"
echo
echo "== macro inputs (runs/r29_macro_inputs.tcl, func at SS and at FF on ECO 1's final database"
echo "== and extraction)"
for c in SS FF; do echo "-- $c"; grep -E "macro input pins|^Startpoint|^Endpoint|slack \(|u_macro/" /var/cache/nyons_fvu/probe/macro_$c.log; done
echo
echo "== hand-off of ECO 1 (make -j4 handoff NUM_CORES=8 ROUTE_CORES=14; its log's last lines)"
tail -n 8 $R/handoff_make.log
echo "-- start, end, exit status"
cat $R/handoff.start $R/handoff.end $R/handoff.rc
echo
echo "== release run (signoff run signoff/nyons_fvu_eco1.toml -j 12 --release"
echo "== --out build/signoff_release/nyons_fvu_eco1, a checkout of d941d45): verdict lines"
grep -E '^(PASS|FAIL|N/A) |^SIGNOFF|fail rule' $R/release.log 2>/dev/null || echo "(not run)"
echo "-- start, end, exit status"
cat $R/release.start $R/release.end $R/release.rc 2>/dev/null
} > $O
wc -l $O
