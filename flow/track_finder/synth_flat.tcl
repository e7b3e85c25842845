# The platform's synthesis script, run flat for the size limit (top-size-6).
#
# Both synth calls take the options of synth_keep.tcl (no FSM recoding, no
# register merged into a memory read port), which the sign-off command's RTL
# check needs (rtl-probe-1).
#
# Flat synthesis merges the reset stage of every unit, which all sample the
# same early reset, into one flop that then drives the whole die. Those
# registers are marked keep ahead of the first call, so that each unit keeps
# its own.
#
# The hit ingest's core_busy is kept as a net of its own, so that hit_tvalid
# reaches the unit's core clock gate through the OR with it alone. The mapper
# knows no input arrival and otherwise merges the port's term into the wide OR
# of core_busy, three weak gates deep (top-size-6), while that gate, at the
# root of the unit's tree, is clocked well before the port's reference
# register.
proc synth {args} {
  if {[lsearch -exact $args -flatten] >= 0} {
    yosys proc
    yosys setattr -set keep 1 */w:reset */w:reset_q */w:core_reset %u %u %ci1 t:\$dff %i
    yosys select -count a:keep t:\$dff %i
    yosys setattr -set keep 1 hit_ingest*/w:core_busy
  }
  yosys synth {*}$args -nofsm -nordff
}

# Clock gates for enables shared by four or more registers, inferred ahead of
# flop mapping. Registers that no enable can reach become constants first, since
# a gate whose enable folds to 0 leaves its register with no clock in the
# functional mode (top-size-1). A reset that overrides the enable is folded into
# the enable, so that the gate also opens for the reset; the inference would
# otherwise take the enable alone. The gates' SE pins are tied low here and join
# scan_en with the scan flops (scan_flat.tcl).
proc dfflibmap {args} {
  yosys opt_dff -sat
  yosys dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_P??_ 01 -cell \$_DFFE_PP_ 01 -cell \$_SDFF_PP?_ 01 -cell \$_SDFFCE_PP?P_ 01
  yosys opt_merge
  yosys opt_clean
  yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
