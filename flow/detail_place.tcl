set timing 1
source flow/load.tcl

# PORT BUFFERS
# Ports are buffered only now, after the chains took the scan ports from their tie cells.
buffer_ports -inputs -outputs

# HIGH-FANOUT TREES
# repair_design buffers a net by slew, which on the scan enable (one load per flip-flop) gave
# a chain of buffers 3.7 ns long, and a fanout limit gave deep BUFx2 trees on data nets.
# Nets with more loads than the limit get a buffer tree by recursive bisection instead, a
# buffer for each cluster of loads at its centroid, before any other repair.
proc clusters {sinks size} {
  set done {}
  set work [list $sinks]
  while {[llength $work]} {
    set group [lindex $work 0]
    set work [lrange $work 1 end]
    if {[llength $group] <= $size} {
      lappend done $group
      continue
    }
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend work [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

proc buffer_tree {net size cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set stem [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set level 0
  set buffers 0
  while {[llength $sinks] > $size} {
    set next {}
    set index 0
    foreach group [clusters $sinks $size] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      set name "${stem}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set branch [odb::dbNet_create $block $name]
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
  puts "[$net getName]: $buffers buffers in $level levels"
}

# The limit is below 128 because in bist mode one term of each wrapper's test multiplexers
# drives all 128 or 256 data inputs of its macro.
set fanout_limit 100
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > $fanout_limit} {
    buffer_tree $net 24 BUFx4f_ASAP7_75t_L
  }
}
global_connect

# ELECTRICAL REPAIR
# repair_design leaves a constant net alone, and the flow holds test_mode, whose net reaches
# every clock gate's test enable and is judged for slew in every mode. It is freed for this
# repair only.
# Repair aims 20% under the slew limit, because routed wire loads a net more than the
# estimates do: on r12's 192 nets that missed the limit after routing, the extracted wire
# capacitance was 18% over the global route's estimate (median), and slew 17%.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SETUP REPAIR
# Hold waits for the clock tree.
# No optimize_mirroring after the last legalization: on this machine's OpenROAD it mirrors a
# different pair of cells from run to run with the same inputs and threads (r24's session:
# three clean placements, three variants, each two cells mirrored, every site and net the
# same), so that no later stage could repeat. Without it, two runs gave the same database
# byte for byte.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(FLOW_OUTPUT)
