# Track finder core

The neural-network track finder core of a drift-chamber trigger ASIC, in ASAP7 at 1.125 GHz. Hits of eight phi sectors
arrive on a 64-bit AXI4-Stream, are paired on adjacent superlayers, scored by eight identical INT8 classifier tiles
running one weight schedule in lockstep, and merged into track candidates that leave on a second 64-bit AXI4-Stream.
The classifier tile (`classifier_tile`) is hardened once and placed eight times around a spine of top-level logic and
13 SRAMs (`track_finder`).

![Top level of record, routed with the flow of commit 44fd0af after its ECO and fix stages (top-route-7, signed in top-signoff-4)](runs/pictures/track_finder_routed.png)

The design is **not signed off**. The classifier tile is signed off: every check of the sign-off command passes on its
routed layout (`SIGNOFF PASS`, runs `tile-signoff-1` to `tile-signoff-3`, the last two on rebuilds in an empty build
folder).

The top's RTL drives `hit_tready`, `track_tvalid`, `track_tlast` and `ring_out_valid` from scan flops with a
synchronous clear through an AND gate with the synchronized reset, so these outputs are low from the assertion of a
reset and every flop but the synchronizers' is on a scan chain. On this RTL the top has been built by the committed
flow only as far as global routing (`top-route-8`), where setup missed by 330.7 ps at SS because the global router
sent a clock net of the register tree 413 um round for a 74 um box; the flow now routes such clock nets again
(`grt-probe-1`), and the run with that step (`top-route-10`) had not finished when this was written. On the present RTL the
sign-off command's design rules, bench (16 runs, `port_reset` among them), coverage and mutants pass, and so does the
four-state check (`top-route-8`); the command's checks that need a routed top have not run on it.

