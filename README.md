# Crimson-PDCT

Crimson-PDCT is the packet-delivery context timer engine of an AI scale-out NIC, one per
800 Gb/s port. It keeps up to 2048 peer contexts in a four-way tag table of 512 buckets,
updates each context's PSN window and timers for every event from the packet-delivery
pipeline, and retires contexts through a retransmit wheel, a close-wait wheel and an idle
reaper. The block is one flat level, `pdct`, on ASAP7, with 19 SRAM macros and about 32,000
placed cells, and it uses only the approved cell list. It comes in three parts with one
function: the 850 MHz part, which is release 1.2, the 1 GHz speed grade of release 1.3, laid
out anew from synthesis in the same outline with the same pins, and the compact derivative
`pdctc` of release 1.4, the 850 MHz part laid out anew in an outline 22% smaller.

<img src="runs/pdct_routed.png" alt="Routed layout of the 850 MHz part" width="260"> <img src="runs/pdct1g_routed.png" alt="Routed layout of the 1 GHz grade" width="260"> <img src="runs/pdctc_routed.png" alt="Routed layout of the compact derivative" width="235">

850 MHz part (left), 1 GHz grade (middle) and compact derivative (right), at about one scale.

## Targets and results

The figures of the 850 MHz part and the grade are those of the release run release-1.3.1
(`runs/release_1.3.1.rst`); their layouts are those of release 1.2 and release 1.3, byte for byte,
so their timing, area and drop are as recorded in `runs/release_1.2.rst` and `runs/grade_1g.rst`.
The derivative's figures are those of its sign-off on the development build at commit 00087e1
(`runs/compact.rst`), which the release run of 1.4 repeats. The command's figures are in
`runs/signoff.csv` (rows `pdct-eco2`, `pdct1g` and `pdctc`). Slack per clock and per port group
comes from the runs' reports through `scripts/port_figures.py`.

