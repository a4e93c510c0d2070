# Crimson-PDCT

Crimson-PDCT is the packet-delivery context timer engine of an AI scale-out NIC, one per
800 Gb/s port. It keeps up to 2048 peer contexts in a four-way tag table of 512 buckets,
updates each context's PSN window and timers for every event from the packet-delivery
pipeline, and retires contexts through a retransmit wheel, a close-wait wheel and an idle
reaper. The block is one flat level, `pdct`, on ASAP7 at 850 MHz, with 19 SRAM macros and
about 32,000 placed cells, and it uses only the approved cell list.

<img src="runs/pdct_routed.png" alt="Routed layout of pdct" width="260">

## Targets and results

Figures are from the release run release-1.0: `make signoff` on a clean clone of the release
commit 8fafa39, then `signoff run signoff/pdct.toml --release` on the same build. Both are
recorded in `runs/release_1.0.rst`, and the command's figures in `runs/signoff.csv`. Slack per
clock and per port group comes from the run's reports through `scripts/port_figures.py`, and
the comparison of the timing models from the views that `make signoff` built.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, OCV 5%, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack +86.9 ps | release-1.0 |
| Hold of `clk` at SS, TT, FF, uncertainty 10 ps | no negative slack | +7.5 ps (FF) | release-1.0 |
| Fabric clock `hclk`, asynchronous, setup uncertainty 75 ps | 400 MHz (2.5 ns) | setup slack +500.3 ps (SS), hold +8.9 ps (FF) | release-1.0 |
| Scan shift mode | 100 MHz | setup +198.2 ps, hold +7.5 ps | release-1.0 |
| Event in (`ev_valid`, `ev_data`, `ev_ready`) | 470 ps in, 530 ps out | setup +110.4 ps, hold +7.5 ps | release-1.0 |
| Result out (`res_valid`, `res_data`, `res_ready`) | 530 ps out, 470 ps in | setup +198.3 ps, hold +27.6 ps | release-1.0 |
| Expiry out (`exp_valid`, `exp_data`, `exp_ready`) | 530 ps out, 470 ps in | setup +176.4 ps, hold +39.7 ps | release-1.0 |
| AHB-Lite in | 1.25 ns | setup +500.3 ps, hold +19.0 ps | release-1.0 |
| AHB-Lite out | 1.25 ns | setup +950.2 ps, hold +60.0 ps | release-1.0 |
| `tick` | 590 ps | setup +293.6 ps, hold +32.0 ps | release-1.0 |
| Skew at port registers | within sign-off's bar (ASAP7: 30 ps) | 9.0 ps (clock skew 18.2 ps) | release-1.0 |
| Outline | 156.978 x 309.690 um, fixed at RTL freeze | 48,614.5 um2, 55.4% utilization routed | release-1.0 |
| Pins | wide ports west in pipeline order, the rest east | as specified | release-1.0, own check layout-check |
| Layers | signals M1 to M7, power M8 and M9 | as specified | release-1.0 |
| Static IR drop | 2.5% per rail | VDD 0.46%, VSS 0.65% (estimate) | release-1.0 |
| SLVT share | at most 32% of instances | 0% | release-1.0, own check check-cells |
| Approved cell list | every instance | every instance | release-1.0, own check check-cells |
| DRC, LVS | clean | clean (DRC on 100 of 496 windows, LVS by connectivity) | release-1.0 |
| Event rate, line-rate runs | at least 676 M/s | 717 M/s (create burst), 753 (expiry burst), 767 (workload) | release-1.0 |
| Latency without contention | at most 11 cycles | 7 cycles, longest checked 11 | release-1.0 testbench |
| Full scan | 8 chains, clocks apart | 7 chains on clk (843 each), 1 on hclk (205) | release-1.0, own check scan-shift |
| Cells | 26,606 planned (netlist at RTL freeze), at most 54,000 | 26,639 at synthesis, 31,785 placed | release-1.0 |
| Coverage, mutants | sign-off's bars | 99.63% lines, 96.77% branches; 26 of 30 and 18 of 20 mutants | release-1.0 |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC per mode, cell report | built and read back, each check also failing on its spoiled input | release-1.0, own checks views, views-check-bad |
| Timing models against flat timing | stated per port group | within 2 ps beyond the budget reference, except fabric inputs (model 9.5 ps worse) and `rst_n` | release-1.0 views |

## Status

Signed off and released as 1.0. The release commit is 8fafa39 (tag `v1.0`). On a clean clone of
it, `make signoff` gave SIGNOFF PASS at `pdct` (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record did not apply) and passed all 13 own checks, and
`signoff run signoff/pdct.toml --release` on that build gave SIGNOFF PASS (29 passed, the
recorded figures included) with the release bars. `signoff/pending` is empty. The figures above
come from that commit.

The block is handed over as the views that `make` builds into `build/views`, described with
their use, the budget reference and the hold margin in the integration notes
(`doc/integration.rst`).

The RTL frozen at 0c03566 changed after the freeze for the reasons listed in
`runs/rtl_freeze.rst`: a 13-cycle latency behind a forced timer check (traced in
`runs/latency_trace.rst`), a link queue held by a walker that was behind, the core handshakes
at a reset, and a backlog flag that let a late check starve. The outline did not change.

Open, outside the sign-off command:

- `make model` ends with two listed misses. `pipeline_timers_credits`: a forced check whose
  link credit is taken by an event of another bucket loses its turn, and with it the wait of
  events of its bucket (design review R4-7, not fixed, not simulated at the ports).
  `pipeline_port`: an event waits 15 stall cycles against the model's own bound of 14, in a
  sequence that the specification allows.
- Mutant survivors #3, #20, #28 and #30 (all modules) and #90 and #94 (control) have no test
  that reaches them; `runs/signoff_4.rst` says why for each.
- The testbench leaves out from the 11-cycle check every event that may have waited at issue
  (about four in five of the workload's events, and all events of the reaper and random
  runs), because it cannot see the issue stage. The directed phases count the latency of the
  forced-turn chase, the bank-conflict distances and the reset handover exactly.
- An event behind a run of write-backs to one context bank waits a cycle for each, so the
  11-cycle bound depends on the traffic; the testbench does not exempt this case and has not
  seen it break the bound on random traffic.
- Power and IR drop rest on the SRAMs' estimated power and typical-only timing views. The DRC
  deck ran on a sample of 100 of the die's 496 windows, and LVS traced connectivity only, since
  the kit has no LVS deck, with the SRAMs as black boxes.
- The timing models cannot carry the latency-free bound on `rst_n` (302 ps optimistic at SS),
  and OpenSTA leaves the registers behind clock gates untimed in the shift SDC; the integration
  notes say how to treat both.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench, reference model, SRAM behavioural models |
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
| `make bench` | The testbench on the RTL |
| `make bench-seeds` | Every testbench run from 20 random start states and seeds (outside CI, about an hour) |
| `make model` | The protocol models (outside CI, needs Debian's rumur, about 20 minutes) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
