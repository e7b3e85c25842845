# clock tree: the builder grows the tree from the clk pin, the SRAM clock pins
# join the register tree afterwards, and timing is repaired once the SDC is
# read again on the built tree. TOP_CLOCK_TRUNK = 1 builds a trunk to four
# column taps first and hands the builder the tap nets and every gated net;
# the builder then leaves the gated branches unbalanced, and in the first top
# run their flops differed by over 100 ps, which hold repair on the scan paths
# could not absorb.
export TOP_CLOCK_TRUNK = 0
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold margin of the repair after the tree, beyond the SDC's 10 ps hold
# uncertainty. At 15 ps it put a delay cell in front of nearly every scan input,
# since a shift step between registers of one leaf reads 10 to 20 ps of hold
# slack: 7,670 of the first run's 8,513 hold cells. The ECO stage repairs hold
# again on extracted parasitics, and the SRAMs' own hold times are in their views.
export HOLD_SLACK_MARGIN = 5
