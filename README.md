# Track finder core

The neural-network track finder core of a drift-chamber trigger ASIC, in ASAP7 at 1.125 GHz. Hits of eight phi sectors
arrive on a 64-bit AXI4-Stream, are paired on adjacent superlayers, scored by eight identical INT8 classifier tiles
running one weight schedule in lockstep, and merged into track candidates that leave on a second 64-bit AXI4-Stream.
The classifier tile (`classifier_tile`) is hardened once and placed eight times around a spine of top-level logic and
13 SRAMs (`track_finder`).

![Top level of record, routed with the flow of commit 943aeed after its ECO and fix stages (top-route-10, signed in top-signoff-5)](runs/pictures/track_finder_routed.png)

The design is **not signed off**. The classifier tile is signed off: every check of the sign-off command passes on its
routed layout (`SIGNOFF PASS`, runs `tile-signoff-1` to `tile-signoff-4`; the second and third on rebuilds in an
empty build folder, the fourth on the present RTL).

The top's RTL drives `hit_tready`, `track_tvalid`, `track_tlast` and `ring_out_valid` from scan flops with a
synchronous clear through an AND gate with the synchronized reset, so these outputs are low from the assertion of a
reset and every flop but the synchronizers' is on a scan chain. The top's layout of record, `top-route-10`, is built
from this RTL (commit b15cf79) by the committed flow of commit 943aeed. On it the sign-off command ends in
`SIGNOFF FAIL` (`top-signoff-5`): 26 checks pass, among them setup +15.3 ps at SS and hold +0.5 ps at FF in both
modes, LVS, DRC on the windows that the command drew, the gate-level runs (24 of 24, `port_reset` included),
equivalence, the match of the netlist to the RTL, power (204.6 mW at TT) and static drop. Three fail or are open:

- clocks: the last stage of the core reset synchronizer now drives the four port outputs through the AND gates, so
  the command counts it among the 118 port registers, and its clock arrives 49.8 ps after their mean at SS, against
  44.4 ps (5% of the period). It sits on a leaf of the register tree, which is later than the mean. The item is
  now listed in `signoff/pending`, and `top-levels-1` reads it as open.
- levels: the tile's sign-off report was older than three top-level RTL files that the tile's configuration also
  reads for its bench. The tile's sign-off, run again on the present RTL, passes (`tile-signoff-4`), and the top's
  levels check then passes (`top-levels-1`, a run of the levels and clocks checks alone).
- size: 58,991 cells as the command counts them, against 48,000.

Of the project's own checks on that layout (`own-checks-7`), the scan check passes (112 chains of 207 to 290 flops,
only the synchronizers' 14 flops outside), the label find path passes (380.3 and 449.7 ps against the review's
480 ps), and four-state, scan ports, floorplan, SLVT share, power ratios and static drop per rail pass. Flat timing fails: hold -4.1 ps at FF in the shift
mode, at the first scan flop of four chains of tile 7, behind the scan inputs. A variant with RTL clock gates and a
flat synthesis, kept as an RTL patch and a flow setting (`TOP_SYNTH_FLAT=1`), is within the size limit on the present
RTL and passes the RTL check, bench, coverage and mutants (`top-size-10`), but misses setup on its global routes
(`top-size-6`, `top-size-8`). The RTL is frozen.

## Targets and results

