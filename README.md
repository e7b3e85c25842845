# Track finder core

The neural-network track finder core of a drift-chamber trigger ASIC, in ASAP7 at 1.125 GHz. Hits of eight phi sectors
arrive on a 64-bit AXI4-Stream, are paired on adjacent superlayers, scored by eight identical INT8 classifier tiles
running one weight schedule in lockstep, and merged into track candidates that leave on a second 64-bit AXI4-Stream.
The classifier tile (`classifier_tile`) is hardened once and placed eight times around a spine of top-level logic and
13 SRAMs (`track_finder`).

![Top level of record, routed with the flow of commit 5f80b3a after its ECO and fix stages (top-route-11, signed in top-signoff-6)](runs/pictures/track_finder_routed.png)

The design is **not signed off**. The classifier tile is signed off: every check of the sign-off command passes on its
routed layout (`SIGNOFF PASS`, runs `tile-signoff-1` to `tile-signoff-7`; the second, third and fifth to seventh on
rebuilds in an empty build folder, the fourth to seventh on the present RTL).

The top's RTL drives `hit_tready`, `track_tvalid`, `track_tlast` and `ring_out_valid` from scan flops with a
synchronous clear through an AND gate with the synchronized reset, so these outputs are low from the assertion of a
reset and every flop but the synchronizers' is on a scan chain. The top's layout of record, `top-route-11`, is built
from this RTL (commit b15cf79) by the committed flow of commit 5f80b3a, from an empty build folder. Its fix stage
reads the hold of the paths into the tiles and from the input ports in the flat timing of both levels and repairs
them to what that timing reads, and brings the port registers near their clock's mean arrival: the core reset
synchronizer's last stage, which drives the port outputs' AND gates, is now clocked from its leaf's parent buffer.
On this layout the sign-off command ends in `SIGNOFF FAIL` (`top-signoff-6`): 27 checks pass, among them setup
+15.3 ps at SS and hold +0.5 ps at FF in both modes, port-register skew (28.2 ps at SS against 44.4 ps), LVS, DRC on
the windows that the command drew, the gate-level runs (24 of 24, `port_reset` included), equivalence, the match of
the netlist to the RTL, power (204.6 mW at TT), static drop and levels. Two are not met:

- clocks: the clock slew at that synchronizer stage's clock pin is 63.9 ps at TT against 60 ps (1 of 12,575
  register clock pins, in both modes). The pin now hangs on the long wire of a net one level up the tree, and the
  fix stage that moved it did not check its slew. The two items are listed in `signoff/pending`.
- size: 58,991 cells as the command counts them, against 48,000.

Of the project's own checks on that layout (`own-checks-8`), flat timing passes (hold +0.5 ps at FF in both modes,
+2.1 ps at the worst path into a tile), the scan check passes (112 chains of 207 to 290 flops, only the
synchronizers' 14 flops outside), the label find path passes (380.3 and 449.7 ps against the review's 480 ps), and
four-state, scan ports, floorplan, SLVT share, power ratios and static drop per rail pass; each fails on its bad
input, as it must.
A variant with RTL clock gates and a flat synthesis, kept as an RTL patch and a flow setting (`TOP_SYNTH_FLAT=1`), is
within the size limit on the present RTL and passes the RTL check, bench, coverage and mutants (`top-size-10`), but
misses setup on its global routes (`top-size-6`, `top-size-8`). The RTL is frozen.

## Targets and results

