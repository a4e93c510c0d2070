# Crimson-PDCT

Crimson-PDCT is the packet-delivery context timer engine of an AI scale-out NIC, one per
800 Gb/s port. It keeps up to 2048 peer contexts in a four-way tag table of 512 buckets,
updates each context's PSN window and timers for every event from the packet-delivery
pipeline, and retires contexts through a retransmit wheel, a close-wait wheel and an idle
reaper. The block is one flat level, `pdct`, on ASAP7 at 850 MHz, with 19 SRAM macros and
about 32,000 placed cells, and it uses only the approved cell list. Release 1.1 is the current
one: a functional ECO on the routed 1.0 layout that keeps a forced timer check's turn.

<img src="runs/pdct_routed.png" alt="Routed layout of pdct" width="260">

## Targets and results

Figures are from the release run release-1.1: `make signoff` on a clean clone of commit
5568331, which rebuilt release 1.0 and the ECO and signed off both, then
`signoff run signoff/pdct_eco.toml --release` on the same build. Both are recorded in
`runs/release_1.1.rst`, and the command's figures in `runs/signoff.csv` (rows `pdct-eco`).
Slack per clock and per port group comes from the run's reports through
`scripts/port_figures.py`, and the comparison of the timing models from the views that
`make signoff` built.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, OCV 5%, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack +86.9 ps | release-1.1 |
| Hold of `clk` at SS, TT, FF, uncertainty 10 ps | no negative slack | +7.5 ps (FF) | release-1.1 |
| Fabric clock `hclk`, asynchronous, setup uncertainty 75 ps | 400 MHz (2.5 ns) | setup slack +500.3 ps (SS), hold +8.9 ps (FF) | release-1.1 |
| Scan shift mode | 100 MHz | setup +198.2 ps, hold +7.5 ps | release-1.1 |
| Event in (`ev_valid`, `ev_data`, `ev_ready`) | 470 ps in, 530 ps out | setup +110.4 ps, hold +7.5 ps | release-1.1 |
| Result out (`res_valid`, `res_data`, `res_ready`) | 530 ps out, 470 ps in | setup +198.3 ps, hold +27.6 ps | release-1.1 |
| Expiry out (`exp_valid`, `exp_data`, `exp_ready`) | 530 ps out, 470 ps in | setup +176.4 ps, hold +39.7 ps | release-1.1 |
| AHB-Lite in | 1.25 ns | setup +500.3 ps, hold +19.0 ps | release-1.1 |
| AHB-Lite out | 1.25 ns | setup +950.2 ps, hold +60.0 ps | release-1.1 |
| `tick` | 590 ps | setup +293.6 ps, hold +32.0 ps | release-1.1 |
| Skew at port registers | within sign-off's bar (ASAP7: 30 ps) | 9.0 ps (clock skew 18.2 ps) | release-1.1 |
| Outline | 156.978 x 309.690 um, fixed at RTL freeze | 48,614.5 um2, 55.4% utilization routed | release-1.1 |
| Pins | wide ports west in pipeline order, the rest east | as specified, unchanged from 1.0 | release-1.1, own check layout-check |
| Layers | signals M1 to M7, power M8 and M9 | as specified | release-1.1 |
| Static IR drop | 2.5% per rail | VDD 0.46%, VSS 0.65% (estimate) | release-1.1 |
| SLVT share | at most 32% of instances | 0% | release-1.1, own check check-cells |
| Approved cell list | every instance | every instance | release-1.1, own check check-cells |
| DRC, LVS | clean | clean (DRC on 100 of 496 windows, LVS by connectivity) | release-1.1 |
| Event rate, line-rate runs | at least 676 M/s | 717 M/s (create burst), 753 (expiry burst), 767 (workload) | release-1.1 |
| Latency | 11 cycles without contention, each event within its own bound | 7 cycles nominal; every event of every run within its bound, longest 25 | release-1.1 testbench |
| Forced check behind a full link queue | issue within 20 cycles of a due turn, expiry 7 later | expiry 40 cycles after the slot step, bound 54 (1.0: 148) | release-1.1 testbench |
| Full scan | 8 chains, clocks apart | 7 chains on clk (843 each), 1 on hclk (205) | release-1.1, own check scan-shift |
| Cells | 26,606 planned (netlist at RTL freeze), at most 54,000 | 26,697 at synthesis of 1.1, 31,788 placed | release-1.1 |
| ECO size | estimated from the netlist change | 3 cells added, 0 removed or resized, 7 nets rerouted, no 1.0 cell moved | release-1.1 |
| Coverage, mutants | sign-off's bars | 99.63% lines, 96.77% branches; 26 of 30 and 18 of 20 mutants | release-1.1 |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC per mode, cell report | built and read back, each check also failing on its spoiled input | release-1.1, own checks views, views-check-bad |
| Timing models against flat timing | stated per port group | within 2 ps beyond the budget reference, except fabric inputs (model 9.5 ps worse) and `rst_n`; equal to 1.0 | release-1.1 views |

