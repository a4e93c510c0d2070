# Crimson-PDCT

Crimson-PDCT is the packet-delivery context timer engine of an AI scale-out NIC, one per
800 Gb/s port. It keeps up to 2048 peer contexts in a four-way tag table of 512 buckets,
updates each context's PSN window and timers for every event from the packet-delivery
pipeline, and retires contexts through a retransmit wheel, a close-wait wheel and an idle
reaper. The block is one flat level, `pdct`, on ASAP7, with 19 SRAM macros and about 32,000
placed cells, and it uses only the approved cell list. It comes in three parts with one
function: the 850 MHz part, the 1 GHz speed grade, laid out anew from synthesis in the same
outline with the same pins, and the compact derivative `pdctc`, the 850 MHz part laid out anew
in an outline 22% smaller. All three are at release 1.5.1, which changes only the hand-off SDCs
of release 1.5.

<img src="runs/pdct_routed.png" alt="Routed layout of the 850 MHz part" width="260"> <img src="runs/pdct1g_routed.png" alt="Routed layout of the 1 GHz grade" width="260"> <img src="runs/pdctc_routed.png" alt="Routed layout of the compact derivative" width="235">

850 MHz part (left), 1 GHz grade (middle) and compact derivative (right) of release 1.5, at about
one scale, drawn from the final DEFs by `make eco-picture`, `make grade-1.5-eco-picture` and
`make compact-1.5-eco-picture`.

## Targets and results

The figures are those of the release run release-1.5 (`runs/release_1.5.rst`), `make signoff`
from a clean clone of commit e7137f3, on the release 1.5 databases of the three parts: the ECOs
on the routed databases of release 1.2 (850 MHz), release 1.3 (grade) and release 1.4
(derivative). The command's figures are in `runs/signoff.csv` (rows `pdct-eco3`, `pdct1g-eco`
and `pdctc-eco`). Slack per clock and per port group comes from the runs' reports through
`scripts/port_figures.py`. Release 1.5.1 rebuilt the same databases byte for byte (run
release-1.5.1), so the figures stand for it; the hand-off views row is from run views-1.5.1 on
commit ef03c3e.