| Target | Specification (850 MHz / 1 GHz) | 850 MHz part (release 1.2 design) | 1 GHz grade (release 1.3 design) | Compact derivative (release 1.4 design) |
|---|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, OCV 5%, setup uncertainty 35 ps | 1.176 ns / 1.000 ns | setup +73.3 ps | setup +68.0 ps | setup +125.7 ps |
| Hold of `clk` at SS, TT, FF, uncertainty 10 ps | no negative slack | +7.5 ps (FF) | +5.4 ps (FF) | +7.6 ps (FF) |
| Fabric clock `hclk`, asynchronous, setup uncertainty 75 ps | 2.5 ns | setup +500.3 ps, hold +8.9 ps | setup +502.9 ps, hold +5.7 ps | setup +590.1 ps, hold +10.0 ps |
| Scan shift mode | 100 MHz | setup +198.2 ps, hold +7.5 ps | setup +191.5 ps, hold +5.4 ps | setup +249.5 ps, hold +7.6 ps |
| Event in (`ev_valid`, `ev_data`, `ev_ready`) | 470 / 400 ps in, 530 / 450 ps out | setup +110.4 ps, hold +7.5 ps | setup +68.0 ps, hold +5.4 ps | setup +125.7 ps, hold +29.4 ps |
| Result out (`res_valid`, `res_data`, `res_ready`) | 530 / 450 ps out, 470 / 400 ps in | setup +198.3 ps, hold +27.6 ps | setup +138.6 ps, hold +19.6 ps | setup +173.2 ps, hold +28.8 ps |
| Expiry out (`exp_valid`, `exp_data`, `exp_ready`) | 530 / 450 ps out, 470 / 400 ps in | setup +176.4 ps, hold +39.7 ps | setup +136.9 ps, hold +22.4 ps | setup +173.9 ps, hold +27.5 ps |
| AHB-Lite in | 1.25 ns | setup +500.3 ps, hold +19.0 ps | setup +502.9 ps, hold +12.6 ps | setup +590.1 ps, hold +16.4 ps |
| AHB-Lite out | 1.25 ns | setup +950.2 ps, hold +60.0 ps | setup +960.0 ps, hold +64.1 ps | setup +934.2 ps, hold +59.0 ps |
| `tick` | 590 / 500 ps | setup +293.6 ps, hold +32.0 ps | setup +227.9 ps, hold +25.1 ps | setup +277.2 ps, hold +32.3 ps |
| Skew at port registers | within sign-off's bar (ASAP7: 30 ps) | 9.0 ps (clock skew 18.2 ps) | 11.8 ps (clock skew 27.5 ps) | 12.6 ps (clock skew 23.6 ps) |
| Outline | 156.978 x 309.690 um (850 MHz, 1 GHz); derivative at most 38,000 um2 | 48,614.5 um2, 55.4% utilization | 48,614.5 um2, 55.6% utilization | 140.238 x 269.730 um, 37,826.4 um2, 71.8% utilization |
| Pins | wide ports west in pipeline order, the rest east; equal in the 850 MHz and 1 GHz parts | as specified | equal to the 850 MHz part (own check parts-check) | same ports and edge order, own places (west 0.864 um apart, east 0.096 um) |
| Layers | signals M1 to M7, power M8 and M9 | as specified | as specified | as specified |
| Static IR drop | 2.5% per rail | VDD 0.46%, VSS 0.65% (estimate) | VDD 0.54%, VSS 0.76% (estimate) | VDD 0.66%, VSS 0.66% (estimate) |
| Power at TT, workload run | reported | 90.8 mW (SRAMs 83.4) | 107.5 mW (SRAMs 98.5) | 91.1 mW (SRAMs 83.4) |
| SLVT share | at most 32% of instances | 0% | 7.85% (2,536 cells) | 0% |
| Approved cell list | every instance | every instance | every instance | every instance |
| Spare cells | about 1% of the cells, on the 1 GHz grade and the derivative | none | 320 in 20 groups (1.0%), inputs tied, 2 of the 20 flops on `hclk` | 320 in 20 groups (0.98%), the same mix and clocks (own check spare-check) |
| DRC, LVS | clean | clean (DRC on 100 of 496 windows a draw; five draws, all clean, covered 206; LVS by connectivity) | clean (same sampling; five draws covered 209 of 496) | clean (DRC on 81 of 405 windows a draw; five draws, all clean, covered 186; LVS by connectivity) |
| Event rate, line-rate runs | at least 676 M/s | 725 (create burst), 752 (expiry burst), 766 (workload), 792 M/s (races) | 853, 884, 900, 931 M/s | 725, 752, 766, 792 M/s (the same RTL) |
| Latency | 11 cycles without contention, each event within its own bound | 7 cycles nominal, every event within its bound | every event within its bound with the issue register observed, 19.1% of the workload's events bounded at exactly 11, longest 23 (own check latency-check at 1.000 ns) | the RTL of release 1.2, checked there |
| Forced turn | an owed check within 28 cycles plus 6 per slot entry | expiry 7 cycles after the owed point, bound 47 | the same | the same |
| Full scan | 8 chains, clocks apart | 7 chains on clk (843 each), 1 on hclk (205) | the same chains by count; spares off the chains | the same |
| Cells | 26,606 planned, at most 54,000 | 26,575 at synthesis, 31,791 placed | 26,288 at synthesis, 32,291 placed | 26,575 at synthesis (release 1.2's netlist), 32,728 placed |
| Coverage, mutants | sign-off's bars | 99.63% lines, 96.77% branches; 26 of 30 and 20 of 20 | the same RTL: 99.63%, 96.77%; 26 of 30 and 20 of 20 | the same |
| Testbench (release 1.3.1) | every run passes from every start | every run passes on the RTL from 20 random starts at both clocks; gatesim 24 of 24 | every run passes on the RTL from 20 random starts; gatesim 24 of 24 | the locked testbench of release 1.3.1, unchanged; gatesim 24 of 24 |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC per mode, cell report | built and read back | built and read back, LEF equal to the 850 MHz part's in pins and metal | built and read back in `build/views-compact` |
| Timing models against flat timing | stated per port group | within 2 ps beyond the budget reference, except fabric inputs (9.5 ps) and `rst_n` | within 1.5 ps beyond the budget reference, except `rst_n` | within 2.7 ps beyond the budget reference, except fabric inputs (12.5 ps worse in the model) and `rst_n` |

## Status

Release 1.4 adds the compact derivative `pdctc`: the release 1.2 sources at 850 MHz, synthesized
and laid out anew in 140.238 x 269.730 um (37,826.4 um2), under the goal of 38,000 um2 at every
limit of the 850 MHz part. The RTL, the testbench (locked as at release 1.3.1), the constraints
and the four earlier layouts do not change. Release 1.3.1 is commit f9e28b6, release 1.3 commit
e54b67a, release 1.2 commit c397ed2, release 1.1 commit 5568331 and release 1.0 commit 8fafa39,
each with the records that follow it. Release 1.4 is commit fccc28c: from a clean clone, `make signoff` gives SIGNOFF PASS on all
five configurations with every own check passing, `signoff run signoff/pdctc.toml --release`
passes, and the four earlier final DEFs are byte-identical to release 1.3.1's (run release-1.4,
`runs/release_1.4.rst`, whose figures equal those in this README).

