# Detailed routing of a stage that edits a routed database. The router can
# stop with DRT-1231 where a pin of a cell that the edit left alone has no
# access point, because an untouched net is ripped up near the edit. The
# wires of every net on such a cell are then taken up as well, and the router
# runs again. The pins are also kept in a file beside the stage's output, so
# that a second run of the stage, in a new session, takes them up before its
# first attempt.

proc take_up_cell_nets {pins} {
  set block [ord::get_db_block]
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "reroute: wires of the nets on [$inst getName] taken up for $pin"
  }
}

proc route_edited {drc_report access_file} {
  set pins {}
  if {[file exists $access_file]} {
    set handle [open $access_file]
    set pins [split [string trim [read $handle]] "\n"]
    close $handle
    take_up_cell_nets $pins
  }

  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter 64 -output_drc $drc_report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set found {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      lappend found $pin
    }
    if {[llength $found] == 0 || $attempt == 3} {
      error $message
    }
    set pins [lsort -unique [concat $pins $found]]
    set handle [open $access_file w]
    puts $handle [join $pins "\n"]
    close $handle
    puts "reroute: attempt $attempt stopped with DRT-1231, routing again"
    take_up_cell_nets $found
  }
}
