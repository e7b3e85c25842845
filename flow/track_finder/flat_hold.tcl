# Hold slack of given pins of the top in the flat timing of the whole core:
# the top's netlist and parasitics as the fix stage holds them, with every
# copy of the tile as its final netlist and parasitics, in one OpenSTA session
# of one mode and corner (the sessions of make flat-timing, whose loading
# steps this follows). The fix stage (fix.tcl) runs one session a mode and
# corner and compares each pin's slack here with its slack on the tile's
# Liberty view there.
#
# The settings file (FLAT_HOLD_SETTINGS) names the libraries, netlists,
# parasitics, copies, constraints, the file of pins and the output. Each pin
# is read as the worst path through it, and written as "PIN SLACK_PS" a line,
# or "PIN none" where no path is timed in this mode; the output ends with a
# line "end". Any error or warning while loading stops the session with exit
# status 1, so that the stage stops too.
source $::env(FLAT_HOLD_SETTINGS)
set started [clock seconds]

proc note {message} {
  puts "flat hold: $message ([expr {[clock seconds] - $::started}] s)"
}

# the warning that a clock gate's SE held below differs from the mode's value
proc expected {line} {
  return [expr {[regexp {Warning 1521: .* on pin (\S+)\.$} $line -> pin]
    && [dict exists $::held_pins [string map {\\ {}} $pin]]}]
}
set held_pins {}

proc load {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set complaints {}
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error} $line] && ![expected $line]} {
      lappend complaints $line
    }
  }
  if {$failed} {
    lappend complaints "Error: $message"
  }
  if {[llength $complaints]} {
    foreach line [lrange $complaints 0 19] {
      puts "flat hold: $what: $line"
    }
    puts "flat hold: stopped while loading ($what)"
    exit 1
  }
  note $what
}

# the libraries as the flat timing reads them: an error stops the session,
# and the kit's own warnings about its tables pass
foreach library $libs {
  if {[catch {read_liberty $library} message]} {
    puts "flat hold: library $library: $message"
    exit 1
  }
}
note "[llength $libs] libraries"
foreach netlist [list $tile_netlist $top_netlist] {
  load "netlist [file tail $netlist]" [list read_verilog $netlist]
}
load "link" [list link_design track_finder]
load "parasitics of the top" [list read_spef $top_spef]
foreach copy $copies {
  load "parasitics of $copy" [list read_spef -path $copy $tile_spef]
}

# As in the flat timing: every clock gate's SE is held at 0 before the
# constraints are read, so that in the shift mode the gates pass the clock as
# they do in silicon; the warnings that this differs from the mode's value are
# expected.
set gates 0
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set pin [get_pins -of_objects $cell -filter "name == SE"]
    set_case_analysis 0 $pin
    dict set held_pins [string map {\\ {}} [get_full_name $pin]] 1
    incr gates
  }
}
set ::clock_tree_built 1
load "constraints [file tail $sdc], $gates clock gates" [list read_sdc $sdc]
set_propagated_clock [all_clocks]

set channel [open $pins_file]
set names [split [string trim [read $channel]] "\n"]
close $channel

set out [open $out_file w]
set timed 0
foreach name $names {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "flat hold: pin $name is not in the flat netlist"
    exit 1
  }
  # a pin of a copy of the tile is a hierarchical pin on the path
  set through 0
  foreach copy $copies {
    set rest [string range $name [string length $copy/] end]
    if {[string first $copy/ $name] == 0 && [string first / $rest] < 0} {
      set through 1
    }
  }
  # A pin's slack is that of the worst path through it. The worst slack
  # through a tile's pin is the worst slack at the cells inside that its net
  # feeds; where no such cell is found, the paths through the pin are searched
  # instead.
  set slack ""
  set loads [list $pin]
  if {$through} {
    set loads {}
    foreach net [get_nets -quiet $name] {
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
          lappend loads $load
        }
      }
    }
  }
  if {[llength $loads]} {
    foreach load $loads {
      set value [get_property $load slack_min]
      if {$value ne "INF" && $value ne "" && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
    }
  } else {
    foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  if {$slack eq ""} {
    puts $out "$name none"
  } else {
    puts $out [format "%s %.2f" $name $slack]
    incr timed
  }
}
puts $out "end"
close $out
note "[llength $names] pins read, $timed timed in this mode"