Closed in 1.4:

- The derivative's floorplan is derived in the specification (section Compact derivative): the
  850 MHz part's column order, which follows the data flow, with the empty rows above the
  columns removed and the channels sized from the cells that the 850 MHz layout placed in each.
  Its independent review raised R9-1 to R9-11, each with its row in `doc/design_review.rst`.
- The first floorplan closed: `signoff run signoff/pdctc.toml` gives SIGNOFF PASS (29 passed),
  setup +125.7 ps and hold +7.6 ps, with all 15 own checks passing on its layout (port-register
  skew, utilization, the approved cell list and SLVT share, the spare cells, scan shift through
  every chain, the four-state reset run, the floorplan against its own plan, the views).
- Three other trials of the update channel are recorded with the cause of each outcome in
  `runs/compact.rst`.
- The floorplan check reads each part's own plan (outline, utilization, channel widths, pin-edge
  bands, pin sides and spacing, macro orientations and pins on M4 tracks, chains, layers), and
  fails on the derivative's own spoiled layout. A spare-cell check holds the grade and the
  derivative to their plan and fails on a spoiled copy.
- `make` builds the derivative's views in `build/views-compact`, each read back, and the
  integration notes have a section for it. CI runs its placement, early sign-off, placed-netlist
  equivalence and floorplan checks beside the other steps.
- The drc check passes on four more `--seed` draws of each layout that ships (`pdct-eco2`,
  `pdct1g`, `pdctc`), fifteen draws in all with the default ones (run release-1.4-drc,
  `runs/release_1.4.rst`).
- CI passes on a clean clone with an empty HOME: in 36 minutes at commit 33438f4, no longer than at
  release 1.3.1 (39 minutes), and in 14 minutes in four chains from commit bae641d, which changes only CI and
  how the source stamps are written. `make signoff` from a clean clone of bae641d passes all five
  configurations and every own check again, with the same DEFs and netlists (run
  release-1.4-rebuild).

Open:

