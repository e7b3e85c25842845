# Track finder core

The neural-network track finder core of a drift-chamber trigger ASIC, in ASAP7 at 1.125 GHz. Hits of eight phi sectors
arrive on a 64-bit AXI4-Stream, are paired on adjacent superlayers, scored by eight identical INT8 classifier tiles
running one weight schedule in lockstep, and merged into track candidates that leave on a second 64-bit AXI4-Stream.
The classifier tile (`classifier_tile`) is hardened once and placed eight times around a spine of top-level logic and
13 SRAMs (`track_finder`).

![Top level routed, before its ECO stage (top-signoff-0)](runs/pictures/track_finder_routed.png)

The design is **not signed off**. The classifier tile is signed off: every check of the sign-off command passes on its
routed layout (`SIGNOFF PASS`, run `tile-signoff-1`). The top level is synthesized from the frozen RTL, placed, given
its clock tree and routed at full size: its detailed route ends with one violation after 4 hours 48 minutes on 14
threads (`top-route-3`). Before its ECO stage it reads -14.1 ps of setup at SS on one endpoint and -37.6 ps of hold at
FF on 264 endpoints. A GDS, the hand-off views and part of the sign-off run were made from that database before ECO
(`top-signoff-0`); the ECO stage, which repairs setup, hold and slew and routes again, has not completed a round on the top, so its
final layout, the rest of its sign-off run and the project's own checks on it are still to come, and the top, and with
it the core, is not signed off. The RTL is frozen. Every open item is listed in `signoff/pending` and below.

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
| SLVT share per level | <= 28% | tile 0.32% (final), top 0.41% (after global route) | `own-checks-1` |
| Tile power at TT, full-load window | recorded | 14.04 mW | `tile-signoff-1` |
| Tile static drop at that power | share of 3% | 0.27% | `tile-signoff-1` |
| Top setup slack at SS after placement | >= -45 ps before routing | -56.2 ps (label SRAM address); +20.1 ps for the netlist before the assertion guards | `top-route-1`, `top-place-2` |
| Top setup and hold after the clock tree (placement parasitics) | >= 0 | +0.3 ps at SS, hold +5.0 ps (to a 5 ps margin), 1,785 hold cells | `top-route-2` |
| Top global-route overflow | 0 | 0 (19.9% of the resources) | `top-route-2` |
| Top setup and hold on global routes, after setup repair | >= 0 | +20.1 ps at SS; hold -34.7 ps at FF (241 endpoints, left to the ECO stage) | `top-route-2` |
| Top detailed route | 0 violations | 1 (M4 spacing at a label SRAM) after 64 iterations, 4 h 48 min on 14 threads; 92 after the fourth iteration | `top-route-3` |
| Scan chains (at most 300 flops, one clock each, shift simulation) | pass | tile 8 chains of 289 to 290; top 112 chains of 208 to 290, all pass | `own-checks-1` (top on the netlist after global route) |
| No unknown control output after reset (four-state, Icarus) | pass | pass, 4 outputs and 6 tile-boundary controls | `own-checks-1` |
| Idle and two-sector power ratios at TT | <= 15%, <= 40% | 4.7%, 31.1% (estimate: top after global route, no top parasitics) | `power-1` |
| Static drop per rail at 1.25 x full load | <= 3% | VDD 2.36%, VSS 2.60% (same estimate) | `power-1` |
| Setup and hold of the routed top (both modes, OCV, uncertainty) | >= 0 | before ECO: -14.1 ps at SS (1 endpoint), hold -37.6 ps at FF (264 endpoints); the ECO stage has not run | `top-signoff-0` |
| Flat timing of both levels | >= 0 | not run | |
| Top: every sign-off check, DRC and LVS | SIGNOFF PASS | not signed off: 17 checks run before ECO, 9 pass; slack, electrical (slew, 14 unbuffered scan ports), clocks (clock slew over 60 ps at TT, port-register skew) and routing (2 violations) fail, size is open; DRC, LVS, gate-level, equivalence, power and drop not run | `top-signoff-0` |