| Target | Specification (850 MHz / 1 GHz) | 850 MHz part (release 1.5) | 1 GHz grade (release 1.5) | Compact derivative (release 1.5) |
|---|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, OCV 5%, setup uncertainty 35 ps | 1.176 ns / 1.000 ns | setup +73.3 ps | setup +68.0 ps | setup +124.2 ps |
| Hold of `clk` at SS, TT, FF, uncertainty 10 ps | no negative slack | +7.5 ps (FF) | +5.9 ps (FF) | +7.6 ps (FF) |
| Fabric clock `hclk`, asynchronous, setup uncertainty 75 ps | 2.5 ns | setup +500.3 ps, hold +8.9 ps | setup +502.8 ps, hold +5.7 ps | setup +590.1 ps, hold +10.0 ps |
| Scan shift mode | 100 MHz | setup +198.2 ps, hold +7.5 ps | setup +191.5 ps, hold +5.7 ps | setup +249.5 ps, hold +7.6 ps |
| Event in (`ev_valid`, `ev_data`, `ev_ready`) | 470 / 400 ps in, 530 / 450 ps out | setup +110.4 ps, hold +7.5 ps | setup +68.0 ps, hold +5.9 ps | setup +124.2 ps, hold +29.4 ps |
| Result out (`res_valid`, `res_data`, `res_ready`) | 530 / 450 ps out, 470 / 400 ps in | setup +198.3 ps, hold +27.6 ps | setup +138.6 ps, hold +20.1 ps | setup +171.6 ps, hold +28.8 ps |
| Expiry out (`exp_valid`, `exp_data`, `exp_ready`) | 530 / 450 ps out, 470 / 400 ps in | setup +176.4 ps, hold +39.7 ps | setup +136.9 ps, hold +22.9 ps | setup +172.4 ps, hold +27.5 ps |
| AHB-Lite in | 1.25 ns | setup +500.3 ps, hold +19.0 ps | setup +502.8 ps, hold +12.6 ps | setup +590.1 ps, hold +16.4 ps |
| AHB-Lite out | 1.25 ns | setup +950.2 ps, hold +60.0 ps | setup +960.0 ps, hold +64.1 ps | setup +934.2 ps, hold +59.0 ps |
| `tick` | 590 / 500 ps | setup +292.4 ps, hold +32.6 ps | setup +228.0 ps, hold +25.6 ps | setup +275.7 ps, hold +32.3 ps |
| Skew at port registers | within sign-off's bar (ASAP7: 30 ps) | 9.0 ps (clock skew 18.2 ps) | 11.8 ps (clock skew 27.5 ps) | 12.6 ps (clock skew 23.6 ps) |
| Outline | 156.978 x 309.690 um (850 MHz, 1 GHz); derivative at most 38,000 um2 | 48,614.5 um2, 55.4% utilization | 48,614.5 um2, 55.6% utilization | 140.238 x 269.730 um, 37,826.4 um2, 71.8% utilization |
| Pins | wide ports west in pipeline order, the rest east; equal in the 850 MHz and 1 GHz parts | as specified | equal to the 850 MHz part (own check parts-check) | same ports and edge order, own places (west 0.864 um apart, east 0.096 um) |
| Layers | signals M1 to M7, power M8 and M9 | as specified | as specified | as specified |
| Static IR drop | 2.5% per rail | VDD 0.46%, VSS 0.65% (estimate) | VDD 0.54%, VSS 0.76% (estimate) | VDD 0.66%, VSS 0.66% (estimate) |
| Power at TT, workload run | reported | 90.8 mW (SRAMs 83.4) | 107.5 mW (SRAMs 98.5) | 91.1 mW (SRAMs 83.4) |
| SLVT share | at most 32% of instances | 0% | 7.85% (2,536 cells) | 0% |
| Approved cell list | every instance | every instance | every instance | every instance |
| Spare cells | about 1% of the cells, on the 1 GHz grade and the derivative | none | 320 in 20 groups (1.0%), inputs tied, 2 of the 20 flops on `hclk`; one NAND2 wired in by release 1.5 | 320 in 20 groups (0.98%), the same mix and clocks (own check spare-check); one NAND2 wired in by release 1.5 |
| DRC, LVS | clean | clean (DRC on 100 of 496 windows a draw; five draws of release 1.4, all clean, covered 206; LVS by connectivity) | clean (same sampling; five draws of release 1.4 covered 209 of 496) | clean (DRC on 81 of 405 windows a draw; five draws of release 1.4, all clean, covered 186; LVS by connectivity) |
| Event rate, line-rate runs | at least 676 M/s | 725 (create burst), 752 (expiry burst), 766 (workload), 792 M/s (races) | 853, 884, 900, 931 M/s | 725, 752, 766, 792 M/s (the same RTL) |
| Latency | 11 cycles without contention, each event within its own bound | 7 cycles nominal, every event within its bound | every event within its bound with the issue register observed, 19.1% of the workload's events bounded at exactly 11, longest 23 (own check latency-check at 1.000 ns) | the RTL of the 850 MHz part, checked there |
| Forced turn | an owed check within 28 cycles plus 6 per slot entry | expiry 7 cycles after the owed point, bound 47; not met by a pop check whose turn lapses (98 cycles in run owed-lapse, open) | the same RTL | the same RTL |
| Full scan | 8 chains, clocks apart | 7 chains on clk (843 each), 1 on hclk (205) | the same chains by count; spares off the chains | the same |
| Cells | 26,606 planned, at most 54,000 | 26,589 at synthesis, 31,792 placed | 26,162 at synthesis, 32,291 placed | 26,589 at synthesis, 32,728 placed |
| Coverage, mutants | sign-off's bars | 99.63% lines, 96.77% branches; 26 of 30 and 20 of 20 | the same RTL | the same RTL |
| Testbench (release 1.3.1, with the release 1.5 patch) | every run passes from every start | every run passes on the 1.5 RTL from 20 random starts at both clocks (480 of 480); gatesim 24 of 24 | the same RTL and testbench at 1.000 ns; gatesim 24 of 24 | the same RTL and testbench; gatesim 24 of 24 |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC per mode, cell report | built and read back; LEF and chains equal to release 1.2's; hand-off SDC within 0.47 ps of the sign-off constraints (2 ps allowed) | built and read back; hand-off SDC within 0.69 ps (2 ps allowed); LEF equal to the 850 MHz part's in pins and metal | built and read back; hand-off SDC within 2.81 ps (4 ps allowed on this part) |
| Timing models against flat timing | stated per port group | within 2 ps beyond the budget reference, except fabric inputs (9.5 ps) and `rst_n` | within 1.5 ps beyond the budget reference, except `rst_n` | within 2.7 ps beyond the budget reference, except fabric inputs (12.5 ps worse in the model) and `rst_n` |

