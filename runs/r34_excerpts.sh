#!/bin/bash
# Generator of runs/r34_excerpts.txt: copies lines from run r34's logs and reports.
R=/var/cache/nyons_fvu/r34
B=$R/nyons_fvu/build/nyons_fvu
O=/work/main/runs/r34_excerpts.txt
{
echo "Excerpts of run r34 (a clone of f75cca6 in an empty folder on a new build machine, built by"
echo "make final eco1 NUM_CORES=8 ROUTE_CORES=14, then pulled forward to ECO 2 at 83c3d3a and built by"
echo "make eco2 NUM_CORES=8 ROUTE_CORES=14 and signed off by make signoff NUM_CORES=8 ROUTE_CORES=14"
echo "SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record), copied from its logs and reports by runs/r34_excerpts.sh."
echo
echo "== stage times (make final eco1, make eco2-synth, make eco2, make signoff)"
grep -h ": [0-9]* s$\|inputs unchanged" $R/rebuild.log $R/eco2_synth_early.log $R/eco2_make.log $R/signoff_make.log
echo
echo "== the frozen design and ECO 1 against r33 (runs/r33_excerpts.txt)"
awk '/^== hold pass \(reports/{f=1;next} /^== /{f=0} f' /work/main/runs/r29_excerpts.txt | grep -v '^$' > /tmp/r34_r29_hold.txt
diff -q /tmp/r34_r29_hold.txt <(grep -v '^$' $B/reports/eco_hold.txt) > /dev/null \
  && echo "reports/eco_hold.txt: equal to r29's (and r33's)" || echo "reports/eco_hold.txt: differs from r29's"
awk '/^== flow final clock report/{f=1;next} /^== /{f=0} f' /work/main/runs/r29_excerpts.txt | grep -v '^$' > /tmp/r34_r29_clocks.txt
diff -q /tmp/r34_r29_clocks.txt <(sed -n 1,7p $B/reports/final_clocks.txt | grep -v '^$') > /dev/null \
  && echo "reports/final_clocks.txt, first lines: equal to r29's" || echo "reports/final_clocks.txt: differs from r29's"
awk '/^== ECO 1 edit/{f=1;next} /^== /{f=0} f' /work/main/runs/r33_excerpts.txt | grep -v '^$' > /tmp/r34_r33_eco1.txt
diff -q /tmp/r34_r33_eco1.txt <(grep -v "^eco1: added" $B/reports/eco1.txt; grep -c "^eco1: added" $B/reports/eco1.txt | sed 's/^/cells added: /') > /dev/null \
  && echo "reports/eco1.txt: equal to r33's" || echo "reports/eco1.txt: differs from r33's"
awk '/^== ECO 1 routed timing view/{f=1;next} /^== /{f=0} f' /work/main/runs/r33_excerpts.txt | grep -v '^$' > /tmp/r34_r33_view.txt
diff -q /tmp/r34_r33_view.txt <(grep -v '^$' $B/eco1/reports/timing_view/timing_view.txt) > /dev/null \
  && echo "eco1/reports/timing_view/timing_view.txt: equal to r33's" || echo "eco1/reports/timing_view/timing_view.txt: differs from r33's"
echo "-- reports/global_route_timing.txt"
sed -n 1,4p $B/reports/global_route_timing.txt
echo "-- routes"
grep -H "routing violations" $B/logs/detail_route.log $B/logs/eco_clock_route_*.log $B/logs/eco_route_*.log $B/logs/eco_hold_route_*.log $B/logs/eco1_route_*.log
grep -h "stopped by RSZ-0074" $R/rebuild.log
echo
echo "== ECO 2 edit (reports/eco2.txt, first line and removed cells)"
grep -v "^eco2: added" $B/reports/eco2.txt
grep -c "^eco2: added" $B/reports/eco2.txt | sed 's/^/cells added: /'
echo
echo "== ECO 2 route (logs/eco2_route_*.log)"
for f in $B/logs/eco2_route_*.log; do echo "-- $(basename $f)"; grep -h "nets to route\|DRT-1231\|routing violations" $f; grep -h "peak = " $f | tail -1; done
echo
echo "== ECO 2 routed timing view (eco2/reports/timing_view/timing_view.txt)"
cat $B/eco2/reports/timing_view/timing_view.txt 2>/dev/null || echo "(not made)"
echo
echo "== ECO 1 routed timing view (eco1/reports/timing_view/timing_view.txt)"
cat $B/eco1/reports/timing_view/timing_view.txt 2>/dev/null || echo "(not made)"
echo
echo "== sign-off of ECO 2 (signoff run signoff/nyons_fvu_eco2.toml, build/signoff.log): verdict lines"
grep -E '^(PASS|FAIL|N/A|ERROR) |^SIGNOFF|^ *note: (compared|survivor|the runs)|fail rule|^figures' $R/nyons_fvu/build/signoff.log
echo
echo "== own checks on ECO 2's final views (the tail of make signoff's output)"
sed -n '/^SIGNOFF/,$p' $R/signoff_make.log | grep -E 'check-|PASS|FAIL|Error|MISSED$|utilization|checks passed|macro channels'
echo
echo "== own checks on ECO 2's final views beside the sign-off (make -k own-checks NUM_CORES=2)"
grep -E '^check-[a-z0-9-]+: (PASS|FAIL)|utilization|^func slow' $R/own_checks_early.log
echo
echo "== macro inputs (runs/r29_macro_inputs.tcl, func at SS and at FF on ECO 2's final database)"
for c in SS FF; do echo "-- $c"; grep -E "macro input pins|^Startpoint|^Endpoint|slack \(" /var/cache/nyons_fvu/probe34/macro_$c.log; done
echo
echo "== make signoff: start (and end and exit status, once written)"
cat $R/signoff.start $R/signoff.end $R/signoff.rc 2>/dev/null; date -u
echo
echo "== hand-off of ECO 2 (make -j4 handoff NUM_CORES=8 ROUTE_CORES=14; its log's last lines)"
tail -n 8 $R/handoff_make.log
echo "-- start, end, exit status"
cat $R/handoff.start $R/handoff.end $R/handoff.rc
} > $O
wc -l $O