## Status

Signed off and released as 1.1 (tag `v1.1`). On a clean clone of 5568331, `make signoff` gave
SIGNOFF PASS at `pdct` (28 checks passed) and at `pdct-eco` (29 passed, the frozen check
included), and all 13 own checks passed on each layout. `signoff run signoff/pdct_eco.toml
--release` on that build then gave SIGNOFF PASS (30 passed, the recorded figures included).
`signoff/pending` is empty. The commits after 5568331 add only the records, the recorded
figures of `pdct-eco`, the README and a picture target, and the figures above come from that
run.

Release 1.1 fixes design review R4-7. While a forced timer check waited on the hazard window,
an event of another bucket could take its last link credit, the turn lapsed, and the next event
of the check's bucket put the check back behind the window, so a retransmit or close-wait
expiry could come without bound under a full link queue. Now a due turn keeps the check's link
credit, the last tag credit of its group and the wait of its bucket's events until the check
issues. The change is a patch of the RTL and testbench in `eco/`, which `make` applies to a
copy, and a netlist change of three cells on the routed 1.0 database (`eco/1.1-netlist.tcl`,
recorded in `runs/eco_1.1.rst`). Ports, pins, placement and clock tree are those of 1.0, and
`signoff/pdct_eco.toml` holds them frozen. `rtl/`, `tb/` and the 1.0 flow are unchanged, so
`make views-1.0` and `make signoff` still rebuild release 1.0 (tag `v1.0`) bit for bit.

Also closed in 1.1:

- The testbench checks every event against its own latency bound, from its visible
  contention and the interface's allowances, and leaves none out. A forced-turn credit phase
  reproduces R4-7 at the ports and fails on the 1.0 RTL (`runs/forced_turn_credit.rst`).
- `make model` passes on the 1.1 rules, with the 1.0 rules kept as a run that must fail. The
  model's old bound of 14 stall cycles was wrong: the rules allow 12 plus the tag credits of a
  group, 17 in the RTL (derived in the plan).

Open, outside the sign-off command:

- A turn comes due only once its check holds a tag credit. Events of one tag group at issue
  in every cycle, none stalled, keep the group's writes from draining and the turn from coming
  due (design review R5-2, not fixed). A cycle in which the group is not read ends it.
- The latency bounds are loose wherever a timer check or reap may be under way, since the
  ports do not show them: the share of events bounded at exactly 11 cycles is 1.4% in the
  workload and 0% in the reaper and random runs. Links of pop checks are not counted in the
  link-credit term.
- Mutant survivors #3, #20, #28 and #30 (all modules) and #90 and #94 (control). #90 commits a
  slot-miss link a cycle late, which lowers the fast-slot link rate from 322 to 270 M/s that
  no stated bound covers, and #94 lets a check take a waiting SEND's last tag credit, which the
  runs seldom provoke and whose wait stays within the bounds. `runs/release_1.1.rst` says more.
- Power and IR drop rest on the SRAMs' estimated power and typical-only timing views. The DRC
  deck ran on a sample of 100 of the die's 496 windows, and LVS traced connectivity only, since
  the kit has no LVS deck, with the SRAMs as black boxes.
- The timing models cannot carry the latency-free bound on `rst_n` (302 ps optimistic at SS),
  and OpenSTA leaves the registers behind clock gates untimed in the shift SDC; the integration
  notes say how to treat both.

The block is handed over as the views that `make` builds into `build/views`, described with
their use, the budget reference, the hold margin and what 1.1 changed in the integration notes
(`doc/integration.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench, reference model, SRAM behavioural models |
| `eco/` | Release 1.1 patches of the RTL and testbench, and the netlist change on the routed 1.0 layout |
| `tests/` | Own checks (four-state reset, scan shift) and failing inputs in `tests/cases/` |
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
| `make` | Release 1.1 hand-off views in `build/views` (GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC, cell report, scan chains), from the ECO on the routed 1.0 layout, each read back |
| `make views-1.0` | The same views of release 1.0 in `build/views-1.0` |
| `make views-check-bad` | Each view check on its spoiled inputs, which must fail |
| `make eco-synth`, `make eco-layout` | The release 1.1 netlist from the patched RTL, and the ECO on the 1.0 layout with the netlist change of `eco/` |
| `make ci` | The test command: function checks of the sign-off command on both releases, flow through placement, equivalence, early sign-off, own checks |
| `make signoff` | Clean rebuild of both releases to GDS, the whole sign-off run of each and the project's own checks on each |
| `make bench` | The 1.0 testbench on the 1.0 RTL (CI runs the 1.1 testbench on the patched RTL) |
| `make bench-seeds` | Every testbench run from 20 random start states and seeds (outside CI, about an hour) |
| `make model` | The protocol models (outside CI, needs Debian's rumur, about 30 minutes) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