The top's layout of record, `top-route-7`, and every top figure below marked with it or with `top-signoff-4` or
`own-checks-6`, were built from the RTL of commit 44fd0af, in which the synchronized resets cleared those four outputs
asynchronously and their registers were outside the scan chains. On that layout every check of the sign-off command
but one passes (`SIGNOFF OPEN`, `top-signoff-4`): setup +15.9 ps at SS and hold +4.5 ps at FF in both modes, recovery
and removal, slew, clocks, the match of the netlist to the RTL of that commit, equivalence, the gate-level runs, LVS,
DRC on the windows that the command drew, power (203.9 mW at TT) and static drop. The open item is size: 59,068 cells
as the command counts them, against 48,000. Three of the project's own checks fail on that layout: flat timing (hold
-2.0 ps at SS in the shift mode at the first scan input of one chain), the scan check (the four port registers outside
the chains) and the label find path (engine 1 at 522.7 ps against the review's 480 ps). A variant with RTL clock gates
and a flat synthesis, kept as an RTL patch and a flow setting (`TOP_SYNTH_FLAT=1`), is within the size limit on the
present RTL and passes the RTL check, bench, coverage and mutants (`top-size-10`), but misses setup on its global
routes (`top-size-6`, `top-size-8`). The RTL is frozen.

## Targets and results

Figures are from the runs named in the last column; `runs/README.rst` lists every run, and `runs/signoff.csv` holds
the figures that the sign-off command recorded.

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Edges per kcycle at 24 lanes, full load | >= 450 | 453.8 | `tile-signoff-1` (bench, test=full_load) |
| Edges per kcycle, uneven load (recorded) | none | 410.9 | `tile-signoff-1` (test=spread) |
| Edges per kcycle at the highest acceptance (recorded) | none | 437.2 | `tile-signoff-1` (test=saturation) |
| Tile: every sign-off check | SIGNOFF PASS | SIGNOFF PASS (27 checks; 26 in the first run) | `tile-signoff-2`, `tile-signoff-1` |
| Tile setup slack at SS, hold slack at FF, routed (both modes, OCV, uncertainty) | >= 0 | +41.7 ps, +6.2 ps | `tile-signoff-1` |
| Tile outline | <= 1.5:1 at 60% | 95.47 x 65.88 um, 1.45:1, 60.6% | `tile-signoff-1` |
| Tile keep-out (12 x 12 um, no cells, no M1 to M4) | clean | clean | `tile-place-1` |
| SLVT share per level | <= 28% | tile 0.32%, top 0.60% (final databases) | `own-checks-6` (layout of `top-route-7`) |
| Tile power at TT, full-load window | recorded | 14.04 mW | `tile-signoff-1` |
| Tile static drop at that power | share of 3% | 0.27% | `tile-signoff-1` |
| Top setup slack at SS after placement | >= -45 ps before routing | -56.2 ps (label SRAM address); +20.1 ps for the netlist before the assertion guards | `top-route-1`, `top-place-2` |
| Top setup and hold after the clock tree (placement parasitics) | >= 0 | +1.3 ps at SS, hold +4.2 ps (to a 5 ps margin) | `top-route-6` |
| Top global-route overflow | 0 | 0 (19.62% of the resources, 6 extra rounds) | `top-route-6` |
| Top setup and hold on global routes, after setup and hold repair | >= 0 | +11.3 ps at SS, +10.0 ps at FF, 1,133 hold cells; on the present RTL -330.7 ps at SS, -31.5 ps, behind a clock net routed the long way | `top-route-6`, `top-route-8` |
| Top detailed route | 0 violations | 0 after 8 iterations (24,532 after the first), 14 min 42 s on 13 threads without the clock tree's spacing rule; 5 h 7 min with it | `top-route-6`, `top-route-5` |
| Top setup and hold on detailed routes, before ECO (extracted) | >= 0 | setup +9.5 ps at SS, hold -13.5 ps at FF (5 endpoints) | `top-route-6` |
| Scan chains (at most 300 flops, one clock each, every flop but a synchronizer's, shift simulation) | pass | layout of record: tile 8 chains of 289 to 290, pass; top 112 chains of 206 to 290, all shift, but 18 flops without scan, 4 of them the port registers: fail. Present RTL at global routing: 112 chains of 207 to 290, 14 flops without scan, all synchronizers', pass | `own-checks-6` and `top-route-8` |
| Scan ports reach only scan inputs held by `scan_en`, and come only from scan flops (proof of the functional false paths) | pass | tile 8 and 8 ports, top 112 and 112 ports; 12,962 scan enables at the top low while `scan_en` is 0 | `own-checks-5`; `scan-ports-1` |
| No unknown control output after reset (four-state, Icarus) | pass | pass, 4 outputs and 6 tile-boundary controls, on the present RTL | `top-route-8` |
| Idle and two-sector power ratios at TT | <= 15%, <= 40% | 5.1%, 32.6% (158.8 mW at full load in the check's window) | `own-checks-6` |
| Static drop per rail at 1.25 x full load | <= 3% | VDD 2.98% (top 2.64 + tile 0.34), VSS 2.44% | `own-checks-6` |
| Setup and hold of the routed top (both modes, OCV, uncertainty) | >= 0 | setup +15.9 ps at SS, hold +4.5 ps at FF; recovery and removal pass | `top-signoff-4` |
| Register clock slew at TT, routed top | <= 60 ps | pass | `top-signoff-4` |
| Port-register skew at SS, routed top | <= 44.4 ps | pass, every port register | `top-signoff-4` |
| Flat timing of both levels | >= 0 | layout of record: setup +15.9 ps at SS; hold +1.1 ps at FF in both modes, -2.0 ps at SS in the shift mode at the first scan input of one top chain; not run on the present RTL | `own-checks-6` |
| Top: every sign-off check, DRC and LVS | SIGNOFF PASS | layout of record (RTL of commit 44fd0af), SIGNOFF OPEN: 28 checks pass, among them LVS, DRC on the drawn windows, gate-level runs (24 of 24, `port_reset` included), equivalence, RTL match, power (203.9 mW at TT), static drop, bench and goals; size is open | `top-signoff-4` |
| Top: netlist matches the RTL (sign-off RTL check) | pass | pass for the layout of record and the RTL of commit 44fd0af; not run on the present RTL | `top-signoff-4` |
| Top synthesized size, buffers and ties aside | <= 48,000 | 59,068 (layout of record); 45,126 for the variant `TOP_SYNTH_FLAT=1` with its RTL patch on the present RTL, not in the flow by default | `top-signoff-4`, `top-size-10` |
| Label find path, routed (review DR-11) | <= 480 ps of logic and wire | layout of record: 363.7 and 522.7 ps, engine 1 over the bound (a delay cell of the ECO's hold repair on its address net), check fails; present RTL at global routing, estimates: 384.0 and 446.1 ps, hold +11.7 and +13.4 ps at FF | `own-checks-6`, `top-route-8` |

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

- The top on the present RTL has no routed layout. `top-route-8` reached global routing with setup -330.7 ps at SS
  and hold -31.5 ps, behind a clock net of the register tree that the router's congestion rounds took 413 um round
  for a 74 um box. The flow now routes such clock nets again after the global route (`grt-probe-1`: that net 99 um,
  setup before repair from -810.5 to -730.7 ps, the rest being a cross-spine AND tree on unbuffered wires, which the
  stage's repair buffers); the run with that step, `top-route-10`, had not finished when this was written. Until a
  routed top of the present RTL is signed off, the layout of record is `top-route-7`, built from the RTL and flow of
  commit 44fd0af.
- Size is open at the top (`track_finder:size`): the per-module synthesis of the layout of record holds 59,068 cells
  as the sign-off command counts them, against 48,000 (`top-signoff-4`). ASAP7's flops have only a QN output, so
  every flop output that crosses a module's edge keeps an inverter, and 4,183 flops with an enable get a feedback
  multiplexer on every bit (`top-size-1`). The variant kept in the repository adds 103 RTL clock gates and a few
  enable changes (`eco/size_rtl.patch`, applied by make to a copy of `rtl/`) and is synthesized flat with
  `TOP_SYNTH_FLAT=1`. On the present RTL it gives 45,126 cells and passes the RTL check, bench, coverage and mutants
  (26 of 30, 19 of 20) under `signoff/track_finder_size.toml` (`top-size-10`). It misses setup by 188.9 ps on its
  global routes after repair (`top-size-6`), and by 140.9 ps with repeaters on long wires ahead of the tree
  (`top-size-8`). It has not been detail-routed, so the flow does not use it by default, and its gate-level runs,
  equivalence and crossings were not run.
- Flat timing misses hold by 2.0 ps at SS in the shift mode on the layout of record (`own-checks-6`), from
  `scan_in[88]` to the first flop of its chain (`u_edge_builder/g_engine[2].u_engine/u_queue/g_entry[2].entry[11]`).
  The port's input delay counts from the mean clock arrival at the registers, which the flat timing of the shift mode
  reads 6.1 ps earlier than the flow (411.2 against 417.3 ps), and the flow left that path at +4.1 ps. The ECO stage
  now gives paths from the data inputs its extra 10 ps of hold margin; no layout of the present RTL has reached that
  stage, so the mend is untried.
- The label find path of engine 1 has 522.7 ps of logic and wire on the layout of record, over the review's 480 ps
  bound (DR-11), because the ECO stage's hold repair put a 145 ps delay cell on its address net; `make top-find-path`
  now fails there. The floorplan now keeps the label SRAMs' address nets from every repair; on the present RTL at
  global routing the two engines read 384.0 and 446.1 ps on estimates (`top-route-8`), with no routed figure yet.
- The scan check fails on the layout of record, whose four port registers carried an asynchronous clear and were
  outside the chains; on the present RTL's netlist at global routing it passes, with the synchronizers' 14 flops the
  only ones outside (`top-route-8`).
- The clock tree is built without the tree builder's double-spacing rule (`-apply_ndr none`), so the clock nets have
  the default spacing to their neighbours. No crosstalk analysis was run, and the sign-off command has none.
- DRC was run on the windows that the sign-off command drew, not on the whole die.
- Static drop at 1.25 times full load, fed at the bumps: VDD 2.98% against 3% a rail (`own-checks-6`), a margin of
  0.02 points.
- signoff's mutant check catches 26 of 30 drawn mutants at the top, exactly its bar, and 19 of 20 in control logic.
  The five survivors only make a clock gate, an SRAM enable or a reset release act more often or earlier, which no
  port shows.
- The weight broadcast toggles the inputs of both tiles of a column when only one is busy (`power-1`).
- The clock script keeps a hand-built trunk (`TOP_CLOCK_TRUNK`) that is not used; `doc/floorplan.rst` says why.