Figures are from the runs named in the last column; `runs/README.rst` lists every run, and `runs/signoff.csv` holds
the figures that the sign-off command recorded.

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Edges per kcycle at 24 lanes, full load | >= 450 | 453.8 | `tile-signoff-1` (bench, test=full_load) |
| Edges per kcycle, uneven load (recorded) | none | 410.9 | `tile-signoff-1` (test=spread) |
| Edges per kcycle at the highest acceptance (recorded) | none | 437.2 | `tile-signoff-1` (test=saturation) |
| Tile: every sign-off check | SIGNOFF PASS | SIGNOFF PASS (27 checks; 26 in the first run), on the present RTL too | `tile-signoff-7`, `tile-signoff-6`, `tile-signoff-4`, `tile-signoff-2`, `tile-signoff-1` |
| Tile setup slack at SS, hold slack at FF, routed (both modes, OCV, uncertainty) | >= 0 | +41.7 ps, +6.2 ps | `tile-signoff-1` |
| Tile outline | <= 1.5:1 at 60% | 95.47 x 65.88 um, 1.45:1, 60.6% | `tile-signoff-1` |
| Tile keep-out (12 x 12 um, no cells, no M1 to M4) | clean | clean | `tile-place-1` |
| SLVT share per level | <= 28% | tile 0.32%, top 0.74% (510 of 69,353 cells; final databases) | `own-checks-8` (layout of `top-route-11`) |
| Tile power at TT, full-load window | recorded | 14.04 mW | `tile-signoff-1` |
| Tile static drop at that power | share of 3% | 0.27% | `tile-signoff-1` |
| Top setup slack at SS after placement | >= -45 ps before routing | -56.2 ps (label SRAM address); +20.1 ps for the netlist before the assertion guards | `top-route-1`, `top-place-2` |
| Top setup and hold after the clock tree (placement parasitics) | >= 0 | +0.6 ps at SS, hold +5.0 ps at FF (to a 5 ps margin) | `top-route-11` (as `top-route-8`) |
| Top global-route overflow | 0 | 0 (20.80% of the resources, 22 extra rounds) | `top-route-11` |
| Top setup and hold on global routes, after setup and hold repair | >= 0 | -96.5 ps at SS (2 endpoints, `u_regs/run_active`), +8.9 ps at FF; the flow goes on to the detailed route | `top-route-11` |
| Top detailed route | 0 violations | 0 after the seventh pass (26,965 after the first), 19 min 20 s on 13 threads | `top-route-11` |
| Top setup and hold on detailed routes, before ECO (extracted) | >= 0 | setup -52.3 ps at SS, hold -10.5 ps (SS) and -5.8 ps (FF); 738 slew and 5 load violations | `top-route-11` |
| Scan chains (at most 300 flops, one clock each, every flop but a synchronizer's, shift simulation) | pass | tile 8 chains of 289 to 290, top 112 chains of 207 to 290, all shift; 14 flops without scan, all synchronizers' stages | `own-checks-8` |
| Scan ports reach only scan inputs held by `scan_en`, and come only from scan flops (proof of the functional false paths) | pass | tile 8 and 8 ports, top 112 and 112 ports; 12,962 scan enables at the top low while `scan_en` is 0 | `own-checks-8`; `scan-ports-1` |
| No unknown control output after reset (four-state, Icarus) | pass | pass, 4 outputs and 6 tile-boundary controls | `own-checks-8` |
| Idle and two-sector power ratios at TT | <= 15%, <= 40% | 5.1%, 32.9% (159.5 mW at full load in the check's window) | `own-checks-8` |
| Static drop per rail at 1.25 x full load | <= 3% | VDD 2.79% (top 2.45 + tile 0.34), VSS 2.85% (top 2.52 + tile 0.33) | `own-checks-8` |
| Setup and hold of the routed top (both modes, OCV, uncertainty) | >= 0 | setup +15.3 ps at SS, hold +0.5 ps at FF; recovery at the synchronizers' asynchronous clears +819 ps at SS | `top-signoff-6` |
| Register clock slew at TT, routed top | <= 60 ps | **fail**: 63.9 ps at `u_core_reset_sync/rst_n_sync`, the port register that the fix stage clocked one level up the tree; the other 12,574 pins pass | `top-signoff-6` |
| Port-register skew at SS, routed top | <= 44.4 ps | 28.2 ps (`u_ingest/port_valid`, early) of the 118 port registers; the core reset synchronizer's last stage, 49.8 ps late on the layout before (`top-signoff-5`), is clocked from its leaf's parent buffer | `top-signoff-6` |
| Flat timing of both levels | >= 0 | setup +15.3 ps at SS; hold +20.6 ps at SS and +0.5 ps at FF in the functional mode, +3.9 ps at SS and +0.5 ps at FF in the shift mode; +2.1 ps at the worst path into a tile (shift mode, FF) | `own-checks-8` |
| Top: every sign-off check, DRC and LVS | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, among them LVS, DRC on the drawn windows, gate-level runs (24 of 24, `port_reset` included), equivalence, RTL match, power (204.6 mW at TT), static drop, levels, bench and goals; clocks fails on the clock slew of one register (above), size is open | `top-signoff-6` |
| Top: netlist matches the RTL (sign-off RTL check) | pass | pass | `top-signoff-6` |
| Top synthesized size, buffers and ties aside | <= 48,000 | 58,991 (layout of record); 45,126 for the variant `TOP_SYNTH_FLAT=1` with its RTL patch, not in the flow by default | `top-signoff-6`, `top-size-10` |
| Label find path, routed (review DR-11) | <= 480 ps of logic and wire | 380.3 and 449.7 ps, setup +191.8 and +122.4 ps at SS, hold +11.7 and +11.6 ps at FF at `addr_in`; no cell on the address nets | `own-checks-8` |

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
| `make top-fix` | The top's fix stage after its ECO stage: the hold misses and slew misses that the ECO stage leaves, hold at the tiles' inputs and after the input ports judged with the flat timing of both levels, and port registers far from their clock's mean arrival, repaired where they are and only those nets routed again. |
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

- Register clock slew fails at the top (`top-signoff-6`): 63.9 ps at TT against 60 ps at the clock pin of
  `u_core_reset_sync/rst_n_sync`, in both modes, the only pin of 12,575 over. The fix stage of the layout of record
  (commit 5f80b3a) clocked that port register from the input net of its leaf's buffer (`clknet_3_0_0_clk_regs_again`)
  for the port-register skew and read only the pin's arrival; that net's long wire gives the pin a slow edge. The
  committed fix stage instead times each port register that is out of the skew bound or over the clock-slew bound on
  every candidate clock (its own net or one of the two nets above it, directly or through one of four buffers beside
  it) and takes the one with the widest margin to both bounds, in every round of the stage
  (`flow/track_finder/port_clocks.tcl`). It was tried only on the tile, with a tightened bound (`clock-probe-1`).
  The top rebuilt with it (`top-route-12`) repeated `top-route-11` through the ECO stage. Its fix stage read the
  direct tap one level up at 63.3 ps of slew on its corrected estimate, and took a `BUFx4` two levels up, 7.9 ps
  before the mean with 12.8 ps of slew on that estimate; the stage did not finish, and no final database or sign-off run exists, so
  the layout of record and its figures are still those of `top-route-11`. Both items are listed in
  `signoff/pending`.
- Size is open at the top (`track_finder:size`): the per-module synthesis of the layout of record holds 58,991 cells
  as the sign-off command counts them, against 48,000 (`top-signoff-6`). ASAP7's flops have only a QN output, so
  every flop output that crosses a module's edge keeps an inverter, and 4,183 flops with an enable get a feedback
  multiplexer on every bit (`top-size-1`). The variant kept in the repository adds 103 RTL clock gates and a few
  enable changes (`eco/size_rtl.patch`, applied by make to a copy of `rtl/`) and is synthesized flat with
  `TOP_SYNTH_FLAT=1`. On the present RTL it gives 45,126 cells and passes the RTL check, bench, coverage and mutants
  (26 of 30, 19 of 20) under `signoff/track_finder_size.toml` (`top-size-10`). It misses setup by 188.9 ps on its
  global routes after repair (`top-size-6`), and by 140.9 ps with repeaters on long wires ahead of the tree
  (`top-size-8`). It has not been detail-routed, so the flow does not use it by default, and its gate-level runs,
  equivalence and crossings were not run.
- The bench's `core_reset` run ends with a stop, and the run must end within 16 status reads, which a count of
  edges in a tile left over from a core reset prevents. The sign-off command's bench, coverage and mutant checks pass
  with that step on the RTL (`bench-2`), but its gate-level runs have not run with it: those of `top-signoff-6` used
  the bench before it, and so did the size variant's checks in `top-size-10`.
- Hold at FF is +0.5 ps on the top (`top-signoff-6`), at `u_ingest/g_column[1].stage[46]`; the flow repairs hold to
  a 5 ps margin on global routes and 20 ps in the fix stage, and the routed wires took the rest.
- The top's global-route stage ended with setup -96.5 ps at SS on its estimates (`top-route-11`, as in `top-route-10`), and the flow went
  on to the detailed route, which its make rules allow; the ECO stage closed setup on the extracted route
  (+15.3 ps).
- The fix stage's route stops on DRT-1231 (no access point) at the `SE` pins of two scan flops that it does not
  touch, and a second route in the same session reports shorts that the written database does not hold
  (`drc-probe-3`). The stage's first attempt therefore removes the wires of those two nets before its route
  (`FIX_UNROUTE_FIRST`), and an attempt that still stops on it names its nets and ends, and make runs the next, up to
  four in all; in `top-route-11` one attempt sufficed. The cause of the missing access points was not found.
- The clock tree is built without the tree builder's double-spacing rule (`-apply_ndr none`), so the clock nets have
  the default spacing to their neighbours. No crosstalk analysis was run, and the sign-off command has none.
- DRC was run on the windows that the sign-off command drew, not on the whole die.
- Static drop at 1.25 times full load, fed at the bumps: VSS 2.85% and VDD 2.79% against 3% a rail
  (`own-checks-8`), a margin of 0.15 points.
- signoff's mutant check catches 26 of 30 drawn mutants at the top, exactly its bar, and 19 of 20 in control logic
  (`bench-2`).
  The five survivors only make a clock gate, an SRAM enable or a reset release act more often or earlier, which no
  port shows.
- The weight broadcast toggles the inputs of both tiles of a column when only one is busy (`power-1`).
- The clock script keeps a hand-built trunk (`TOP_CLOCK_TRUNK`) that is not used; `doc/floorplan.rst` says why.
