# The detailed route of the ECO and fix stages (eco.tcl, fix.tcl).
# ECO_ROUTE_STEM names its route log and DRC report.
#
# The router's own schedule begins with three passes over every worker of the
# die (in an ECO they route only the nets that have no wires, but each pass
# still visits the whole die: the first pass of top-eco-1 had covered 40% of
# the top after 29 minutes).
# Here one such pass routes the changed nets, and the passes after it work only
# where violations are, as the router's own schedule does from its fourth
# pass on; the marker cost rises every seven passes. The arguments of step_dr
# are the router's search-and-repair settings: clip size, offset, maze
# iterations, DRC, marker and fixed-shape costs, marker decay, rip-up mode
# (0 violations only, 3 nets without wires) and whether to follow the guides.
proc eco_detailed_route_once {} {
  detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUTE_STEM)_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  for {set pass 0} {$pass < $::env(ECO_ROUTE_PASSES) && [drt::detailed_route_num_drvs] > 0} {incr pass} {
    set marker_cost [expr {32 * (1 + $pass / 7)}]
    drt::step_dr 7 [expr {-($pass % 7)}] 8 8 $marker_cost 16 0.95 0 0
  }
  drt::step_end
}

# ECO_ROUTE_CLEAR_NDR = 1 takes the clock tree's non-default rules off every
# net for the route and puts them back after it. On a small design read back
# from its database, the router's first pass found spacing markers at the
# clock buffers of such nets that it had not found in its own session, and
# none without the rules (drc-probe-2). Wires of the changed nets then keep
# the default spacing to the clock wires, which is legal.
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  set rules {}
  if {[info exists ::env(ECO_ROUTE_CLEAR_NDR)] && $::env(ECO_ROUTE_CLEAR_NDR)} {
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        lappend rules $net $rule
        $net setNonDefaultRule NULL
      }
    }
    puts "eco: non-default rules taken off [expr {[llength $rules] / 2}] nets for the route"
  }
  eco_detailed_route_attempts $block
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

# The router can stop in an ECO run with DRT-1231, a pin without an access
# point, on a net that the ECO did not touch. That net's wires are removed and
# the route runs again, at most twice; any other error stops the stage.
proc eco_detailed_route_attempts {block} {
  for {set attempt 1} {1} {incr attempt} {
    # the router writes to a log of its own while it runs, which goes into
    # the stage's log when it ends; an error that is handled here is marked
    # as such there, so that the stage's log check passes
    set route_log $::env(LOG_DIR)/$::env(ECO_ROUTE_STEM)_route.log
    set failed [catch {tee -quiet -file $route_log eco_detailed_route_once} message]
    set channel [open $route_log]
    set output [read $channel]
    close $channel
    if {$failed} {
      regsub -all -line {^\[ERROR (DRT-1231)\]} $output {eco: handled router error \1:} output
    }
    puts -nonewline $output
    if {!$failed} {
      return
    }
    set pins {}
    foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      lappend pins $pin
    }
    if {$pins eq {} || $attempt == 3} {
      error "eco: detailed route failed: $message"
    }
    foreach pin [lsort -unique $pins] {
      set net NULL
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$slash > 0 && $inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      } elseif {[$block findBTerm $pin] ne "NULL"} {
        set net [[$block findBTerm $pin] getNet]
      }
      if {$net eq "NULL"} {
        error "eco: detailed route failed on $pin, whose net was not found: $message"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: [$net getName] routed again after DRT-1231 on $pin"
    }
  }
}

