# Flat synthesis writes each instance and net with its whole path as one
# escaped name, in which the reader escapes every divider. The database gets
# the plain dividers back, so that the flow's queries by hierarchical name
# (u_tile_*, *_sync/*) find the same objects as in the per-module netlist.
set block [ord::get_db_block]
set instances 0
set nets 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\/ /} $name]
  if {$plain ne $name} {
    $inst rename $plain
    incr instances
  }
}

foreach net [$block getNets] {
  set name [$net getName]
  set plain [string map {\\/ /} $name]
  if {$plain ne $name} {
    $net rename $plain
    incr nets
  }
}

puts "names: dividers given back to $instances instances and $nets nets"