## Status

Release 1.5.1 is commit ef03c3e (run release-1.5.1, `runs/release_1.5.1.rst`). It changes only how
the hand-off SDCs are written and how CI runs its steps. Release 1.5, commit e7137f3, mends
STATUS.config_pending on all three parts: a STATUS read right behind a configuration write now
reports the write as pending (`runs/eco_1.5.rst`). The mend is an ECO on each part's routed
database, a new AND2 on the 850 MHz part and a spare NAND2 wired in, in metal only, on the grade
and the derivative. Release 1.4 is commit fccc28c, release 1.3.1 commit f9e28b6, release 1.3
commit e54b67a, release 1.2 commit c397ed2, release 1.1 commit 5568331 and release 1.0 commit
8fafa39, each with the records that follow it, and `make signoff` still rebuilds every one of
them.

From a clean clone of ef03c3e, `make signoff` rebuilt all eight layouts byte for byte as release
1.5 had them and gave SIGNOFF PASS on the three release 1.5 configurations and on `pdct`,
`pdct-eco` and `pdct-eco2` (run release-1.5.1). Every own check of the three release 1.5 layouts passed (16 of 16 on the 850
MHz part, 18 of 18 on the grade, 16 of 16 on the derivative), and so did those of the grade's
release 1.3 layout (17 of 17) and the derivative's release 1.4 layout (15 of 15). The run was
stopped three hours in to land within the session, so the sign-off runs of `pdct1g` and `pdctc`,
the own checks of the 1.0, 1.1 and 1.2 layouts and the parts check did not run again; those
layouts are byte for byte the ones release 1.5 signed off. No item stands in `signoff/pending`.

After release 1.5.1 the documents were corrected (commits e7511c9 to 276d714), with no change to
the RTL, the testbench or the layouts: the interface's Reaper section now says that reap checks
offered when IDLE_TIMEOUT becomes 0 reap nothing, and the specification's longest wait of an
owed operation counts the second credit of each link that enters the queue. That count showed
that a pop check's owed turn can lapse, and a probe (run owed-lapse, `runs/owed_lapse.rst`)
holds an owed check for 98 cycles against the interface's 28. The interface, the specification,
the models chapter, the integration notes and the design review now state the bound only for a
turn that does not lapse; the design does not meet it otherwise, which stays open below.

Closed in 1.5 and 1.5.1:

- The STATUS read data counts the write in its data phase (`eco/1.5-rtl.patch`). The testbench
  patch of release 1.5 (`eco/1.5-tb.patch`) writes each configuration register with a STATUS read
  in the write's data phase; that run fails six times on the release 1.2 RTL and passes on the
  mended RTL, and every bench run passes there.
- Each part gives SIGNOFF PASS on its mended database: `pdct-eco3` (850 MHz, 1 cell added, 3 nets
  rerouted), `pdct1g-eco` and `pdctc-eco` (a spare NAND2, no cell added, 5 nets rerouted, every
  cell and fill in place). Timing, power and drop stand as before, apart from port budgets that
  moved with the sign-off constraints' reference register, such as the derivative's event-input
  setup, from +125.7 to +124.2 ps.