- The CI service ran `.ci/run` on commit 33438f4 (the release commit's records) in 62 minutes,
  where a clean clone of the same commit took 36 minutes on this machine, the derivative's chain
  taking 2 minutes 21 seconds beside the others. The service keeps no output of a passing run,
  so the cause of the difference is not known. Commit bae641d runs CI in four chains side by
  side; a clean clone of it passes all 32 steps in 14 minutes 16 seconds on this machine, and
  the service's time for it is not yet known (`runs/release_1.4.rst`, section CI).

- The derivative's global route ended with one gcell edge one track over the router's derated
  capacity, with free tracks on it (the rule is no overflow); three trials to clear it did worse,
  and detailed routing was clean (`runs/compact.rst`).
- The derivative's timing models read the fabric inputs 12.5 ps worse than flat timing, and its
  hand-off SDC moves the fabric port groups by 3.3 ps, for which the check allows 4 ps on this part.
- The rate checks of a wheel behind (one cycle a link step) and of a slot step (six) are loose:
  the fast-slot floor has three times the headroom, so a link queue that pops once in 8 cycles
  while a wheel is behind passes it (R8-5).
- With timers near, traffic on few hot contexts (a variant of `+test=scan_clocks`) fails the
  forced-turn check of the 1.2 testbench on the correct RTL in about one run in five. Every
  failure traced is a fault of the check: it pairs an expiry with a node re-armed before its
  check, or places the owed point as if a lagging walker had reached the node's slot. Fixes for
  both pass those runs but leave the check judging little outside `+test=expiry_burst`, so they
  are not in this release; no run of the sign-off's list meets either case. The interface
  specification should say which events count toward the owed point of Forced turns. Two runs
  of that traffic also fail the port-only latency check, again a fault of the check (it assumes a
  lagging walker never enters a node's slot before its deadline); the check with the issue
  register observed passes them (`runs/testbench_1.3.1.rst`).
- The check of every forced turn judges few turns outside the directed phases, since the ports
  do not show a check in the offer register. The port-only latency bound grants the owed wait
  to every event that may need a kept credit while a wheel may be behind, and the observed bound
  keeps four cycles of slack and takes the reason for a forced hold from the RTL.
- Mutant survivors #3, #20 and #30 (all modules), for the reasons in `runs/signoff_4.rst`, and
  #28 in the sign-off's draw (caught by `make scan-clocks-check`).
- The testbench's reset pins fall at time 0, an edge that Verilator takes but another simulator
  might miss (R8-7).
- Power and IR drop rest on the SRAMs' estimated power and typical-only timing views, those of
  the grade on the 850 MHz estimates scaled by 1000/850. The DRC deck runs on a sample of 100 of
  the die's 496 windows a draw (81 of 405 on the derivative); five draws of each part that ships,
  all clean, covered 206 (`pdct-eco2`), 209 (`pdct1g`) and 186 of 405 (`pdctc`) windows, so more
  than half of each die has been checked by no draw. LVS traced connectivity only, since the kit
  has no LVS deck.
- The timing models cannot carry the latency-free bound on `rst_n`, and OpenSTA leaves the
  registers behind clock gates untimed in the shift SDC; the integration notes say how to treat
  both.

The block is handed over as the views that `make` builds into `build/views` (850 MHz),
`build/views-1g` (1 GHz) and `build/views-compact` (compact derivative), described with their use
in the integration notes (`doc/integration.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench, reference model, SRAM behavioural models |
| `eco/` | Release 1.1 and 1.2 patches of the RTL and testbench, and the netlist changes on the routed 1.0 and 1.1 layouts |
| `tests/` | Own checks (four-state reset, scan shift, latency with the issue register observed) and failing inputs in `tests/cases/` |
| `model/` | Protocol models of the context life cycle and the pipeline |
| `constraints/` | SDC of the functional and scan shift modes, for each part (`pdct_*` at 850 MHz, `pdct1g_*` at 1 GHz) |
| `flow/` | Floorplan, pins, macros, power grid, scan, spare cells, clock tree, routing and view scripts; `pdct1g.mk` for the grade; `pdctc.mk`, `pdctc_pins.tcl` and `pdctc_macros.tcl` for the compact derivative |
| `scripts/` | Approved cell list, cell counts, floorplan check with each part's plan (`floorplan_*.tcl`), cell-list, spare-cell and clock checks, hand-off SDC, view checks, timing models against flat timing, the grade's timing plan, spare-cell table, drop-in check of the two 850 MHz-outline parts, tables of pins, of two parts' figures and of sampled DRC windows |
| `tools/` | Tool-specific make includes and scripts, see `tools/README.rst` |
| `signoff/` | Sign-off configurations (`pdct`, `pdct_eco`, `pdct_eco2`, `pdct1g`, `pdctc`), locked limits, open items |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | Table and records of the runs, layout pictures of the three parts, report excerpts |

## Building

The build needs the machine's synthesis, place-and-route, simulation and equivalence tools
(named with their versions in `tools/README.rst`), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, and the sign-off command `signoff`, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make` | Hand-off views of the three parts (GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC, cell report, scan chains), each read back: the 850 MHz part (release 1.2, the ECO on the routed 1.1 layout) in `build/views`, the 1 GHz grade in `build/views-1g`, the compact derivative in `build/views-compact` |
| `make views`, `make views-1g`, `make views-compact` | The views of one part |
| `make views-1.1`, `make views-1.0` | The same views of release 1.1 in `build/views-1.1` and of release 1.0 in `build/views-1.0` |
| `make views-check-bad` | Each view check on its spoiled inputs, which must fail |
| `make eco-synth`, `make eco-layout` | The release 1.2 netlist from the patched RTL, and the ECO on the 1.1 layout with the netlist change of `eco/` (`ECO_RELEASE=1.1` for release 1.1 on the 1.0 layout) |
| `make ci` | The test command, in four chains side by side (about 14 minutes on this machine): function checks of the sign-off command on the three releases and the grade, then the derivative's placement, equivalence, early sign-off and floorplan checks; the RTL bench cases, stimulus, check-table and scan-clock checks; the latency check with the issue register observed, then the 850 MHz flow through placement, equivalence, early sign-off and own checks |
| `make signoff` | Clean rebuild of the three releases, the grade and the derivative to GDS, the whole sign-off run of each, the project's own checks on each, and the drop-in check of the two 850 MHz-outline parts |
| `make grade-synth`, `make grade-layout-final`, `make own-checks-1g` | The grade's synthesis, its layout to GDS in `build/grade-1g`, and its own checks |
| `make compact-synth`, `make compact-layout-final`, `make own-checks-compact` | The derivative's synthesis, its layout to GDS in `build/compact`, and its own checks (any flow target works as `compact-TARGET`) |
| `make spare-check`, `make spare-check-bad` | The spare cells of a final layout against the plan (with `grade-` or `compact-`), and a copy with an untied input and an unclocked flop, which must fail |
| `make parts-check`, `make parts-check-bad` | The grade's RTL and LEF against the 850 MHz part's, and the same on a moved pin and a changed RTL file, which must fail |
| `make latency-check`, `make latency-check-bad` | The release 1.2 testbench with the pipeline's issue register observed, and on two spoiled RTL copies, which must fail (`LATENCY_RELEASE=1.3` for the grade at 1.000 ns) |
| `make bench` | The 1.0 testbench on the 1.0 RTL (CI runs the 1.1 and 1.2 testbenches on their patched RTL) |
| `make bench-seeds` | Every testbench run from 20 random start states and seeds, on the RTL of releases 1.0, 1.1 and 1.2 at 1.176 and 1.000 ns (outside CI, about ten minutes) |
| `make bench-cases` | The named start-state cases of `tests/cases/bench_starts.txt` on the RTL |
| `make stimulus-check`, `make stimulus-check-bad` | The stimulus digest of every run from four starts at both clocks, and on two spoiled testbenches, which must fail |
| `make scan-clocks-check`, `make scan-clocks-check-bad` | `+test=scan_clocks` on the release 1.2 RTL, and on it with mutant #28, which must fail |
| `make check-table`, `make check-table-bad` | The table of the release 1.3 testbench checks and their counterparts, and the same with one check dropped, which must fail |
| `make model` | The protocol models (outside CI, needs Debian's rumur, about 40 minutes) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
