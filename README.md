# Crimson-PDCT

Crimson-PDCT is the packet-delivery context timer engine of an AI scale-out NIC, one per
800 Gb/s port. It keeps up to 2048 peer contexts in a four-way tag table of 512 buckets,
updates each context's PSN window and timers for every event from the packet-delivery
pipeline, and retires contexts through a retransmit wheel, a close-wait wheel and an idle
reaper. The block is one flat level, `pdct`, on ASAP7 at 850 MHz, with 19 SRAM macros and
about 32,000 placed cells, and it uses only the approved cell list. Release 1.2 is the current
one: a functional ECO on the routed 1.1 layout that lets a waiting forced timer check take its
tag credit.

<img src="runs/pdct_routed.png" alt="Routed layout of pdct" width="260">

## Targets and results

Figures are from the release run release-1.2: `make signoff` on a clean clone of commit
c397ed2, which rebuilt releases 1.0, 1.1 and 1.2 and signed off all three, then
`signoff run signoff/pdct_eco2.toml --release` on the same build. Both are recorded in
`runs/release_1.2.rst`, and the command's figures in `runs/signoff.csv` (rows `pdct-eco2`).
Slack per clock and per port group comes from the run's reports through
`scripts/port_figures.py`, and the comparison of the timing models from the views that
`make signoff` built.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, OCV 5%, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack +73.3 ps | release-1.2 |
| Hold of `clk` at SS, TT, FF, uncertainty 10 ps | no negative slack | +7.5 ps (FF) | release-1.2 |
| Fabric clock `hclk`, asynchronous, setup uncertainty 75 ps | 400 MHz (2.5 ns) | setup slack +500.3 ps (SS), hold +8.9 ps (FF) | release-1.2 |
| Scan shift mode | 100 MHz | setup +198.2 ps, hold +7.5 ps | release-1.2 |
| Event in (`ev_valid`, `ev_data`, `ev_ready`) | 470 ps in, 530 ps out | setup +110.4 ps, hold +7.5 ps | release-1.2 |
| Result out (`res_valid`, `res_data`, `res_ready`) | 530 ps out, 470 ps in | setup +198.3 ps, hold +27.6 ps | release-1.2 |
| Expiry out (`exp_valid`, `exp_data`, `exp_ready`) | 530 ps out, 470 ps in | setup +176.4 ps, hold +39.7 ps | release-1.2 |
| AHB-Lite in | 1.25 ns | setup +500.3 ps, hold +19.0 ps | release-1.2 |
| AHB-Lite out | 1.25 ns | setup +950.2 ps, hold +60.0 ps | release-1.2 |
| `tick` | 590 ps | setup +293.6 ps, hold +32.0 ps | release-1.2 |
| Skew at port registers | within sign-off's bar (ASAP7: 30 ps) | 9.0 ps (clock skew 18.2 ps) | release-1.2 |
| Outline | 156.978 x 309.690 um, fixed at RTL freeze | 48,614.5 um2, 55.4% utilization routed | release-1.2 |
| Pins | wide ports west in pipeline order, the rest east | as specified, unchanged from 1.0 | release-1.2, own check layout-check |
| Layers | signals M1 to M7, power M8 and M9 | as specified | release-1.2 |
| Static IR drop | 2.5% per rail | VDD 0.46%, VSS 0.65% (estimate) | release-1.2 |
| SLVT share | at most 32% of instances | 0% | release-1.2, own check check-cells |
| Approved cell list | every instance | every instance | release-1.2, own check check-cells |
| DRC, LVS | clean | clean (DRC on 100 of 496 windows, LVS by connectivity) | release-1.2 |
| Event rate, line-rate runs | at least 676 M/s | 717 M/s (create burst), 753 (expiry burst), 767 (workload), 794 (races, expiry port held); the same as 1.1 | release-1.2 |
| Latency | 11 cycles without contention, each event within its own bound | 7 cycles nominal; every event of every run within its bound, longest 25; with the issue register observed, 19.0% of the workload's events bounded at exactly 11 | release-1.2 testbench |
| Forced turn | an owed check issues within 28 cycles plus 6 per slot entry, expiry 7 later | owed check with its tag group read in every cycle: expiry 7 cycles after the owed point, bound 47 (1.1: 232); full link queue: 40 cycles after the slot step, bound 54 | release-1.2 testbench |
| Full scan | 8 chains, clocks apart | 7 chains on clk (843 each), 1 on hclk (205) | release-1.2, own check scan-shift |
| Cells | 26,606 planned (netlist at RTL freeze), at most 54,000 | 26,575 at synthesis of 1.2, 31,791 placed | release-1.2 |
| ECO size | estimated from the netlist change | 3 cells added, 0 removed or resized, 11 nets rerouted, no 1.1 cell moved | release-1.2 |
| Coverage, mutants | sign-off's bars | 99.63% lines, 96.77% branches; 26 of 30 and 20 of 20 (control) mutants | release-1.2 |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC per mode, cell report | built and read back, each check also failing on its spoiled input | release-1.2, own checks views, views-check-bad |
| Timing models against flat timing | stated per port group | within 2 ps beyond the budget reference, except fabric inputs (model 9.5 ps worse) and `rst_n`; equal to 1.0 | release-1.2 views |

