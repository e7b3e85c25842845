# Design-review finding DR-11: the label find step runs from a label SRAM's
# read data (rd_out) through the engine's find logic to the same SRAM's
# address (addr_in) in one cycle, within 480 ps of logic and wire, and its
# hold delay goes on the register legs ahead of the address mux. The nets that
# drive addr_in are therefore kept from every later repair: no stage may put a
# buffer or a delay cell on them, so hold repair at addr_in has to place its
# cells further back on the path, on the legs. The mux is the last cell, and
# resizing it stays allowed. The flag is held in the database, so it covers
# placement, the tree, global route, the ECO and the fix stage.
set protected {}
foreach macro [get_cells -hierarchical *u_labels/u_macro] {
  foreach pin [get_pins [get_full_name $macro]/addr_in*] {
    set net [get_nets -of_objects $pin]
    if {[llength $net] != 1} {
      error "find path nets: [get_full_name $pin] has no net"
    }
    lappend protected [get_full_name $net]
  }
}
set protected [lsort -unique $protected]
if {[llength $protected] == 0} {
  error "find path nets: no label SRAM address net (*u_labels/u_macro/addr_in*) in the design"
}
set_dont_touch [get_nets $protected]
puts "find path nets: [llength $protected] label SRAM address nets kept from repair"
