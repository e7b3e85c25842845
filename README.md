# Track finder core

The neural-network track finder core of a drift-chamber trigger ASIC, in ASAP7 at 1.125 GHz. Hits of eight phi sectors
arrive on a 64-bit AXI4-Stream, are paired on adjacent superlayers, scored by eight identical INT8 classifier tiles
running one weight schedule in lockstep, and merged into track candidates that leave on a second 64-bit AXI4-Stream.
The classifier tile (`classifier_tile`) is hardened once and placed eight times around a spine of top-level logic and
13 SRAMs (`track_finder`).

![Top level routed, after one round of its ECO stage (top-signoff-1)](runs/pictures/track_finder_routed.png)

The design is **not signed off**. The classifier tile is signed off: every check of the sign-off command passes on its
routed layout (`SIGNOFF PASS`, run `tile-signoff-1`). The top level is synthesized from the frozen RTL, placed, given
its clock tree, routed at full size (`top-route-3`) and taken through one round of its scripted ECO stage, which took
3 hours 39 minutes on 14 threads (`top-eco-3`). On that layout (`top-signoff-1`) LVS, DRC (on the 190 of 946 windows
that the command drew) and 11 other checks of the sign-off command pass, and five are open: size (60,075 cells against
48,000), slack (17 hold endpoints at FF by at most 9.9 ps, one setup endpoint by 0.06 ps), electrical (two pins over
the slew limit), clocks (port-register skew, caused by the scan-port budgets of the functional SDC of that build, and
passing with the committed SDC) and routing (one M4 spacing at the abutting label SRAMs). The committed flow holds
four changes that rebuild the top: false paths on the scan ports in the functional mode with their proof
(`scan-ports-1`), a clock tree without long leaf wires (`top-cts-4`), a denser supply grid on M7 to M9 (`top-ir-1`)
and a track between the label SRAMs (`top-drc-0`). Its rebuild has been routed with no violation, after a global route
with no overflow, +20.1 ps of setup and a quarter of the hold cells of the older tree (`top-route-4`); its ECO stage
and sign-off have not been run yet. The RTL is frozen. Every open item is
listed in `signoff/pending` and below.

## Targets and results

Figures are from the runs named in the last column; `runs/README.rst` lists every run, and `runs/signoff.csv` holds
the figures that the sign-off command recorded.

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Edges per kcycle at 24 lanes, full load | >= 450 | 453.8 | `tile-signoff-1` (bench, test=full_load) |
| Edges per kcycle, uneven load (recorded) | none | 410.9 | `tile-signoff-1` (test=spread) |
| Edges per kcycle at the highest acceptance (recorded) | none | 437.2 | `tile-signoff-1` (test=saturation) |
| Tile: every sign-off check | SIGNOFF PASS | SIGNOFF PASS (26 checks) | `tile-signoff-1` |
| Tile setup slack at SS, hold slack at FF, routed (both modes, OCV, uncertainty) | >= 0 | +41.7 ps, +6.2 ps | `tile-signoff-1` |
| Tile outline | <= 1.5:1 at 60% | 95.47 x 65.88 um, 1.45:1, 60.6% | `tile-signoff-1` |
| Tile keep-out (12 x 12 um, no cells, no M1 to M4) | clean | clean | `tile-place-1` |
| SLVT share per level | <= 28% | tile 0.32%, top 0.53% (final databases, top after ECO) | `own-checks-3` |
| Tile power at TT, full-load window | recorded | 14.04 mW | `tile-signoff-1` |
| Tile static drop at that power | share of 3% | 0.27% | `tile-signoff-1` |
| Top setup slack at SS after placement | >= -45 ps before routing | -56.2 ps (label SRAM address); +20.1 ps for the netlist before the assertion guards | `top-route-1`, `top-place-2` |
| Top setup and hold after the clock tree (placement parasitics) | >= 0 | +1.7 ps at SS, hold +5.0 ps (to a 5 ps margin), 409 hold cells (committed flow); 1,785 with the older tree | `top-route-4`, `top-route-2` |
| Top global-route overflow | 0 | 0 (19.94% of the resources) | `top-route-4` |
| Top setup and hold on global routes, after setup repair | >= 0 | +20.1 ps at SS; hold -40.1 ps at FF (left to the ECO stage) | `top-route-4` |
| Top detailed route | 0 violations | 0 after 6 iterations (27,607 after the first), committed flow, 12 threads; 1 (M4 spacing at a label SRAM) with the older flow | `top-route-4`, `top-route-3` |
| Top setup and hold on detailed routes, before ECO (extracted) | >= 0 | setup -5.1 ps at SS (4 endpoints), hold -39.9 ps at FF (334 endpoints at both corners), 173 pins over the slew limit | `top-route-4` |
| Scan chains (at most 300 flops, one clock each, shift simulation) | pass | tile 8 chains of 289 to 290; top 112 chains of 208 to 290, all pass | `own-checks-3` (final netlists, top after ECO) |
| Scan ports reach only scan inputs held by `scan_en`, and come only from scan flops (proof of the functional false paths) | pass | tile 8 and 8 ports, top 112 and 112 ports; all 2,314 and 12,614 scan enables on `scan_en` | `own-checks-3` (final netlists, top after ECO); `scan-ports-1` |
| No unknown control output after reset (four-state, Icarus) | pass | pass, 4 outputs and 6 tile-boundary controls | `own-checks-1` |
| Idle and two-sector power ratios at TT | <= 15%, <= 40% | 5.3%, 32.7% (top after ECO, with its parasitics; 159.3 mW at full load) | `own-checks-3` |
| Static drop per rail at 1.25 x full load | <= 3% | VDD 2.64%, VSS 2.72% (top after ECO, with its parasitics); 3.29% and 3.24% before ECO | `own-checks-3`, `own-checks-2` |
| Setup and hold of the routed top (both modes, OCV, uncertainty) | >= 0 | after one ECO round: -0.06 ps at SS (1 endpoint), hold -9.9 ps at FF (17 endpoints); before ECO -14.1 ps and -37.6 ps | `top-signoff-1`, `top-signoff-0` |
| Register clock slew at TT, routed top | <= 60 ps | pass after one ECO round (139 pins over before it, worst 192 ps) | `top-signoff-1` |
| Flat timing of both levels | >= 0 | after one ECO round: setup -0.1 ps at SS, hold -9.9 ps at FF; -3.1 ps at a tile's scan input, -1.3 ps from a tile into an edge engine (before ECO -14.1, -37.6, -6.2 and -21.6 ps) | `own-checks-3` |
| Top: every sign-off check, DRC and LVS | SIGNOFF PASS | not signed off (after one ECO round): LVS, DRC (190 of 946 windows) and 11 more checks pass; size, slack, electrical, clocks (port-register skew) and routing (1 violation) are open; gate-level runs, equivalence, power and drop of the command not run | `top-signoff-1` |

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
| `doc/` | Specification, interface, floorplan, constraints, design review |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Open items

