# repair on global routes leaves the same setup margin as in the tile, for the
# change from estimated to extracted parasitics
set ::env(SETUP_SLACK_MARGIN) 20

# The platform's layer adjustment of 0.25 stays on every layer. With 0.6 on M2
# and 0.45 on M3, to leave M2 to the pins, the global router took 22 extra
# iterations to clear its overflow, and setup on the global routes read
# -628 ps at SS, where the placement estimate after the tree had read +0.3 ps
# (top-route-2).
