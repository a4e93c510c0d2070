# Crimson-PDCT

Crimson-PDCT is the packet-delivery context timer engine of an AI scale-out NIC, one per
800 Gb/s port. It keeps up to 2048 peer contexts in a four-way tag table of 512 buckets,
updates each context's PSN window and timers for every event from the packet-delivery
pipeline, and retires contexts through a retransmit wheel, a close-wait wheel and an idle
reaper. The block is one flat level, `pdct`, on ASAP7 at 850 MHz, with 19 SRAM macros and
about 32,000 placed cells, and it uses only the approved cell list.

<img src="runs/pdct_routed.png" alt="Routed layout of pdct" width="260">

## Targets and results

Figures are from the whole sign-off runs signoff-2 and signoff-3 on the layout of commit
e5fc7fd (RTL frozen at 0c03566), unless the last column names another check. Records are in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5%, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack +113.6 ps | signoff-2 |
| Hold at FF (and SS, TT), uncertainty 10 ps | no negative slack | +5.8 ps | signoff-2 |
| Fabric clock, asynchronous, setup uncertainty 75 ps | 400 MHz | met (inside the slack above) | signoff-2 |
| Scan shift mode | 100 MHz | setup +275.7 ps, hold +5.8 ps | signoff-2 |
| Port budgets | 470 ps in, 530 ps out, 1.25 ns AHB-Lite, 590 ps tick | as constrained, checked by sign-off | signoff-2 |
| Skew at port registers | within sign-off's bar | 11.3 ps | signoff-2 |
| Outline | about 2:1, 53% starting utilization | 156.978 x 309.690 um, 53% at the floorplan | rtl_freeze |
| Pins | wide ports west in pipeline order, the rest east | as specified | make layout-check |
| Layers | signals M1 to M7, power M8 and M9 | as specified | signoff-2 |
| Static IR drop | 2.5% per rail | 0.65% (estimate) | signoff-2 |
| SLVT share | at most 32% of instances | 0% | make check-cells |
| Approved cell list | every instance | 31,859 of 31,859 logic cells | make check-cells |
| DRC, LVS | clean | clean (DRC on 100 of 496 windows) | signoff-2 |
| Event rate, line-rate runs | at least 676 M/s | 717 M/s (create burst), 766 (workload) | signoff-2 |
| Latency without contention | at most 11 cycles | 7 cycles | testbench |
| Full scan | 8 chains, clocks apart | 7 chains on clk (842 to 843), 1 on hclk (205) | make scan-shift |
| Cells | 26,606 planned (netlist at RTL freeze), at most 54,000 | 26,606 at synthesis, 31,859 placed | synth-4, signoff-3 |

## Status

Not signed off. The last whole sign-off run (signoff-3, recorded in `runs/signoff.csv`) passed
every physical, timing, equivalence, crossing, power, coverage and testbench check, and left
two items open: mutants (25 of 30 caught over all modules, 26 needed) and gate-level
simulation (one event of a 549-timer burst at 13 cycles of latency, with a stimulus seed
that the RTL fails alike, not yet traced). Their figures are in `signoff/pending`
and `runs/signoff_3.rst`. The planned size is the netlist at RTL freeze (26,606 cells, ceiling 54,000);
`runs/first_synthesis.rst` and `runs/rtl_freeze.rst` give the count per unit. The RTL is frozen at 0c03566.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench, reference model, SRAM behavioural models |
| `tests/` | Own checks (four-state reset, scan shift) and failing inputs in `tests/cases/` |
| `model/` | Protocol models of the context life cycle and the pipeline |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Floorplan, pins, macros, power grid, scan, clock tree, routing and view scripts |
| `scripts/` | Approved cell list, cell counts, floorplan, cell-list and clock checks |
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
| `make` | Hand-off views in `build/views`: GDS, LEF, Liberty (SS, FF), routed netlist, SPEF, SDC |
| `make ci` | The test command: function checks of the sign-off command, flow through placement, equivalence, early sign-off, own checks |
| `make signoff` | Clean rebuild to GDS, the whole sign-off run and the project's own checks |
| `make bench` | The testbench on the RTL |
| `make model` | The protocol models (outside CI, needs Debian's rumur) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
