#!/bin/bash
# Generator of runs/r29_excerpts.txt: copies lines from run r29's logs and reports.
R=/var/cache/nyons_fvu/r25
B=$R/nyons_fvu/build/nyons_fvu
O=/work/main/runs/r29_excerpts.txt
{
echo "Excerpts of run r29 (r25's clean build folder: its stages through the ECO unchanged by content"
echo "from r28, the post-route hold pass of d9ffb15 and the final stage run again by make final),"
echo "copied from its logs and reports by runs/r29_excerpts.sh (grep and sed lines over the build folder)."
echo
echo "== make final NUM_CORES=8 ROUTE_CORES=14 at fe9d670"
cat $R/final29.log
echo
echo "== hold pass (reports/eco_hold.txt)"
cat $B/reports/eco_hold.txt
echo
echo "== hold pass route (logs/eco_hold_route_1.log; _2 is r25's)"
for f in $B/logs/eco_hold_route_1.log; do echo "-- $(basename $f)"; grep -h "nets to route\|DRT-1231\|routing violations" $f; grep -h "peak = " $f | tail -1; done
echo
echo "== routed timing view (make eco, reports/eco_view/timing_view.txt)"
cat $B/reports/eco_view/timing_view.txt 2>/dev/null || echo "(not made)"
echo
echo "== check-v1 on the final DEF (make check-v1 V1_INPUT=build/nyons_fvu/final/6_final.def, before the record run)"
cat /var/cache/nyons_fvu/work/s12/checkv1_r29.txt
echo
echo "== flow final clock report (reports/final_clocks.txt)"
sed -n 1,7p $B/reports/final_clocks.txt 2>/dev/null || echo "(not made)"
echo
echo "== record run (make signoff ... SIGNOFF_ARGS=--record, build/signoff.log): verdict lines"
grep -E '^(PASS|FAIL|N/A) |^SIGNOFF|fail rule' $R/nyons_fvu/build/signoff.log
echo
echo "== own checks after the record run (the tail of make signoff's output)"
grep -E 'check-|PASS|FAIL|Error|MISSED$|: met$|utilization|checks passed' $R/signoff29.log | grep -v '^signoff:' | sed -n '/^SIGNOFF/,$p'
echo
echo "== release run (signoff run signoff/nyons_fvu.toml -j 8 --release, checkout of 1a2d9ea): verdict lines"
grep -E '^(PASS|FAIL|N/A) |^SIGNOFF' $R/release29.log
echo
echo "== figures that the record run wrote to runs/signoff.csv"
cat $R/nyons_fvu/runs/signoff.csv
echo
echo "== DR-11 in the flow's final clock report (reports/final_clocks.txt, macro table)"
sed -n '/^macro  /,$p' $B/reports/final_clocks.txt
echo
echo "== macro inputs (runs/r29_macro_inputs.tcl, func at SS and at FF on the final database and extraction)"
for c in SS FF; do echo "-- $c"; grep -E "macro input pins|^Startpoint|^Endpoint|slack \(|u_macro/" /var/cache/nyons_fvu/work/s12/macro_$c.log; done
} > $O
wc -l $O