- The top is not finished. After one round of its ECO stage (`top-eco-3`) it misses hold at FF on 17 endpoints by
  at most 9.9 ps, setup at SS on one endpoint by 0.06 ps, and the slew limit on two pins (`top-signoff-1`). The
  round met +25.5 ps of setup and +5.0 ps of hold on its own estimate, and the route of its 1,100 changed nets took the
  rest back. A second round would repair them, but its route makes the same pass over the whole die for the nets
  without wires (78 minutes here), so it was not run.
- The committed flow differs from the one that built the top's layout in four places, each of which rebuilds the top:
  the functional SDC's false paths on the scan ports (`scan-ports-1`), the clock tree of `top-cts-4`, the supply grid
  of `top-ir-1` and the track between the label SRAMs (`top-drc-0`). They have been built through global route
  (`top-route-4`); the detailed route was running when this was written, and none of them has been signed off.
  The grid change is the part of `top-ir-1` that costs no lower-layer tracks (M7 at 5.4 um, M8 and M9 2.0 um wide);
  its M5 straps at half pitch, which read 2.10% and 1.83% in that estimate, were left out because they double the
  via stacks in the congested spine.
- Port-register skew: 19 port registers lie more than 44.4 ps from the mean arrival at SS (`top-signoff-1`), ends of
  scan chains that the functional SDC of that build timed like the hit port, although the specification budgets the
  scan ports in the shift mode only. With the committed SDC's false paths on the scan ports, proven by
  `make scan-ports` on both levels' final netlists, every item of the clocks check passes on the same layout, and so do
  crossings, constrained, exceptions and sdc (`top-signoff-1`). The layout was built with the older SDC, which timed
  those ports.
- Route: one M4 spacing violation remains, where a read-data pin of label SRAM 0 lies 48 nm from the abutting label
  SRAM 1 (`top-signoff-1`, `top-drc-0`); the committed floorplan puts one M4 track between them.
- The frozen RTL's top netlist places at -56.2 ps at SS on the label SRAM's read address (the review's DR-11), 11 ps
  beyond the -45 ps allowed before routing; the netlist of the same logic before the assertion guards placed at
  +20.1 ps. After the tree the repair brings it to +0.3 ps, and on the repaired global routes that address reads
  +26.5 ps (`top-route-2`). On the routed top after ECO it is not among the misses (`top-signoff-1`).
- Hold repair at the top adds 409 cells after the tree with the committed clock tree (`top-route-4`; 1,785 with the
  older tree in `top-route-2`, and 8,513 in `top-route-1`, 7,670 of them in front of scan inputs).
- Static drop passes on the top after ECO at 1.25 times full load: VDD 2.64%, VSS 2.72% (`own-checks-3`), against
  3.29% and 3.24% before ECO (`own-checks-2`). The worst node before ECO was a clock buffer at the end of a 6.5 um row
  between two weight SRAMs, 3.8 um from its M5 strap (`top-ir-1`), whose load the ECO stage's clock buffers split.
  The margin rests on where the tree puts its buffers, so a rebuilt top must be measured again.
- The weight broadcast toggles the inputs of both tiles of a column when only one is busy: in the two-sector run the
  idle tiles of the busy columns draw 0.40 and 0.39 mW, against 0.05 mW for the other idle tiles (`power-1`).
- Size: the top's own logic synthesizes to 65,148 cells, 60,075 as the sign-off command counts them, against the lock's
  48,000 (`track_finder:size`). A flat synthesis with inferred clock gates and the kit's weak complex gates gives 46,205
  and passes the check, but its tree leaves the hit ingest's core clock-gate enable 209 ps short, it needs 3,397 hold
  buffers after the tree (409 in the committed flow) and its global route did not clear, so it is not in the flow
  (`top-size-1`).
- signoff's mutant check catches 26 of 30 drawn mutants at the top, exactly its bar, and 19 of 20 in control logic.
  The five survivors only make a clock gate, an SRAM enable or a reset release act more often or earlier, which no
  port shows.
- DRC was run on the windows that the sign-off command drew: 36 of the tile's 70, and 190 of the top's 946.
- The clock script keeps a hand-built trunk (`TOP_CLOCK_TRUNK`) that is not used; `doc/floorplan.rst` says why.
