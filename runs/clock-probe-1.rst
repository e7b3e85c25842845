clock-probe-1: the fix stage's choice of a port register's clock, tried on the tile
==================================================================================

The port-register clock choice of the fix stage (``flow/track_finder/port_clocks.tcl``, commit 23b25c4) run by hand
through ``clock_probe.tcl`` on a copy of the tile's routed database before its ECO stage (``5_3_fillcell.odb`` of the
rebuild for ``tile-signoff-7``), with the skew bound tightened to 0.3% of the period (2.7 ps) so that the choice has
registers to act on, and the setup floor set to -100 ps since the tile's slack before its ECO stage is under the
stage's 30 ps. It ran with ``NUM_CORES=4`` and was stopped by hand after its second register; nothing was written
back:

.. code-block:: text

   P=/var/cache/track_finder/probe_tile; R=$P/results/asap7/classifier_tile/base; mkdir -p $R
   cp build/flow/classifier_tile/results/asap7/classifier_tile/base/{5_3_fillcell.odb,5_1_grt.sdc} $R/
   make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/classifier_tile/config.mk WORK_HOME=$P \
     NUM_CORES=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL* *_ASAP7_75t_R' run \
     RUN_SCRIPT=$PWD/flow/track_finder/clock_probe.tcl RUN_LOG_NAME_STEM=clock_probe PROBE_DB=5_3_fillcell.odb \
     PROBE_SDC=5_1_grt.sdc FIX_PORT_SKEW=0.3 FIX_SETUP_FLOOR=-100 FIX_CLOCK_SLEW=55 FIX_PORT_TAP_LEVELS=2 \
     FIX_PORT_TAP_CELLS='BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L'

The first register's candidates, from the probe's log (arrival from the port registers' mean at SS; margin the
lesser of the two bounds' margins):

.. code-block:: text

   fix: port registers of clk: 383, farthest -3.7 ps from their mean at the latest corner (bound 2.7 ps)
   probe: 51 port registers out of the skew or clock-slew bound
   fix: buffer_features[0]$_DFFE_PP_ +3.4 ps from the mean, clock slew 19.1 ps
   fix: clknet_leaf_271_gated_clk read at features\[25\]$_DFF_P_/CLK: arrival -17.5 ps, slew +0.2 ps from the estimate to the extraction
   fix: clknet_5_0_0_gated_clk read at clkbuf_leaf_271_gated_clk/A: arrival -17.4 ps, slew -1.1 ps from the estimate to the extraction
   fix: clknet_2_0_0_gated_clk read at clkbuf_5_0_0_gated_clk/A: arrival -16.5 ps, slew -1.7 ps from the estimate to the extraction
   clknet_leaf_271_gated_clk (its own net)      +3.3 ps, slew 19.1 ps, margin  -0.6 ps
   BUFx2 / BUFx4 / BUFx6f / BUFx12f on it       +24.8 / +31.1 / +22.8 / +24.1 ps
   clknet_5_0_0_gated_clk (one level up)        -29.8 ps, slew 28.2 ps
   BUFx2 / BUFx4 / BUFx6f / BUFx12f on it       -6.5 / +0.4 / -8.9 / -7.7 ps, slews 7.3 to 12.8 ps
   clknet_2_0_0_gated_clk (two levels up)       -67.6 ps, slew 51.9 ps
   BUFx2 / BUFx4 / BUFx6f / BUFx12f on it       -42.8 / -34.5 / -45.3 / -43.8 ps
   fix: buffer_features[0]$_DFFE_PP_ clocked from BUFx4_ASAP7_75t_L on clknet_5_0_0_gated_clk instead of
        clknet_leaf_271_gated_clk: +0.4 ps from the mean, slew 12.8 ps (corrected estimate), margin 2.2 ps

What it showed:

- The register's own clock as it stands, read on the corrected placement estimate, came out at +3.3 ps and
  19.1 ps against +3.4 ps and 19.1 ps on the extraction: the correction at the nearest load of each net holds for an
  unchanged pin. How well it predicts a moved pin after its route is read only in the fix stage's routed rounds.
- The uncorrected placement estimate of the tile's clock nets read arrivals 16.5 to 17.5 ps later than the
  extraction at these loads. An earlier version of the probe that read the extraction for the unchanged nets and
  the estimate only for the candidate nets read the unchanged register 15.6 ps early (-12.2 against +3.4 ps), and
  stopped at its second candidate on ``EST-0104``: an odb change ahead of ``insert_buffer`` needs an estimate
  first. Both are mended in commit 23b25c4, which this run used.
- A candidate took about 20 s on the tile (an estimate and a full timing update), about 5 minutes for one
  register's 15 candidates.