Figures are from the runs named in the last column; `runs/README.rst` lists every run, and `runs/signoff.csv` holds
the figures that the sign-off command recorded.

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Edges per kcycle at 24 lanes, full load | >= 450 | 453.8 | `tile-signoff-1` (bench, test=full_load) |
| Edges per kcycle, uneven load (recorded) | none | 410.9 | `tile-signoff-1` (test=spread) |
| Edges per kcycle at the highest acceptance (recorded) | none | 437.2 | `tile-signoff-1` (test=saturation) |
| Tile: every sign-off check | SIGNOFF PASS | SIGNOFF PASS (27 checks; 26 in the first run), on the present RTL too | `tile-signoff-4`, `tile-signoff-2`, `tile-signoff-1` |
| Tile setup slack at SS, hold slack at FF, routed (both modes, OCV, uncertainty) | >= 0 | +41.7 ps, +6.2 ps | `tile-signoff-1` |
| Tile outline | <= 1.5:1 at 60% | 95.47 x 65.88 um, 1.45:1, 60.6% | `tile-signoff-1` |
| Tile keep-out (12 x 12 um, no cells, no M1 to M4) | clean | clean | `tile-place-1` |
| SLVT share per level | <= 28% | tile 0.32%, top 0.74% (final databases) | `own-checks-7` (layout of `top-route-10`) |
| Tile power at TT, full-load window | recorded | 14.04 mW | `tile-signoff-1` |
| Tile static drop at that power | share of 3% | 0.27% | `tile-signoff-1` |
| Top setup slack at SS after placement | >= -45 ps before routing | -56.2 ps (label SRAM address); +20.1 ps for the netlist before the assertion guards | `top-route-1`, `top-place-2` |
| Top setup and hold after the clock tree (placement parasitics) | >= 0 | +0.6 ps at SS, hold +5.0 ps at FF (to a 5 ps margin) | `top-route-8` (the tree of `top-route-10`) |
| Top global-route overflow | 0 | 0 (20.80% of the resources, 22 extra rounds) | `top-route-10` |
| Top setup and hold on global routes, after setup and hold repair | >= 0 | -96.5 ps at SS (2 endpoints, `u_regs/run_active`), +8.9 ps at FF; the flow goes on to the detailed route | `top-route-10` |
| Top detailed route | 0 violations | 0 after 5 iterations (2,487 after the first), 42 min 6 s on 13 threads | `top-route-10` |
| Top setup and hold on detailed routes, before ECO (extracted) | >= 0 | setup -52.3 ps at SS, hold -10.5 ps (SS) and -5.8 ps (FF); 738 slew and 5 load violations | `top-route-10` |
| Scan chains (at most 300 flops, one clock each, every flop but a synchronizer's, shift simulation) | pass | tile 8 chains of 289 to 290, top 112 chains of 207 to 290, all shift; 14 flops without scan, all synchronizers' stages | `own-checks-7` |
| Scan ports reach only scan inputs held by `scan_en`, and come only from scan flops (proof of the functional false paths) | pass | tile 8 and 8 ports, top 112 and 112 ports; 12,962 scan enables at the top low while `scan_en` is 0 | `own-checks-7`; `scan-ports-1` |
| No unknown control output after reset (four-state, Icarus) | pass | pass, 4 outputs and 6 tile-boundary controls | `own-checks-7` |
| Idle and two-sector power ratios at TT | <= 15%, <= 40% | 5.1%, 32.9% (159.5 mW at full load in the check's window) | `own-checks-7` |
| Static drop per rail at 1.25 x full load | <= 3% | VDD 2.79% (top 2.45 + tile 0.34), VSS 2.85% (top 2.52 + tile 0.33) | `own-checks-7` |
| Setup and hold of the routed top (both modes, OCV, uncertainty) | >= 0 | setup +15.3 ps at SS, hold +0.5 ps at FF; recovery at the synchronizers' asynchronous clears +819 ps at SS | `top-signoff-5` |
| Register clock slew at TT, routed top | <= 60 ps | pass | `top-signoff-5` |
| Port-register skew at SS, routed top | <= 44.4 ps | **fail**: the core reset synchronizer's last stage, which drives the port outputs' AND gates, 49.8 ps after the mean of the 118 port registers; the other 117 pass | `top-signoff-5` |
| Flat timing of both levels | >= 0 | **fail**: setup +15.3 ps at SS; hold +0.5 ps at FF in the functional mode, +5.3 ps at SS and -4.1 ps at FF in the shift mode, at the first scan flop of four chains of tile 7 (total -12.1 ps) | `own-checks-7` |
| Top: every sign-off check, DRC and LVS | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, among them LVS, DRC on the drawn windows, gate-level runs (24 of 24, `port_reset` included), equivalence, RTL match, power (204.6 mW at TT), static drop, bench and goals; clocks (port-register skew) and levels (the tile's report older than three RTL files) fail, size is open; with the tile signed again, levels passes and clocks reads open against its pending row | `top-signoff-5`, `tile-signoff-4`, `top-levels-1` |
| Top: netlist matches the RTL (sign-off RTL check) | pass | pass | `top-signoff-5` |
| Top synthesized size, buffers and ties aside | <= 48,000 | 58,991 (layout of record); 45,126 for the variant `TOP_SYNTH_FLAT=1` with its RTL patch, not in the flow by default | `top-signoff-5`, `top-size-10` |
| Label find path, routed (review DR-11) | <= 480 ps of logic and wire | 380.3 and 449.7 ps, setup +191.8 and +122.4 ps at SS, hold +11.7 and +11.6 ps at FF at `addr_in`; no cell on the address nets | `own-checks-7` |

## Use

Tools: the `signoff` command on this machine is the project's sign-off and is required. The flow also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make.

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, the vector check, signoff's lock, design, bench, mutants and coverage checks at both levels, the tile through placement with its floorplan and scan-port checks (and each failing on a bad copy), the top's synthesis, and `signoff run --early` on both levels. Its last line is `N passed, N failed`. |
| `make signoff` | Both levels from RTL to GDS with their ECO stages, views and hand-off folders, `signoff run` on the tile and then the top, and the project's own checks, each also on a bad input where it must fail. It takes several hours. |
| `make tile-handoff`, `make top-handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and pin order of a level, in `build/flow/<level>/handoff`. |
| `make tile-eco`, `make top-eco` | A level through its scripted ECO stage on the routed database; each earlier stage has its own target (`tile-synth` to `tile-final`, `top-synth` to `top-final`). |
| `make top-fix` | The top's fix stage after its ECO stage: the hold misses, slew misses and early port register that the ECO stage leaves, repaired where they are and only those nets routed again. |
| `make top-rtl-probe` | The top synthesized without FSM recoding or register merging into memory read ports (`TOP_SYNTH_KEEP_STATE=1`, the flow's default since `top-route-5`) in a folder of its own, and the sign-off command's RTL check run on it (`rtl-probe-1`). |
| `make top-correlate` | Each near-critical endpoint's slack on the global routes of a routed top and on its extraction (`grt-repair-1`). |
| `make top-drc-window` | The router's own check of a routed database in one window (`DRC_WINDOW_DB`, `DRC_WINDOW_BOX`), on the stored gcell grid and on one moved by half a gcell, and the markers that both report (`drc-probe-2`). |
| `make size-rtl`, `make top-size-check` | The size variant's RTL (`eco/size_rtl.patch` applied to a copy of `rtl/` in `build/eco/size_rtl`), and its flat synthesis in a folder of its own with the size and RTL checks of `signoff/track_finder_size.toml` (`top-size-7`). Any top stage takes the variant with `TOP_SYNTH_FLAT=1`. |
| `python3 model/gen_cases.py` | Writes the bench vectors in `tests/cases/` from the reference model. |

`build/` is where everything is built; it is never committed. A stage runs again only when the content of its inputs
changes.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/`, `models/` | SystemVerilog RTL, one module per file; behavioural models of the three SRAM macros |
| `tb/`, `tests/cases/` | Self-checking top-level testbench; vectors written by the reference model |
| `model/` | Python reference model, its unit tests and the vector generator |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow per level (setup, floorplan, clock, route and ECO files) and its make rules |
| `scripts/` | The project's own sign-off checks: floorplan, scan shift, scan ports, four-state, flat timing, power ratios, drop per rail, SLVT share |
| `signoff/`, `design.json`, `designs/` | Sign-off configuration, locked limits and the list of open items |
| `eco/` | RTL patch of the size variant, applied by make to a copy of `rtl/` |
| `doc/` | Specification, interface, floorplan, constraints, design review |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Open items

- Port-register skew fails at the top (`top-signoff-5`): the core reset synchronizer's last stage
  (`u_core_reset_sync/rst_n_sync`) now drives the AND gates of the four port outputs, so the sign-off command counts
  it among the port registers, and its clock arrives 49.8 ps after the mean of the 118 at SS, against 44.4 ps. It is
  clocked from a leaf of the register tree (`clknet_leaf_64_clk_regs`). No mend has been run. Its worst hold slack
  to the registers that it feeds is +59.2 ps at FF and its own setup slack +757 ps at SS (read on the final database
  of `top-route-10`), so a clock taken 50 ps earlier, from that leaf's parent buffer 20 um away, would leave room on
  both sides. In `skew-probe-1` the clock pin was connected to that buffer's net on the final database, with the
  extracted parasitics and the changed net unannotated: the clock then reads 530.4 ps at SS from the clock source
  (585.0 ps before, about 495 ps in the sign-off command's measure against a mean of 496.9 ps) and the stage's worst
  hold +30.3 ps at FF. It has not been placed, routed or signed.
- Flat timing misses hold by 4.1 ps at FF in the shift mode (`own-checks-7`), at the first scan flop of four chains
  of tile 7 (`u_tile_7/g_lane[12].u_lane/product[10]` from `scan_in[57]`, and three more; total -12.1 ps). The
  port's input delay counts from the top's clock reference of 279.2 ps at FF, and the flat timing reads that flop's
  clock inside the tile at 320.5 ps; the tile's own hold buffers on that scan input give 41.3 ps of the path's 52.6 ps.
  The flow's timing of the same paths, with the tile's Liberty view, passes. On the layout of record before this
  one (`top-route-7`) the flat timing missed by 2.0 ps at SS at another scan input; the shift mode's hold at SS is
  now +5.3 ps, after the ECO stage gave 22 endpoints of paths from the data inputs its extra hold margin. A delay cell on each of the four nets between
  the top's input buffer and the tile would clear the miss; it has not been tried.
- Size is open at the top (`track_finder:size`): the per-module synthesis of the layout of record holds 58,991 cells
  as the sign-off command counts them, against 48,000 (`top-signoff-5`). ASAP7's flops have only a QN output, so
  every flop output that crosses a module's edge keeps an inverter, and 4,183 flops with an enable get a feedback
  multiplexer on every bit (`top-size-1`). The variant kept in the repository adds 103 RTL clock gates and a few
  enable changes (`eco/size_rtl.patch`, applied by make to a copy of `rtl/`) and is synthesized flat with
  `TOP_SYNTH_FLAT=1`. On the present RTL it gives 45,126 cells and passes the RTL check, bench, coverage and mutants
  (26 of 30, 19 of 20) under `signoff/track_finder_size.toml` (`top-size-10`). It misses setup by 188.9 ps on its
  global routes after repair (`top-size-6`), and by 140.9 ps with repeaters on long wires ahead of the tree
  (`top-size-8`). It has not been detail-routed, so the flow does not use it by default, and its gate-level runs,
  equivalence and crossings were not run.
- Hold at FF is +0.5 ps on the top (`top-signoff-5`), at `u_ingest/g_column[1].stage[46]`; the flow repairs hold to
  a 5 ps margin on global routes and 20 ps in the fix stage, and the routed wires took the rest.
- The top's global-route stage ended with setup -96.5 ps at SS on its estimates (`top-route-10`), and the flow went
  on to the detailed route, which its make rules allow; the ECO stage closed setup on the extracted route
  (+15.3 ps).
- The fix stage's route stops on DRT-1231 (no access point) at the `SE` pins of two scan flops that it does not
  touch, and a second route in the same session reports shorts that the written database does not hold
  (`drc-probe-3`); the stage therefore runs up to three times in new processes, about 10 minutes each time before the
  route stops. The cause of the missing access points was not found.
- The clock tree is built without the tree builder's double-spacing rule (`-apply_ndr none`), so the clock nets have
  the default spacing to their neighbours. No crosstalk analysis was run, and the sign-off command has none.
- DRC was run on the windows that the sign-off command drew, not on the whole die.
- Static drop at 1.25 times full load, fed at the bumps: VSS 2.85% and VDD 2.79% against 3% a rail
  (`own-checks-7`), a margin of 0.15 points.
- signoff's mutant check catches 26 of 30 drawn mutants at the top, exactly its bar, and 19 of 20 in control logic.
  The five survivors only make a clock gate, an SRAM enable or a reset release act more often or earlier, which no
  port shows.
- The weight broadcast toggles the inputs of both tiles of a column when only one is busy (`power-1`).
- The clock script keeps a hand-built trunk (`TOP_CLOCK_TRUNK`) that is not used; `doc/floorplan.rst` says why.