- Every part's hand-off SDC now counts each clock's budgets from the register nearest the one that
  the sign-off constraints take at SS and at FF. Read back, it moves no port group more than
  0.47 ps (850 MHz), 0.69 ps (grade, 2.28 ps before) or 2.83 ps (derivative, which is allowed
  4 ps) from the sign-off constraints (run views-1.5.1). The grade's release 1.5 views now pass
  every own check.
- CI runs coverage and mutants on the release 1.5 configuration, the RTL that ships (99.63% of
  lines, 96.77% of branches, 26 of 30 and 20 of 20 mutants), and the RTL bench checks and the
  latency check on the release 1.5 sources. The CI service took 1,844 s for release 1.5 and
  878 s for release 1.5.1. CI now runs in seven chains, with the bench builds of a step side by
  side, since nearly every long step is one compiler on one core: a clean clone of ef03c3e with
  an empty HOME passed all 35 steps in 743 s on this machine, against 2,008 s for the four
  chains (runs ci-1.5.1 and ci-1.5-unloaded). Its memory peaked at 31 of the 48 GB.
- The interface specification, the specification and the integration notes now state four rules
  the design had not met as written (the link credit count, the wait states of back-to-back
  counter reads, the IDLE_TIMEOUT limit of 32768, the `hclk` floor of about 63 MHz) and eleven
  rules a reader could not find, among them which events count toward a forced turn's owed point.

Open:

- A pop check that is owed a forced turn has no bound on its wait while the link queue is full:
  a link that enters the queue holds a second credit for one edge, so a check whose credit is
  the last one free has none in that cycle and its due turn lapses, and an event of its bucket
  at issue then goes ahead of it. Run owed-lapse (`make owed-lapse-probe`, outside CI) puts two
  LOOKUPs of the check's bucket between three SENDs that arm and holds the check 98 cycles,
  against 28 in the interface (Forced turns); the testbench's forced-turn check fails there, and
  the per-event latency check passes. The release 1.2 and 1.5 sources give the same 98 cycles,
  so every release from 1.2 on, on all three parts, has the fault. A fix needs an RTL change, for instance a link credit kept for an owed pop check that
  counts the entering link once; none is in a release. The per-event bound's rows Internal
  operations and Kept credits are derived only for a turn that does not lapse, and the comment
  on the owed turn in the issue stage's RTL still says that no count goes down.
- The testbench check of release 1.5 checks each register once, at one phase between the clocks,
  after start-up. It does not cover a write during a crossing in flight, back-to-back writes,
  writes near a reset, or that config_pending stays set until the core copy changes.
- One testbench phase writes IDLE_TIMEOUT 60000, above the 32768 that the interface now allows.
- The link-step phase of `+test=timers` requires the span of its run exactly (144 cycles), which
  is tighter than the interface's rule of m - 1 steps within two cycles either way (design
  review R8-2); it passes on the RTL of every release from every start that `make bench-seeds`
  runs.
- The derivative's global route ended with one gcell edge one track over the router's derated
  capacity, with free tracks on it (the rule is no overflow); three trials to clear it did worse,
  and detailed routing was clean (`runs/compact.rst`).
- The derivative's timing models read the fabric inputs 12.5 ps worse than flat timing, and its
  hand-off SDC moves the fabric port groups by up to 2.83 ps, for which the check allows 4 ps on
  this part: the sign-off constraints take another `hclk` register at SS than at FF, and no
  register lies within 2.8 ps of both.
- The rate checks of a wheel behind (one cycle a link step) and of a slot step (six) are loose:
  the fast-slot floor has three times the headroom, so a link queue that pops once in 8 cycles
  while a wheel is behind passes it (R8-5).
