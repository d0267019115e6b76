source flow/load.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# CORE
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.6) > 0.01} {
  fail [format "core aspect %.3f, expected 1.6" $aspect]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
# Scan flip-flops, taps and repair add to the 54% that synthesis gave. Fillers are left out.
# The upper bound is 62% for a placement; the clock tree and its repair add more, so a routed
# database is checked against the bound that CHECK_UTILIZATION_MAX gives.
set utilization_max [expr {[info exists ::env(CHECK_UTILIZATION_MAX)] ? $::env(CHECK_UTILIZATION_MAX) : 62.0}]
if {$utilization < 54.0 || $utilization > $utilization_max} {
  fail [format "utilization %.1f%% outside 54%% to %.0f%%" $utilization $utilization_max]
}

# MACROS
set expected {}
for {set index 0} {$index < 8} {incr index} {
  dict set expected "quarter_line\[$index\].u_sram.u_macro" [expr {$index % 2 ? "R0" : "MY"}]
  dict set expected "half_line\[$index\].u_sram.u_macro" [expr {$index % 2 ? "R0" : "MY"}]
}
dict set expected {inset_line[0].u_sram.u_macro} MY
dict set expected {inset_line[1].u_sram.u_macro} R0
dict set expected radial_table.u_macro MY

set halo [expr {2 * $dbu}]
set macro_boxes {}
dict for {name orient} $expected {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    fail "no macro $name"
    continue
  }
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], expected $orient"
  }
  set box [$inst getBBox]
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[regexp {^(quarter_line|half_line\[[0-3]\])} $name] && [$core yMax] - [$box yMax] > 2160} {
    fail "$name is [um [expr {[$core yMax] - [$box yMax]}]] um below the north edge"
  }
  if {[string match {half_line\[[37]\]*} $name] && [$core xMax] - [$box xMax] > 54} {
    fail "$name is [um [expr {[$core xMax] - [$box xMax]}]] um from the east edge"
  }
}

# Keep-outs: no row and no cell within the halo of a macro
foreach entry $macro_boxes {
  lassign $entry name x0 y0 x1 y1
  set x0 [expr {$x0 - $halo + 1}]
  set y0 [expr {$y0 - $halo + 1}]
  set x1 [expr {$x1 + $halo - 1}]
  set y1 [expr {$y1 + $halo - 1}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {min([$box xMax], $x1) > max([$box xMin], $x0) && min([$box yMax], $y1) > max([$box yMin], $y0)} {
      fail "row [$row getName] enters the halo of $name"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {min([$box xMax], $x1) > max([$box xMin], $x0) && min([$box yMax], $y1) > max([$box yMin], $y0)} {
      fail "[$inst getName] sits in the halo of $name"
    }
  }
}

set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr mouths
  }
}
if {$mouths < 7} {
  fail "$mouths soft blockages at channel mouths, expected 7"
}

# PINS
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^(quarter|half|inset)_} $name]} {
    if {[$box xMin] != [$die xMin]} {
      fail "$name is not on the west edge"
    }
  } elseif {[regexp {^pixel_} $name]} {
    if {[$box xMax] != [$die xMax]} {
      fail "$name is not on the east edge"
    }
  } else {
    if {[$box yMin] != [$die yMin] || $x - [$die xMin] > 40 * $dbu || $layer ni {M3 M5}} {
      fail "$name is at ([um $x], [um $y]) on $layer, not within 40 um of the southwest corner on M3 or M5"
    }
  }
}
set clk [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] && [$bterm getSigType] ni {POWER GROUND}} {
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box yMin] == [$die yMin] && [$box xMin] < [$clk xMin]} {
      fail "[$bterm getName] lies between clk and the southwest corner"
    }
  }
}

# SCAN CHAINS
# Scan inputs and ports reached from a net through buffers only: the kit's BUFx cells and its
# HB delay cells, which the post-route hold pass puts on scan connections in place of BUFx2
# hold buffers (r24: traced through BUFx only, the check lost 3,580 flip-flops behind 15
# such cells)
proc downstream {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUFx|HB[0-9]xp)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chains $::env(FLOW_SCAN_CHAINS)
set lengths {}
set chained {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set next {}
    foreach item [downstream $net] {
      lassign $item kind object
      if {$kind eq "flop"} {
        lappend next $object
      } elseif {$object eq "scan_out\[$chain\]"} {
        set ended 1
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    incr length
    dict set chained [$flop getName] $chain
    if {[regexp {^u_(core|axi)_reset[./]} [$flop getName]]} {
      fail "chain $chain holds the reset synchronizer flip-flop [$flop getName]"
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain breaks after $length flip-flops before scan_out\[$chain\]"
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      fail "scan flip-flop [$inst getName] is in no chain"
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || double($longest) / $shortest > 1.05} {
  fail "chain lengths $shortest to $longest, more than 5% apart"
}

# LAYERS
if {$::env(FLOW_MIN_LAYER) ne "M2" || $::env(FLOW_MAX_LAYER) ne "M7"} {
  fail "signal layers $::env(FLOW_MIN_LAYER) to $::env(FLOW_MAX_LAYER), expected M2 to M7"
}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net has no straps on $layer"
    }
  }
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "$net has a block pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# VERDICT
puts [format "core %.1f x %.1f um, aspect %.3f, utilization %.1f%%" [um [$core dx]] [um [$core dy]] $aspect $utilization]
puts "scan: [llength $lengths] chains, $flops flip-flops, lengths $shortest to $longest"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "[llength $failures] failures"
  exit 1
}
puts "floorplan and scan checks passed"