## Use

Tools: the `signoff` command on this machine is the project's sign-off and is required. The flow also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make.

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, the vector check, signoff's lock, design, bench, mutants and coverage checks at both levels, the tile through placement with its floorplan check (and that check failing on a bad copy), the top's synthesis, and `signoff run --early` on both levels. Its last line is `N passed, N failed`. |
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
| `scripts/` | The project's own sign-off checks: floorplan, scan shift, four-state, flat timing, power ratios, drop per rail, SLVT share |
| `signoff/`, `design.json`, `designs/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, floorplan, constraints, design review |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Open items

- The top is not finished. Its detailed route ends with one violation, an M4 spacing violation between a read-data
  wire of sector engine 0's label SRAM and engine 1's label SRAM (`top-route-3`), and the sign-off command's routing
  check finds a second, an M2 corner spacing violation that the router did not report (`top-signoff-0`); the route took 4 hours 48 minutes on
  14 threads, of which the first three iterations took 3 hours and the stubborn-tiles iteration that cleared 9 of the
  last 10 violations 32 minutes. Its ECO stage (three rounds of setup, hold and slew repair on extracted parasitics,
  each routed again) has not completed a round: tried on the routed top, it stopped first on an inconsistent
  parasitic state and then on congestion in its incremental global route, both fixed in `flow/track_finder/eco.tcl`,
  and its first round's detailed route was stopped unfinished (`top-signoff-0`). Still to come are the final database, the rest of the sign-off run (DRC, LVS, gate-level
  runs, equivalence, power, drop) and the project's own checks on the final top. Before ECO the routed top misses
  setup by 14.1 ps at SS on one endpoint and hold by up to 37.6 ps at FF on 264 endpoints, and 148 pins are over the
  320 ps slew limit at SS (`top-signoff-0`).
- The top's clock tree is built to the Liberty's 320 ps slew limit, but the sign-off command holds clock pins to 60 ps
  at TT: 139 of 12,628 register clock pins are over (worst 192 ps), and 17 of 212 port registers lie more than 44.4 ps
  from the mean arrival at SS (`top-signoff-0`). The tree's settings, or an ECO step on the clock nets, must change.
- 14 of the top's scan ports (`scan_in[111]`, `scan_out[65]`, `scan_out[66]`, `scan_out[102]`, `scan_out[106]` and
  9 more) meet logic with no buffer between, which the sign-off command's electrical check fails (`top-signoff-0`).
- The frozen RTL's top netlist places at -56.2 ps at SS on the label SRAM's read address (the review's DR-11), 11 ps
  beyond the -45 ps allowed before routing; the netlist of the same logic before the assertion guards placed at
  +20.1 ps. After the tree the repair brings it to +0.3 ps, and on the repaired global routes that address reads
  +26.5 ps (`top-route-2`); routed timing of the path is not measured yet.
- Hold repair at the top adds 1,785 cells after the tree, since the chains are ordered by clock arrival once the tree
  is built (`top-route-2`; 8,513 in `top-route-1`, 7,670 of them in front of scan inputs).
- Power ratios and drop per rail are measured on stand-ins (the top's netlist after global route, without its
  parasitics); the figures above are estimates until the final top is measured.
- The weight broadcast toggles the inputs of both tiles of a column when only one is busy: in the two-sector run the
  idle tiles of the busy columns draw 0.40 and 0.39 mW, against 0.05 mW for the other idle tiles (`power-1`).
- Size: the top's own logic synthesizes to 65,169 cells against the lock's 48,000 (`track_finder:size`).
- signoff's mutant check catches 26 of 30 drawn mutants at the top, exactly its bar, and 19 of 20 in control logic.
  The five survivors only make a clock gate, an SRAM enable or a reset release act more often or earlier, which no
  port shows.
- The tile's DRC was run on the 36 of its 70 windows that the sign-off command drew.
- The clock script keeps a hand-built trunk (`TOP_CLOCK_TRUNK`) that is not used; `doc/floorplan.rst` says why.