- With timers near, traffic on few hot contexts (a variant of `+test=scan_clocks`) fails the
  forced-turn check of the 1.2 testbench on the correct RTL in about one run in five. Every
  failure traced is a fault of the check: it pairs an expiry with a node re-armed before its
  check, or places the owed point as if a lagging walker had reached the node's slot. Fixes for
  both pass those runs but leave the check judging little outside `+test=expiry_burst`, so they
  are not in a release; no run of the sign-off's list meets either case. Two runs of that
  traffic also fail the port-only latency check, again a fault of the check (it assumes a
  lagging walker never enters a node's slot before its deadline); the check with the issue
  register observed passes them (`runs/testbench_1.3.1.rst`).
- The check of every forced turn judges few turns outside the directed phases, since the ports
  do not show a check in the offer register. The port-only latency bound grants the owed wait
  to every event that may need a kept credit while a wheel may be behind, and the observed bound
  keeps four cycles of slack and takes the reason for a forced hold from the RTL.
- Mutant survivors #3, #20 and #30 (all modules), for the reasons in `runs/signoff_4.rst`, and
  #28 in the sign-off's draw (caught by `make scan-clocks-check`). The release 1.5 draw has the
  same four.
- The testbench's reset pins fall at time 0, an edge that Verilator takes but another simulator
  might miss (R8-7).
- Power and IR drop rest on the SRAMs' estimated power and typical-only timing views, those of
  the grade on the 850 MHz estimates scaled by 1000/850. The DRC deck runs on a sample of 100 of
  the die's 496 windows a draw (81 of 405 on the derivative). Five draws of each part at release
  1.4, all clean, covered 206 (`pdct-eco2`), 209 (`pdct1g`) and 186 of 405 (`pdctc`) windows, so
  more than half of each die has been checked by no draw; release 1.5 ran the default draw on
  each. LVS traced connectivity only, since the kit has no LVS deck.
- The timing models cannot carry the latency-free bound on `rst_n`, and OpenSTA leaves the
  registers behind clock gates untimed in the shift SDC; the integration notes say how to treat
  both.

The block is handed over as the views that `make` builds into `build/views` (850 MHz),
`build/views-1g` (1 GHz) and `build/views-compact` (compact derivative), all of release 1.5.1,
described with their use in the integration notes (`doc/integration.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench, reference model, SRAM behavioural models |
| `eco/` | Release 1.1, 1.2 and 1.5 patches of the RTL and testbench, and the netlist changes on the routed 1.0, 1.1 and 1.2 layouts and, for release 1.5, on the grade's and the derivative's |
| `tests/` | Own checks (four-state reset, scan shift, latency with the issue register observed) and failing inputs in `tests/cases/` |
| `model/` | Protocol models of the context life cycle and the pipeline |
| `constraints/` | SDC of the functional and scan shift modes, for each part (`pdct_*` at 850 MHz, `pdct1g_*` at 1 GHz) |
| `flow/` | Floorplan, pins, macros, power grid, scan, spare cells, clock tree, routing and view scripts; `pdct1g.mk` for the grade; `pdctc.mk`, `pdctc_pins.tcl` and `pdctc_macros.tcl` for the compact derivative |
| `scripts/` | Approved cell list, cell counts, floorplan check with each part's plan (`floorplan_*.tcl`), cell-list, spare-cell and clock checks, hand-off SDC, view checks, timing models against flat timing, the grade's timing plan, spare-cell table, drop-in check of the two 850 MHz-outline parts, tables of pins, of two parts' figures and of sampled DRC windows |
| `tools/` | Tool-specific make includes and scripts, see `tools/README.rst` |
| `signoff/` | Sign-off configurations (`pdct`, `pdct_eco`, `pdct_eco2`, `pdct1g`, `pdctc`, and `pdct_eco3`, `pdct1g_eco`, `pdctc_eco` of release 1.5), locked limits, open items |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | Table and records of the runs, layout pictures of the three parts, report excerpts |

## Building

The build needs the machine's synthesis, place-and-route, simulation and equivalence tools
(named with their versions in `tools/README.rst`), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, and the sign-off command `signoff`, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make` | Hand-off views of the three parts at release 1.5.1 (GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC, cell report, scan chains), each read back: the 850 MHz part in `build/views`, the 1 GHz grade in `build/views-1g`, the compact derivative in `build/views-compact` |
| `make views`, `make views-1g`, `make views-compact` | The views of one part |
| `make views-1.2`, `make views-1g-1.3`, `make views-compact-1.4`, `make views-1.1`, `make views-1.0` | The same views of the earlier releases, each in the folder of that name under `build/` |
| `make views-check-bad` | Each view check on its spoiled inputs, which must fail |
| `make eco-synth`, `make eco-layout` | The release 1.5 netlist from the patched RTL, and the ECO on the 1.2 layout with the netlist change of `eco/` (`ECO_RELEASE=1.2` or `1.1` for the earlier ECOs) |
| `make grade-1.5-eco-layout`, `make compact-1.5-eco-layout` | Release 1.5 of the grade and the derivative: the spare-cell ECO on each part's routed layout (any ECO target works as `grade-1.5-TARGET` or `compact-1.5-TARGET`) |
| `make ci` | The test command, in seven chains side by side: function checks of the sign-off command, with coverage and mutants on release 1.5 and the bench on every release and part, in four chains, two of them followed by the derivative's and the 850 MHz part's flow through placement with equivalence, early sign-off and floorplan checks; the RTL bench cases with the scan-clock checks; the stimulus checks; and the latency check with the issue register observed |
| `make signoff` | Clean rebuild of every release of the three parts to GDS (eight configurations), the whole sign-off run of each, release 1.5 first, the project's own checks on each, and the drop-in check of the two 850 MHz-outline parts |
| `make grade-synth`, `make grade-layout-final`, `make own-checks-1g`, `make own-checks-1g-eco` | The grade's synthesis, its layout to GDS in `build/grade-1g`, and the own checks of its release 1.3 and 1.5 layouts |
| `make compact-synth`, `make compact-layout-final`, `make own-checks-compact`, `make own-checks-compact-eco` | The derivative's synthesis, its layout to GDS in `build/compact`, and the own checks of its release 1.4 and 1.5 layouts (any flow target works as `compact-TARGET`) |
| `make spare-check`, `make spare-check-bad` | The spare cells of a final layout against the plan, the spares that an ECO wired in (`SPARES_USED`) included, and copies with an untied input and an unclocked flop, or a wired-in spare without a load, which must fail |
| `make parts-check`, `make parts-check-bad` | The grade's RTL and LEF against the 850 MHz part's, and the same on a moved pin and a changed RTL file, which must fail |
| `make latency-check`, `make latency-check-bad` | The release 1.5 testbench with the pipeline's issue register observed, and on two spoiled RTL copies, which must fail (`LATENCY_RELEASE=1.5-1g` for the grade at 1.000 ns, `1.2` or `1.3` for the earlier releases) |
| `make bench` | The 1.0 testbench on the 1.0 RTL (CI runs the testbench of every later release on its patched RTL) |
| `make bench-seeds` | Every testbench run from 20 random start states and seeds, on the RTL of releases 1.0, 1.1, 1.2 and 1.5 at 1.176 and 1.000 ns (outside CI, about ten minutes) |
| `make bench-cases` | The named start-state cases of `tests/cases/bench_starts.txt` on the RTL |
| `make stimulus-check`, `make stimulus-check-bad` | The stimulus digest of every run of the release 1.5 testbench from four starts at both clocks, and on two spoiled testbenches, which must fail |
| `make scan-clocks-check`, `make scan-clocks-check-bad` | `+test=scan_clocks` on the release 1.5 RTL, and on it with mutant #28, which must fail |
| `make owed-lapse-probe` | Outside CI: the full link queue phase of `+test=expiry_burst` with `tests/cases/owed_turn_lapse.patch`, in the testbench's order and in one that makes an owed pop check's turn lapse (run owed-lapse); it prints each run's owed waits and fails only when a run gives none |
| `make check-table`, `make check-table-bad` | The table of the release 1.3 testbench checks and their counterparts, and the same with one check dropped, which must fail |
| `make model` | The protocol models (outside CI, needs Debian's rumur, about 40 minutes) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
