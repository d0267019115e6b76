source flow/corners.tcl
set reports $::env(FLOW_REPORTS)
# The route after the clock pass (eco_clock_route) and the last one (eco_route) write their
# reports under their own names, and check the congestion of the passes before them.
set name $::env(ECO_ROUTE_NAME)
set passes $::env(ECO_ROUTE_PASSES)

# NETS NAMED BY AN EARLIER DRT-1231
# ECO_REROUTE_NETS lists nets that stopped an earlier route of the same database, so that the
# run does not meet them again.
# (The loop's variable is net_name: as name, from 27800de to 4892420, it took the route's
# name, and each route of r23 and r24 wrote its marker and antenna reports as
# _003297__drc.rpt and _003297__antennas.txt, the later over the earlier.)
if {[info exists ::env(ECO_REROUTE_NETS)]} {
  foreach net_name $::env(ECO_REROUTE_NETS) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "ECO_REROUTE_NETS names $net_name, which the database does not hold"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# ECO_CARRIED_NETS lists the nets that stopped an earlier route of the ECO or its hold pass, on
# another database (in r25 net48931_tree_0_989 stopped each of the four routes once, at
# half_line[3].u_sram.rdata[102]/SE, at about 18 minutes a time). A pass after that route can
# have removed such a net; it is then listed here and left, since it has no wires to destroy.
if {[info exists ::env(ECO_CARRIED_NETS)]} {
  foreach net_name $::env(ECO_CARRIED_NETS) {
    if {[info exists ::env(ECO_REROUTE_NETS)] && $net_name in $::env(ECO_REROUTE_NETS)} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      puts "carried net $net_name is no longer in the database: nothing to destroy"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ENTRY CHECK
# Every net that the ECO passes left without wires needs a guide from their incremental
# global routes.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![llength [$net getGuides]]} {
    error "net [$net getName] has neither wires nor guides"
  }
  incr unrouted
}
puts "nets to route: $unrouted"
foreach pass $passes {
  if {$pass ni {clock SS FF shift}} {
    error "ECO_ROUTE_PASSES names $pass, which is not one of clock, SS, FF, shift"
  }
  set congestion $reports/eco_${pass}_congestion.rpt
  if {[file exists $congestion] && [file size $congestion] > 0} {
    error "the $pass pass left global-route overflow, see $congestion"
  }
}

# DETAILED ROUTE
# The routed nets keep their wires, and the router works from them. At most 16 passes; a
# route whose markers do not fall is stopped by hand and recorded.
# The router can stop with DRT-1231 (a pin without an access point) on a net that no pass
# touched. The net is then written to eco_route_retry.txt, and the stage runs the route again
# in a new session with that net's wires destroyed as well (ECO_REROUTE_NETS), once memory
# allows.
set retry $reports/eco_route_retry.txt
file delete -force $retry
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $reports/${name}_drc.rpt -drc_report_iter_step 4 -droute_end_iter 16 -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $output -> pin]} {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    set out [open $retry w]
    puts $out [$net getName]
    close $out
  }
  error $message
}

# CHECKS
set markers 0
set drc [open $reports/${name}_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc
puts "routing violations: $markers"
check_antennas -report_file $reports/${name}_antennas.txt

write_db $::env(FLOW_OUTPUT)

# EXTRACTION
# For the timing view, which reads it with the database
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(FLOW_OUTPUT)].spef
