#!/bin/bash
# Generator of runs/r28_excerpts.txt: copies lines from run r28's logs and reports.
R=/var/cache/nyons_fvu/r25
B=$R/nyons_fvu/build/nyons_fvu
O=/work/main/runs/r28_excerpts.txt
{
echo "Excerpts of run r28 (r25's clean build folder, its stages through detailed routing unchanged"
echo "by content, with the ECO and post-route hold pass of d719865 run again by make final), copied"
echo "from its logs and reports by runs/r28_excerpts.sh (grep and sed lines over the build folder)."
echo
echo "== make final at 2a9a75c, pulled to d719865 before the hold pass"
grep "inputs unchanged\|: [0-9]* s$\|rerouting\|spef_nets\|stopped by\|  eco" $R/final3.log
echo
echo "== the SS pass's first session (logs/eco_SS_stopped_1.log)"
grep "slew violations\|RSZ-0074\|stale global route" $B/logs/eco_SS_stopped_1.log | grep -v RSZ-0104
echo
echo "== the SS pass's second session (logs/eco_SS.log)"
grep "slew violations\|stale global route\|RSZ-0034\|RSZ-0038" $B/logs/eco_SS.log
echo
echo "== ECO pass reports (reports/eco_*.txt)"
for p in clock SS FF shift; do cat $B/reports/eco_$p.txt; done
echo
echo "== ECO routes (logs/eco_clock_route_*.log, logs/eco_route_*.log)"
for f in $B/logs/eco_clock_route_*.log $B/logs/eco_route_*.log; do echo "-- $(basename $f)"; grep -h "nets to route\|DRT-1231\|routing violations" $f; grep -h "peak = " $f | tail -1; done
echo
echo "== hold pass (reports/eco_hold.txt)"
cat $B/reports/eco_hold.txt
echo
echo "== routed timing view (make eco, reports/eco_view/timing_view.txt)"
cat $B/reports/eco_view/timing_view.txt 2>/dev/null || echo "(not made)"
echo
echo "== flow final clock report (reports/final_clocks.txt)"
sed -n 1,7p $B/reports/final_clocks.txt 2>/dev/null || echo "(not made)"
} > $O
wc -l $O
{
echo
echo "== record run (make signoff ... SIGNOFF_ARGS=--record, build/signoff.log): verdict lines"
grep -E '^(PASS|FAIL|N/A) |^SIGNOFF|fail rule' $R/nyons_fvu/build/signoff.log
echo
echo "== own checks after the record run (the tail of make signoff's output)"
grep -E 'check-|PASS|FAIL' $R/signoff28.log | grep -v '^signoff:' | tail -25
echo
echo "== check-v1 on the final DEF of r28 (make check-v1 V1_INPUT=build/nyons_fvu/final/6_final.def)"
cat /var/cache/nyons_fvu/work/s11/checkv1_r28.txt
echo
echo "== r28b: the hold pass of d9ffb15 on r28's ECO database (reports/eco_hold.txt, V1 lines; check-v1 on its routed DEF; its routed view)"
grep 'v1\|V1' /var/cache/nyons_fvu/work/s11/holdtest2/rep/eco_hold.txt
tail -1 /var/cache/nyons_fvu/work/s11/holdtest2/run.log
cat /var/cache/nyons_fvu/work/s11/holdtest2/view/timing_view.txt
} >> $O
wc -l $O
{
echo
echo "== figures that the record run wrote to its checkout's runs/signoff.csv (not committed as the record; r24's stays)"
cat $R/nyons_fvu/runs/signoff.csv
echo
echo "== DR-11 in the flow's final clock report (reports/final_clocks.txt, macro table)"
sed -n '/^macro  /,$p' $B/reports/final_clocks.txt
} >> $O
wc -l $O