## Status

Signed off and released as 1.2 (commit c397ed2, tag `v1.2` on the development machine). On a
clean clone of c397ed2, `make signoff` gave SIGNOFF PASS at `pdct` (release 1.0), `pdct-eco`
(release 1.1) and `pdct-eco2` (release 1.2), and every own check passed on each layout, the
latency check with the issue register observed included. `signoff run signoff/pdct_eco2.toml
--release` on that build then gave SIGNOFF PASS. `signoff/pending` is empty. The commits
after c397ed2 add only the records, the recorded figures of `pdct-eco2` and this README, and
the figures above come from that run. Release 1.1 is commit 5568331 (tag `v1.1`) and release
1.0 is commit 8fafa39 (tag `v1.0`), each with the records that follow it.

Release 1.2 fixes design review R5-2. A forced timer check came due only once it held a tag
credit of its group, and events of that group at issue in every cycle, none stalled, kept the
group's tag writes from draining, so a retransmit or close-wait expiry could wait for as long
as they lasted. Now the turn is owed once the check holds its expiry credit. From then on the
events leave the check its last link and tag credits, and while it has no tag credit the
events of its group give the tag port to the group's pending writes. An owed check issues
within 28 cycles plus 6 for each slot entry, whatever the port traffic. The change is a patch
of the RTL and testbench in `eco/`, applied after the 1.1 patches, and a netlist change of
three cells on the routed 1.1 database (`eco/1.2-netlist.tcl`, recorded in
`runs/eco_1.2.rst`). Ports, pins, placement and clock tree are those of 1.1, and
`signoff/pdct_eco2.toml` holds them frozen. `rtl/`, `tb/`, the 1.1 patches and the 1.0 and
1.1 flows are unchanged, so `make views-1.0`, `make views-1.1` and `make signoff` still
rebuild the earlier releases.

Also closed in 1.2:

- A testbench phase holds one tag group at one LOOKUP per cycle for 240 cycles beside a
  waiting forced check. On the 1.1 RTL the check's expiry came 232 cycles after its owed point
  against a bound of 47 (`runs/owed_turn.rst`), and on 1.2 after 7. Every forced turn of every
  run is held to the owed bound.
- `make model` passes on the 1.2 rules, and the 1.1 rules are kept as a run that must fail
  (`pipeline_lookups_1_1`, owed forced check starves).
- Mutants #90 and #94 are killed. A phase that holds a tag group at its last tag credit beside
  a waiting check catches #94, and a floor on the linking rate while slots pass fast catches
  #90. The control mutants now all fail (20 of 20).
- `make latency-check` observes the pipeline's issue register through a probe, so that an
  event's latency bound allows only for the internal operations that did take the pipeline
  ahead of it. The share of events bounded at exactly 11 cycles rose from 1.4% to 19.0% in the
  workload, and from 0% to 26% and 30% in the random runs. It found a link credit freed one edge
  late where another link enters the queue on the same edge, which the interface now states
  (design review R6-12).

