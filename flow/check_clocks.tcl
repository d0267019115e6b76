set check check-clocks
# CLOCK INSERTION DELAY AND SKEW
# The requirements' clock limits, on the routed database with its extracted parasitics, in one
# mode (SIGNOFF_MODE) at one corner (CHECK_CORNER, slow or fast) per session: insertion delay
# is the latest arrival of a clock at a register or SRAM clock pin, counted from the clock
# port; skew is the latest arrival less the earliest, SRAM clock pins included. Clock gates are
# no sinks. A clock that reaches no sink, a missing view or an unread parasitics file fails.
set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)
set spef $::env(CHECK_SPEF)
set limits {clk {350 80} axi_clk {420 80} scan_clk {350 80}}

set corner_key [dict get {slow SS fast FF} $corner]
foreach lib $::env(FLOW_LIBS) {
  set lib [string map [list _SS_ _${corner_key}_] $lib]
  if {[catch {read_liberty $lib} message]} {
    puts "$check: FAIL, cannot read $lib: $message"
    exit 1
  }
}
source flow/check_load.tcl
if {![file isfile $spef]} {
  puts "$check: FAIL, no parasitics $spef"
  exit 1
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
  puts "$check: FAIL, cannot read the constraints: $message"
  exit 1
}
if {[catch {read_spef $spef} message]} {
  puts "$check: FAIL, cannot read $spef: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, which
# leaves every gated register of shift mode without an arrival. The gates are open in shift
# and their clock arc is the same with the enable free, so the hold is lifted for this count.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
sta::worst_slack_cmd max

# Arrivals of the rising edge of one clock at a pin, in ps, as {early late}, or {} if none
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name eq $clock} {
        dict set found $side [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    return {}
  }
  return [list [dict get $found min] [dict get $found max]]
}

set failed 0
set checked 0
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  if {![dict exists $limits $name]} {
    puts "$check: FAIL, no limit for clock $name"
    set failed 1
    continue
  }
  lassign [dict get $limits $name] max_insertion max_skew
  set early {}
  set late {}
  set macros 0
  set missing 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set times [arrival $pin $name]
    if {![llength $times]} {
      # A register of a generated clock is listed under its master too: it counts for the
      # clock that reaches it, and is missing only if no clock reaches it.
      set other 0
      foreach clock_other [get_clocks *] {
        if {[get_full_name $clock_other] ne $name && [llength [arrival $pin [get_full_name $clock_other]]]} {
          set other 1
        }
      }
      if {!$other} {
        incr missing
      }
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
    lappend early [lindex $times 0]
    lappend late [lindex $times 1]
  }
  if {![llength $late]} {
    puts "$check: FAIL, clock $name reaches no register in $mode at $corner"
    set failed 1
    continue
  }
  set first [tcl::mathfunc::min {*}$early]
  set last [tcl::mathfunc::max {*}$late]
  set skew [expr {$last - $first}]
  set verdict [expr {$last <= $max_insertion && $skew <= $max_skew && !$missing ? "met" : "MISSED"}]
  if {$verdict ne "met"} {
    set failed 1
  }
  incr checked
  puts [format "%s %s %s: %d sinks (%d SRAM), earliest %.1f, latest %.1f ps (limit %d), skew %.1f ps (limit %d), %d without arrival: %s" \
    $mode $corner $name [llength $late] $macros $first $last $max_insertion $skew $max_skew $missing $verdict]
}

if {!$checked} {
  puts "$check: FAIL, no clock checked in $mode at $corner"
  exit 1
}
if {$failed} {
  puts "$check: FAIL in $mode at $corner"
  exit 1
}
puts "$check: PASS in $mode at $corner"
