source flow/corners.tcl
source flow/clock_report.tcl
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement

# CLOCK SINKS
# The SRAM clock pins leave the clock net here, so that the tree builder does not give them a
# tree of their own, which would clock them far ahead of the flip-flops around them. They
# join the built tree at the end. Flip-flops and clock-gate inputs stay on the net.
set port [$block findBTerm clk]
set clock_net [$port getNet]
set macro_clock_pins {}
set gate_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "clock sinks: [llength [$clock_net getITerms]] on the net, [llength $gate_clock_pins] clock gates,\
  [llength $macro_clock_pins] macros"

# CELL PLACEMENT ON THE ROW GRID
# Centre of the cell at (x, y), in database units; detailed placement legalizes it later.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc place_centre {inst x y} {
  global core site_width row_height
  set master [$inst getMaster]
  set x0 [expr {$x - [$master getWidth] / 2}]
  set y0 [expr {$y - [$master getHeight] / 2}]
  set x0 [expr {[$core xMin] + round(($x0 - [$core xMin]) / double($site_width)) * $site_width}]
  set y0 [expr {[$core yMin] + round(($y0 - [$core yMin]) / double($row_height)) * $row_height}]
  set x0 [expr {max([$core xMin], min($x0, [$core xMax] - [$master getWidth]))}]
  set y0 [expr {max([$core yMin], min($y0, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
}

# CLOCK GATES
# The RTL's ICGx1 takes about 110 ps to drive its own tree at the slow corner. Each gate
# becomes an SLVT ICGx4 (same pins and function) before its tree is built.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach iterm $gate_clock_pins {
  [$iterm getInst] swapMaster $gate_master
}

# The placer left gates 30 to 100 um from the flip-flops they clock, and a gate's tree then
# began with a long wire (157 ps below one gate at the slow corner). Each gate moves to the
# centroid of its flip-flops, and so into their tile.
foreach iterm $gate_clock_pins {
  set gate [$iterm getInst]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    place_centre $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

# TRUNK AND H-TREE
# The clock enters at the southwest corner. A buffered trunk runs from the pin to the core's
# centre: a small buffer at the pin, which the port's driver can switch, then a BUFx16f every
# 80 um. From the centre an H-tree of five levels, cut alternately across x and y, reaches
# the centres of 32 tiles (8 columns, 4 rows), where each tile's driver feeds that tile's
# register tree, clock gates and macros. Every path through the H-tree has the same length.
# The clock buffers are SLVT: at the slow corner a BUFx16f drives 20 fF in 24 ps (LVT 29 ps),
# and a BUFx24 takes 32 ps at any load below 23 fF. Unbuffered, the 240 um of wire from the
# pin to the stock tree's root cost 235 ps of insertion delay.
set trunk_spacing [expr {80 * $dbu}]
set tree_cell BUFx16f_ASAP7_75t_SL
proc clock_buffer {name cell input x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_centre $buffer $x $y
  return $output
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 + 2 * $row_height}]
set length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set stages [expr {int(ceil($length / double($trunk_spacing)))}]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set f [expr {$stage / double($stages)}]
  set net [clock_buffer clk_trunk_$stage [expr {$stage == 0 ? "BUFx6f_ASAP7_75t_SL" : $tree_cell}] $net \
    [expr {round($pin_x + $f * ($centre_x - $pin_x))}] [expr {round($pin_y + $f * ($centre_y - $pin_y))}]]
}
puts [format "trunk: %d buffers over %.0f um" $stages [expr {$length / double($dbu)}]]

set columns 8
set rows 4
set tile_w [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set tile_h [expr {([$core yMax] - [$core yMin]) / double($rows)}]
# Level by level: each node is {net x y}, and cuts alternate x, y, x, y, x
set nodes [list [list [clock_buffer clk_htree_0 $tree_cell $net $centre_x $centre_y] $centre_x $centre_y]]
set offsets [list [list [expr {2 * $tile_w}] 0] [list 0 $tile_h] [list $tile_w 0] [list 0 [expr {$tile_h / 2}]] \
  [list [expr {$tile_w / 2}] 0]]
set level 0
foreach offset $offsets {
  incr level
  lassign $offset dx dy
  set next {}
  set index 0
  foreach node $nodes {
    lassign $node net x y
    foreach sign {-1 1} {
      set cx [expr {round($x + $sign * $dx)}]
      set cy [expr {round($y + $sign * $dy)}]
      lappend next [list [clock_buffer clk_htree_${level}_$index $tree_cell $net $cx $cy] $cx $cy]
      incr index
    }
  }
  set nodes $next
}

# TILES
# Each flip-flop and clock gate joins the tile it lies in. The gates wait on the net in front
# of their tile's driver while the trees are built, and join the driver's net afterwards.
set tile_nets {}
foreach node $nodes {
  lassign $node net x y
  set column [expr {int(($x - [$core xMin]) / $tile_w)}]
  set row [expr {int(($y - [$core yMin]) / $tile_h)}]
  dict set tile_nets $column,$row $net
}
proc tile_of {iterm} {
  global core tile_w tile_h columns rows
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_w)))}]
  set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_h)))}]
  return $column,$row
}
set gate_tile {}
foreach iterm $sinks {
  set tile [tile_of $iterm]
  set net [dict get $tile_nets $tile]
  if {[lsearch -exact $gate_clock_pins $iterm] >= 0} {
    dict set gate_tile $iterm $tile
    set driver_input [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    $iterm connect $driver_input
  } else {
    $iterm connect $net
  }
}
set used_tiles {}
dict for {tile net} $tile_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set gates [llength [lsearch -all -exact [dict values $gate_tile] $tile]]
  puts "tile $tile: $loads flip-flops, $gates clock gates"
  if {$loads} {
    lappend used_tiles $tile
  } elseif {!$gates} {
    set driver [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
global_connect
detailed_placement

# REGISTER AND GATED TREES
# The builder makes a tree below each tile's driver and below each clock gate. Built without
# non-default rules, so that repair after the tree cannot stop on ODB-0445. The builder reads
# the list of nets as plain names, so the gated nets, whose names hold escaped brackets, are
# renamed first.
set tree_nets {}
foreach tile $used_tiles {
  lappend tree_nets [[dict get $tile_nets $tile] getName]
}
foreach iterm $gate_clock_pins {
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  if {[regexp {[^A-Za-z0-9_.]} [$gated getName]]} {
    $gated rename [regsub -all {[^A-Za-z0-9_.]+} [$gated getName] _]
  }
  lappend tree_nets [$gated getName]
}
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr none
report_cts

# BALANCING CHAINS
# The tree builder cannot trace the divider's generated clock (CTS-0179) and may balance with
# chains of delay buffers in front of clock gates. The gates are balanced by their place on
# the tile's tree instead, so any such chains are taken out.
set chains {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend chains $inst
  }
}
foreach inst $chains {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "delay buffers removed: [llength $chains]"

# GATES ON BUFFERS OF THEIR OWN
# Each gate hangs on a buffer of its own, so that the tile nets drive buffers only. A net
# that drives a clock pin counts as a leaf net and is routed on the signal layers: in r11 a
# tile net carrying gates reached 99 fF and its gates ended 150 ps late. The capture gates
# take the net in front of the tile driver, so that their flip-flops, whose D pins the macro
# read data drive with no cell between, are clocked early rather than late against the
# macro. The AXI divider's gate goes there too, since axi_clk has no margin.
set gate_inputs {}
set early_gates {}
set index 0
foreach iterm $gate_clock_pins {
  set gate [$iterm getInst]
  set tile_net [dict get $tile_nets [dict get $gate_tile $iterm]]
  set source $tile_net
  if {[regexp {u_capture_gate|^u_clock_divider} [$gate getName]]} {
    set source [[[[$tile_net getFirstOutput] getInst] findITerm A] getNet]
    lappend early_gates $iterm
  }
  $iterm disconnect
  lassign [$gate getLocation] x y
  $iterm connect [clock_buffer clk_gate_$index BUFx6f_ASAP7_75t_SL $source $x $y]
  dict set gate_inputs $iterm [[$block findInst clk_gate_${index}_buffer] findITerm A]
  incr index
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# TREE DRIVERS AND SINKS
# Buffer outputs of a tree, walked from a net through buffers only, and the other pins that
# the walk reaches.
proc tree_walk {root} {
  set drivers {}
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend drivers $output
          lappend nets [$output getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $drivers $sinks]
}

# Mean late arrival at the slow corner over up to 64 flip-flop clock pins of a list
proc mean_arrival {iterms clock} {
  set step [expr {max(1, [llength $iterms] / 64)}]
  set times {}
  for {set i 0} {$i < [llength $iterms]} {incr i $step} {
    set iterm [lindex $iterms $i]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set arrival [clock_arrival [db_to_sta $iterm] $clock]
    if {[dict exists $arrival slow]} {
      lappend times [lindex [dict get $arrival slow] 1]
    }
  }
  if {![llength $times]} {
    return 0.0
  }
  return [mean $times]
}

proc driver_table {root scene} {
  set table {}
  foreach output [lindex [tree_walk $root] 0] {
    set arrival [clock_arrival [db_to_sta $output] clk]
    if {![dict exists $arrival $scene]} {
      continue
    }
    lassign [[$output getInst] getLocation] x y
    lappend table [list $output $x $y [lindex [dict get $arrival $scene] 1]]
  }
  return $table
}

set wire_delay 0.3
proc move_pin {pin output} {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect [$output getNet]
}

# GATE BALANCE
# A gated branch that ends more than 20 ps after the ungated flip-flops' mean moves its buffer
# one level up the H-tree, in up to three rounds, but no higher than level 2; one that ends
# more than 20 ps early moves it onto a leaf buffer of its tile's tree. The early gates stay
# where they are.
update_arrivals
set ungated_sinks {}
foreach tile $used_tiles {
  lappend ungated_sinks {*}[lindex [tree_walk [dict get $tile_nets $tile]] 1]
}
set ungated [mean_arrival $ungated_sinks clk]
puts [format "ungated flip-flops: mean arrival %.1f ps at the slow corner" $ungated]
for {set round 0} {$round < 3} {incr round} {
  set moves {}
  foreach pin $gate_clock_pins {
    if {[lsearch -exact $early_gates $pin] >= 0} {
      continue
    }
    set gate [$pin getInst]
    set clock [expr {[[[$gate findITerm GCLK] getNet] getName] eq "axi_clk" ? "axi_clk" : "clk"}]
    set gated [mean_arrival [lindex [tree_walk [[$gate findITerm GCLK] getNet]] 1] $clock]
    set error [expr {$gated - $ungated}]
    set input [dict get $gate_inputs $pin]
    set tile_net [dict get $tile_nets [dict get $gate_tile $pin]]
    set move ""
    if {$error > 20.0} {
      set driver [[[$input getNet] getFirstOutput] getInst]
      if {[regexp {^clk_htree_[3-5]_} [$driver getName]]} {
        set move [[$driver findITerm A] getNet]
      }
    } elseif {$error < -20.0 && $round == 0} {
      lassign [$pin getAvgXY] - pin_x pin_y
      set best ""
      foreach output [lindex [tree_walk $tile_net] 0] {
        if {[string match clk_gate_* [[$output getInst] getName]]} {
          continue
        }
        lassign [[$output getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [$output getNet]]
        }
      }
      if {$best ne ""} {
        set move [lindex $best 1]
      }
    }
    puts [format "round %d, %s: gated flip-flops %.1f ps from the mean%s" $round [$gate getName] $error \
      [expr {$move eq "" ? "" : ", moved to [$move getName]"}]]
    if {$move ne ""} {
      lappend moves $input $move
    }
  }
  foreach {pin net} $moves {
    $pin disconnect
    $pin connect $net
  }
  if {![llength $moves]} {
    break
  }
  estimate_parasitics -placement
  update_arrivals
}
estimate_parasitics -placement
update_arrivals
set trunk_end [[$block findInst clk_htree_0_buffer] findITerm A]
set trunk_end [$trunk_end getNet]

# MACROS
# Each macro clock pin goes onto a driver of the register tree that reaches it at least
# 15 ps (fast corner) ahead of every flip-flop that launches into the macro, so the macro's
# input hold is met without delay cells: the latest such driver, which keeps the skew small,
# within 20 um, else 40 or 60 um. Where none is early enough, the earliest within 60 um (else
# 120 um) takes it. The result is measured and the target tightened once.
set macro_lead 18.0
proc earliest_launch {macro scene} {
  set times {}
  foreach pin [macro_launch_pins $macro] {
    set arrival [clock_arrival $pin clk]
    if {[dict exists $arrival $scene]} {
      lappend times [lindex [dict get $arrival $scene] 0]
    }
  }
  return [tcl::mathfunc::min {*}$times]
}

proc shortfall {deficit macro} {
  expr {[dict exists $deficit $macro] ? [dict get $deficit $macro] : 0.0}
}

# Only the tiles' trees and the two H-tree levels above the tiles are candidates: a macro on
# the trunk or an inner node of the H-tree loaded that node with a long wire and put 110 ps of
# spread between the tiles.
set drivers {}
foreach driver [driver_table $trunk_end fast] {
  set name [[[lindex $driver 0] getInst] getName]
  if {![regexp {^clk_trunk_|^clk_htree_[0-2]_|^clk_gate_} $name]} {
    lappend drivers $driver
  }
}

# Each macro clock pin gets a buffer of its own beside it, for the same reason as the gates,
# and that buffer's input is what moves between drivers.
set macro_inputs {}
set index 0
foreach pin $macro_clock_pins {
  lassign [$pin getAvgXY] - pin_x pin_y
  set net [odb::dbNet_create $block clk_macro_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] clk_macro_${index}_buffer]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  place_centre $buffer $pin_x $pin_y
  dict set macro_inputs $pin [$buffer findITerm A]
  incr index
}
set buffer_delay 10.0
set deficit {}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach pin $macro_clock_pins {
    set macro [$pin getInst]
    set target [expr {[earliest_launch $macro fast] - $macro_lead - [shortfall $deficit $macro]}]
    lassign [$pin getAvgXY] - pin_x pin_y
    set best ""
    foreach radius {20 40 60} {
      foreach driver $drivers {
        lassign $driver output x y arrival
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
        if {$distance > $radius || $estimate > $target} {
          continue
        }
        if {$best eq "" || $estimate > [lindex $best 3]} {
          set best [list 0 $output $distance $estimate]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      foreach radius {60 120 400} {
        foreach driver $drivers {
          lassign $driver output x y arrival
          set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
          set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
          if {$distance <= $radius && ($best eq "" || $estimate < [lindex $best 3])} {
            set best [list 0 $output $distance $estimate]
          }
        }
        if {$best ne ""} {
          break
        }
      }
      puts "no driver of the clock tree near [$macro getName] reaches it by $target ps: the earliest within reach"
    }
    lassign $best cost output distance estimate
    move_pin [dict get $macro_inputs $pin] $output
    puts [format "%s: on %s, %.0f um away, %.1f ps at the fast corner against a target of %.1f" \
      [$macro getName] [[$output getInst] getName] $distance $estimate $target]
  }
  estimate_parasitics -placement
  update_arrivals

  set short 0
  foreach pin $macro_clock_pins {
    set macro [$pin getInst]
    set arrival [clock_arrival [db_to_sta $pin] clk]
    if {![dict exists $arrival fast]} {
      incr short
      continue
    }
    set own [lindex [dict get $arrival fast] 1]
    set offset [expr {[earliest_launch $macro fast] - $own}]
    if {$offset < 15.0} {
      dict set deficit $macro [expr {[shortfall $deficit $macro] + 15.0 - $offset + 2.0}]
      incr short
    }
  }
  puts "pass $pass: $short macros less than 15 ps ahead"
  if {!$short} {
    break
  }
}

# CONNECTIVITY
# Every clock gate and macro clock pin must reach the clock pin through buffers only: a gate
# hung on another gate's branch would change the function. The stage stops on one.
proc reaches_port {iterm} {
  global port
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[$port getNet] eq $net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
foreach iterm [concat $gate_clock_pins $macro_clock_pins] {
  if {![reaches_port $iterm]} {
    error "[[$iterm getInst] getName] is not clocked from the clock pin through buffers only"
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree $reports/cts_tree_clocks.txt
report_worst_slack -max
report_worst_slack -min
write_db $::env(FLOW_OUTPUT)