Open, outside the sign-off command:

- The floor on the linking rate that catches #90 (each link at its commit step plus half a
  cycle per slot step) is fitted to the fast-slot run of release 1.2, not derived. The floor
  that the stated link steps give (108 M/s there, against 314 measured) holds for every legal
  pipeline but is far too low to show a link step one cycle late.
- The check of every forced turn judges few turns outside the directed phases. The ports do not
  show a check in the offer register, so the owed point is taken at its latest, checks without
  an expiry word each get a whole owed wait, and nothing is judged while the reaper may run or
  the expiry port was held.
- The port-only latency bound grants the owed wait to every event that may need a kept credit
  while a wheel may be behind, and its link estimate drops links older than its holder list.
  The observed check does neither. The observed bound keeps four cycles of slack between an
  event's issue and its bound, and it takes the reason for a forced hold from the RTL.
- Mutant survivors #3, #20, #28 and #30 (all modules), for the reasons in `runs/signoff_4.rst`.
- Power and IR drop rest on the SRAMs' estimated power and typical-only timing views. The DRC
  deck ran on a sample of 100 of the die's 496 windows, and LVS traced connectivity only, since
  the kit has no LVS deck, with the SRAMs as black boxes.
- The timing models cannot carry the latency-free bound on `rst_n` (302 ps optimistic at SS),
  and OpenSTA leaves the registers behind clock gates untimed in the shift SDC; the integration
  notes say how to treat both.

The block is handed over as the views that `make` builds into `build/views`, described with
their use, the budget reference, the hold margin and what 1.2 changed in the integration notes
(`doc/integration.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench, reference model, SRAM behavioural models |
| `eco/` | Release 1.1 and 1.2 patches of the RTL and testbench, and the netlist changes on the routed 1.0 and 1.1 layouts |
| `tests/` | Own checks (four-state reset, scan shift, latency with the issue register observed) and failing inputs in `tests/cases/` |
| `model/` | Protocol models of the context life cycle and the pipeline |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Floorplan, pins, macros, power grid, scan, clock tree, routing and view scripts |
| `scripts/` | Approved cell list, cell counts, floorplan, cell-list and clock checks, hand-off SDC, view checks, timing models against flat timing |
| `tools/` | Tool-specific make includes and scripts, see `tools/README.rst` |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | Table and records of the runs, layout picture, report excerpts |

## Building

The build needs the machine's synthesis, place-and-route, simulation and equivalence tools
(named with their versions in `tools/README.rst`), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, and the sign-off command `signoff`, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make` | Release 1.2 hand-off views in `build/views` (GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC, cell report, scan chains), from the ECO on the routed 1.1 layout, each read back |
| `make views-1.1`, `make views-1.0` | The same views of release 1.1 in `build/views-1.1` and of release 1.0 in `build/views-1.0` |
| `make views-check-bad` | Each view check on its spoiled inputs, which must fail |
| `make eco-synth`, `make eco-layout` | The release 1.2 netlist from the patched RTL, and the ECO on the 1.1 layout with the netlist change of `eco/` (`ECO_RELEASE=1.1` for release 1.1 on the 1.0 layout) |
| `make ci` | The test command: function checks of the sign-off command on the three releases, the latency check with the issue register observed, flow through placement, equivalence, early sign-off, own checks |
| `make signoff` | Clean rebuild of the three releases to GDS, the whole sign-off run of each and the project's own checks on each |
| `make latency-check`, `make latency-check-bad` | The release 1.2 testbench with the pipeline's issue register observed, and on two spoiled RTL copies, which must fail |
| `make bench` | The 1.0 testbench on the 1.0 RTL (CI runs the 1.1 and 1.2 testbenches on their patched RTL) |
| `make bench-seeds` | Every testbench run from 20 random start states and seeds (outside CI, about an hour) |
| `make model` | The protocol models (outside CI, needs Debian's rumur, about 40 minutes) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
