# Routing again on a routed database, in the route stage's antenna rounds and
# in the ECO stage's rounds: diodes that leave the routed cells where they
# stand, and detailed routing started again after the two errors that stop
# the router there.

# Diodes for the nets over the antenna rule
# Usage: repair_antennas_kept BLOCK MOVED_REPORT LABEL
# In the final revision every placed cell is locked while the diodes are
# legalized, so that no routed cell moves for them. The final's main route
# leaves 470 antenna nets (run 63; the base's 28), and the spot at the
# spine's end of quad A's address channel is 87% filled by cell area. For
# their 740 diodes the legalizer reported 215 cells moved in run 63, with
# the cells free, and the same summary in run 67, with them locked, where
# no routed cell moved: the 215 are diodes, in run 63 too as far as the
# equal summary tells (its positions were not compared). The router's
# 13,698 violations after them (run 63) come from the diodes and their nets
# in the routed spine. Repaired at the global route instead (run 65, 1,297 diodes
# with the 30% margin), they crowded that spot before any detailed route,
# and the main route stood at 2,568 violations after pass 10 against run
# 63's 758, with passes of 10 to 16 minutes against 2 to 5 (run 66,
# stopped). The base's diodes are legalized as before (its signed-off runs).
# Every cell that moved all the same goes to the open channel MOVED_REPORT,
# each line led by LABEL; the count is returned.
proc repair_antennas_kept {block moved_report label} {
  set lock [expr {[info exists ::env(VFE_VARIANT)] && $::env(VFE_VARIANT) eq "final"}]
  set locked {}
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set places [$inst getName] [$inst getLocation]
      if {$lock} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  # repair_antennas routes the diodes' nets globally and stops on any
  # overflow (GRT-0232) unless told otherwise: here the gcells of tied
  # second-port pins at the macros' outer faces, which the global router
  # counts inside the macro (20 in run 44).
  repair_antennas -allow_congestion
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
      puts $moved_report "$label: $name from [dict get $places $name] to [$inst getLocation]"
      incr moved
    }
  }
  flush $moved_report
  return $moved
}

# Detailed routing
# Usage: route_with_restarts BLOCK REPORTS_DIR ROUTE_ARGUMENTS
# The router's log goes to REPORTS_DIR/detailed_route.log. The nets and
# cells that a restart changed go to REPORTS_DIR/diagonal_nets.txt and
# REPORTS_DIR/access_cells.txt, which a session's first call empties.
#
# The router stops on a wire segment that runs in x and y at once
# (DRT-1010), after naming every such net. The ECO's sessions no longer write
# extracted (ordered) wires back, which is what made them (run 44), so none
# is expected; should one come, the named nets lose their wires and go to the
# router again. The error's message holds only its code, so the router's log
# is read.
#
# The router can also stop on a pin that it finds no access point for
# (DRT-1231), in a pass's worker, naming only the first one. In run 63's ECO
# trial it stopped on the B pin of an xor2_2 whose cell, neighbours and net
# the round had not changed, and whose net's wire reached that pin; a pin
# access session on the same database (pin_access alone) found a preferred
# access point on every signal pin. The cause is not known. The named cell
# is mirrored about its vertical axis, which keeps its outline and its row's
# rails and gives its pins other access points, and its nets lose their
# wires and go to the router again. In the trial the route then stopped on a
# register's RESET_B, and after that cell was mirrored too it went on
# through its first pass. A cell named again stops the stage.
#
# The route starts again at most 8 times per call.

set ::route_restart_reports {}

proc route_logged {log_file route_arguments} {
  return [catch {tee -file $log_file [list detailed_route {*}$route_arguments]}]
}

proc mirrored_orient {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

proc route_restart_report {path} {
  if {$path in $::route_restart_reports} {
    return [open $path a]
  }
  lappend ::route_restart_reports $path
  return [open $path w]
}

proc route_with_restarts {block reports route_arguments} {
  set diagonal_report [route_restart_report $reports/diagonal_nets.txt]
  set access_report [route_restart_report $reports/access_cells.txt]
  set micron [$block getDbUnitsPerMicron]
  set diagonal_nets 0
  set mirrored {}
  set attempts 0
  set failure ""
  while {[route_logged $reports/detailed_route.log $route_arguments]} {
    set log [open $reports/detailed_route.log]
    set text [read $log]
    close $log
    set lines [regexp -all -inline {[^\n]*non-orthogonal wire [^\n]* on net \S+} $text]
    set access_lines [regexp -all -inline {[^\n]*DRT-1231\] Pin \S+ does not have access point} $text]
    incr attempts
    if {([llength $lines] == 0 && [llength $access_lines] == 0) || $attempts > 8} {
      set failure "detailed routing failed; see $reports/detailed_route.log"
      break
    }
    foreach line $lines {
      regexp {on net (\S+)$} $line -> net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set failure "the router names net $net_name, which is not in the design"
        break
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts $diagonal_report $line
        incr diagonal_nets
      }
    }
    if {$failure ne ""} {
      break
    }
    foreach line $access_lines {
      regexp {Pin (\S+) does not have access point} $line -> pin_name
      set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
        set failure "the router names pin $pin_name, whose cell is not a placed cell of the design"
        break
      }
      if {$inst_name in $mirrored} {
        set failure "pin $pin_name has no access point with its cell mirrored either"
        break
      }
      lappend mirrored $inst_name
      set outline [$inst getBBox]
      set before [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
      set orient [$inst getOrient]
      lassign [$inst getLocation] x y
      $inst setOrient [mirrored_orient $orient]
      $inst setLocation $x $y
      set outline [$inst getBBox]
      if {$before ne [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]} {
        set failure "mirroring [$inst getName] moved its outline"
        break
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts $access_report [format "%-60s %-28s %s to %s at (%.2f %.2f)" $pin_name \
        [[$inst getMaster] getName] $orient [$inst getOrient] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
      flush $access_report
    }
    if {$failure ne ""} {
      break
    }
  }
  close $diagonal_report
  close $access_report
  if {$failure ne ""} {
    error "route: $failure"
  }
  puts "route: [llength $mirrored] cells mirrored for a pin without an access point, $diagonal_nets nets with a diagonal wire routed again"
}
