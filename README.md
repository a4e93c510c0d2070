# Crimson-PDCT

Crimson-PDCT is the packet-delivery context timer engine of an AI scale-out NIC, one per
800 Gb/s port. It keeps up to 2048 peer contexts in a four-way tag table of 512 buckets,
updates each context's PSN window and timers for every event from the packet-delivery
pipeline, and retires contexts through a retransmit wheel, a close-wait wheel and an idle
reaper. The block is one flat level, `pdct`, on ASAP7, with 19 SRAM macros and about 32,000
placed cells, and it uses only the approved cell list. It comes in two parts with one
footprint and one function: the 850 MHz part, which is release 1.2, and the 1 GHz speed
grade of release 1.3, laid out anew from synthesis in the same outline with the same pins.

<img src="runs/pdct_routed.png" alt="Routed layout of the 850 MHz part" width="260"> <img src="runs/pdct1g_routed.png" alt="Routed layout of the 1 GHz grade" width="260">

850 MHz part (left) and 1 GHz grade (right).

## Targets and results

The 850 MHz figures are those of the release run release-1.2 (`make signoff` on a clean clone
of commit c397ed2, and `signoff run signoff/pdct_eco2.toml --release`), recorded in
`runs/release_1.2.rst`. The 1 GHz figures are those of the release run release-1.3 (`make
signoff` on a clean clone of commit e54b67a, which rebuilt and signed off all four
configurations, and `signoff run signoff/pdct1g.toml --release`), recorded in
`runs/release_1.3.rst` and, for the grade's design, in `runs/grade_1g.rst`. The command's
figures are in `runs/signoff.csv` (rows `pdct-eco2` and `pdct1g`). Slack per clock and per port
group comes from the runs' reports through `scripts/port_figures.py`.

| Target | Specification (850 MHz / 1 GHz) | 850 MHz part, release-1.2 | 1 GHz grade, release-1.3 |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, OCV 5%, setup uncertainty 35 ps | 1.176 ns / 1.000 ns | setup +73.3 ps | setup +68.0 ps |
| Hold of `clk` at SS, TT, FF, uncertainty 10 ps | no negative slack | +7.5 ps (FF) | +5.4 ps (FF) |
| Fabric clock `hclk`, asynchronous, setup uncertainty 75 ps | 2.5 ns | setup +500.3 ps, hold +8.9 ps | setup +502.9 ps, hold +5.7 ps |
| Scan shift mode | 100 MHz | setup +198.2 ps, hold +7.5 ps | setup +191.5 ps, hold +5.4 ps |
| Event in (`ev_valid`, `ev_data`, `ev_ready`) | 470 / 400 ps in, 530 / 450 ps out | setup +110.4 ps, hold +7.5 ps | setup +68.0 ps, hold +5.4 ps |
| Result out (`res_valid`, `res_data`, `res_ready`) | 530 / 450 ps out, 470 / 400 ps in | setup +198.3 ps, hold +27.6 ps | setup +138.6 ps, hold +19.6 ps |
| Expiry out (`exp_valid`, `exp_data`, `exp_ready`) | 530 / 450 ps out, 470 / 400 ps in | setup +176.4 ps, hold +39.7 ps | setup +136.9 ps, hold +22.4 ps |
| AHB-Lite in | 1.25 ns | setup +500.3 ps, hold +19.0 ps | setup +502.9 ps, hold +12.6 ps |
| AHB-Lite out | 1.25 ns | setup +950.2 ps, hold +60.0 ps | setup +960.0 ps, hold +64.1 ps |
| `tick` | 590 / 500 ps | setup +293.6 ps, hold +32.0 ps | setup +227.9 ps, hold +25.1 ps |
| Skew at port registers | within sign-off's bar (ASAP7: 30 ps) | 9.0 ps (clock skew 18.2 ps) | 11.8 ps (clock skew 27.5 ps) |
| Outline | 156.978 x 309.690 um, both parts | 48,614.5 um2, 55.4% utilization | 48,614.5 um2, 55.6% utilization |
| Pins | wide ports west in pipeline order, the rest east; equal in both parts | as specified | equal to the 850 MHz part (own check parts-check) |
| Layers | signals M1 to M7, power M8 and M9 | as specified | as specified |
| Static IR drop | 2.5% per rail | VDD 0.46%, VSS 0.65% (estimate) | VDD 0.54%, VSS 0.76% (estimate) |
| Power at TT, workload run | reported | 90.8 mW (SRAMs 83.4) | 107.5 mW (SRAMs 98.5) |
| SLVT share | at most 32% of instances | 0% | 7.85% (2,536 cells) |
| Approved cell list | every instance | every instance | every instance |
| Spare cells | about 1% of the cells, on the 1 GHz grade | none | 320 in 20 groups (1.0%), inputs tied, 2 of the 20 flops on `hclk` |
| DRC, LVS | clean | clean (DRC on 100 of 496 windows, LVS by connectivity) | clean (same sampling) |
| Event rate, line-rate runs | at least 676 M/s | 717 (create burst), 753 (expiry burst), 767 (workload), 794 M/s (races) | 837, 886, 906, 938 M/s |
| Latency | 11 cycles without contention, each event within its own bound | 7 cycles nominal, every event within its bound | every event within its bound with the issue register observed, 18.4% of the workload's events bounded at exactly 11, longest 22 (own check latency-check at 1.000 ns) |
| Forced turn | an owed check within 28 cycles plus 6 per slot entry | expiry 7 cycles after the owed point, bound 47 | the same (locked testbench) |
| Full scan | 8 chains, clocks apart | 7 chains on clk (843 each), 1 on hclk (205) | the same chains by count; spares off the chains |
| Cells | 26,606 planned, at most 54,000 | 26,575 at synthesis, 31,791 placed | 26,288 at synthesis, 32,291 placed |
| Coverage, mutants | sign-off's bars | 99.63% lines, 96.77% branches; 26 of 30 and 20 of 20 | the same RTL: 99.63%, 96.77%; 26 of 30 and 20 of 20 |
| Testbench (locked 1.2 testbench) | every run passes | every run passes | every run passes on the RTL; gatesim fails `+test=timers` from two of four starts (open, below) |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC per mode, cell report | built and read back | built and read back, LEF equal to the 850 MHz part's in pins and metal |
| Timing models against flat timing | stated per port group | within 2 ps beyond the budget reference, except fabric inputs (9.5 ps) and `rst_n` | within 1.5 ps beyond the budget reference, except `rst_n` |

## Status

Release 1.3 is commit e54b67a. It adds the 1 GHz grade (`signoff/pdct1g.toml`) and keeps the
850 MHz part as released: release 1.2 is commit c397ed2, release 1.1 commit 5568331 and
release 1.0 commit 8fafa39, each with the records that follow it. On a clean clone of e54b67a,
`make signoff` rebuilt all four layouts and gave SIGNOFF PASS at `pdct`, `pdct-eco` and
`pdct-eco2`, and SIGNOFF OPEN at `pdct1g`, whose only failure is the listed gatesim item below.
Every own check passed on each layout (13, 13, 15 and 15), and the drop-in check of the two
parts passed. `signoff run signoff/pdct1g.toml --release` then gave SIGNOFF FAIL: 29 passed,
the record included, and gatesim failed, since a release run allows no open item. The figures
above for the grade come from that run (97 min for `make signoff`, 16 min for the release
check), and the commits after e54b67a change only records, documents and this README. `signoff/pending`
holds the two gatesim rows of `pdct1g` and nothing else.

Closed in 1.3:

- The 1 GHz grade meets the 1.000 ns clock and every port budget of its specification with
  the locked limits: setup +68.0 ps, hold +5.4 ps, no SLVT flop, SLVT at 7.85%. Synthesis at
  1.000 ns with SLVT logic closed it without a floorplan change, useful skew or RTL change. The
  timing plan, made on the routed 1.2 database at 1.000 ns before the first layout (worst
  −116.6 ps), and each run are in `runs/grade_1g.rst`.
- The grade's RTL is that of release 1.2, so `equiv` and `rtl` compare against the same sources,
  and the locked 1.2 testbench passes every run on it. `make parts-check` shows the two parts
  equal in RTL, outline, pins and metal obstructions, and fails on a moved pin and a changed
  RTL file.
- 320 spare cells in 20 groups (inverters, NAND2, NOR2, AOI/OAI, AO22 in place of a MUX2 that
  the approved list lacks, and flops) stand in every channel of the core for a later metal-only
  change. Their places and clocks are in the grade's record.
- The plan had an independent review (design review R7-1 to R7-10), and each finding has its
  row: the spare flops left the chains' check failing (R7-1), the `hclk` floor of the crossing
  wait was scaled rather than derived (R7-10, now about 63 MHz at 850 MHz and 74 MHz at 1 GHz),
  and the rest.
- `make` builds the views of both parts, the integration notes have a section on the grade, and
  CI runs the lock, design and bench checks on `pdct1g`.

Open:

- gatesim of `pdct1g` fails `+test=timers` on the synthesized and the final netlist from the
  starts seed3 and all ones (`signoff/pending`). The locked testbench's key stream depends on the
  start state, and in one of its two streams at 1.000 ns the MAX_RETRY phase draws a key whose
  bucket is full, so its SENDs get NO_SPACE in the design and the model alike and the phase
  reports a missing retry. In the same stream the fast-slot floor that was fitted to release 1.2
  misses by 5 cycles. The RTL fails the same way from those starts; nothing in the design or
  the netlists is at fault, and the testbench is locked, so the test stays as it is. The same
  fault can reach the 850 MHz part from another start.
- The floor on the linking rate that catches mutant #90 is fitted to the fast-slot run of
  release 1.2, not derived, as the gatesim stream above shows. The derived floor (108 M/s at
  850 MHz) is far too low to show a link step one cycle late.
- The check of every forced turn judges few turns outside the directed phases, since the ports
  do not show a check in the offer register. The port-only latency bound grants the owed wait
  to every event that may need a kept credit while a wheel may be behind, and the observed bound
  keeps four cycles of slack and takes the reason for a forced hold from the RTL.
- Mutant survivors #3, #20, #28 and #30 (all modules), for the reasons in `runs/signoff_4.rst`.
- Power and IR drop rest on the SRAMs' estimated power and typical-only timing views, those of
  the grade on the 850 MHz estimates scaled by 1000/850. The DRC deck ran on a sample of 100 of
  the die's 496 windows, and LVS traced connectivity only, since the kit has no LVS deck.
- The timing models cannot carry the latency-free bound on `rst_n`, and OpenSTA leaves the
  registers behind clock gates untimed in the shift SDC; the integration notes say how to treat
  both.

The block is handed over as the views that `make` builds into `build/views` (850 MHz) and
`build/views-1g` (1 GHz), described with their use in the integration notes
(`doc/integration.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench, reference model, SRAM behavioural models |
| `eco/` | Release 1.1 and 1.2 patches of the RTL and testbench, and the netlist changes on the routed 1.0 and 1.1 layouts |
| `tests/` | Own checks (four-state reset, scan shift, latency with the issue register observed) and failing inputs in `tests/cases/` |
| `model/` | Protocol models of the context life cycle and the pipeline |
| `constraints/` | SDC of the functional and scan shift modes, for each part (`pdct_*` at 850 MHz, `pdct1g_*` at 1 GHz) |
| `flow/` | Floorplan, pins, macros, power grid, scan, spare cells, clock tree, routing and view scripts; `pdct1g.mk` for the grade |
| `scripts/` | Approved cell list, cell counts, floorplan, cell-list and clock checks, hand-off SDC, view checks, timing models against flat timing, the grade's timing plan, spare-cell table and drop-in check of the two parts |
| `tools/` | Tool-specific make includes and scripts, see `tools/README.rst` |
| `signoff/` | Sign-off configurations (`pdct`, `pdct_eco`, `pdct_eco2`, `pdct1g`), locked limits, open items |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | Table and records of the runs, layout pictures of both parts, report excerpts |

## Building

The build needs the machine's synthesis, place-and-route, simulation and equivalence tools
(named with their versions in `tools/README.rst`), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, and the sign-off command `signoff`, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make` | Hand-off views of both parts (GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC, cell report, scan chains), each read back: the 850 MHz part (release 1.2, the ECO on the routed 1.1 layout) in `build/views`, the 1 GHz grade in `build/views-1g` |
| `make views`, `make views-1g` | The views of one part |
| `make views-1.1`, `make views-1.0` | The same views of release 1.1 in `build/views-1.1` and of release 1.0 in `build/views-1.0` |
| `make views-check-bad` | Each view check on its spoiled inputs, which must fail |
| `make eco-synth`, `make eco-layout` | The release 1.2 netlist from the patched RTL, and the ECO on the 1.1 layout with the netlist change of `eco/` (`ECO_RELEASE=1.1` for release 1.1 on the 1.0 layout) |
| `make ci` | The test command: function checks of the sign-off command on the three releases and the grade, the latency check with the issue register observed, flow through placement, equivalence, early sign-off, own checks |
| `make signoff` | Clean rebuild of the three releases and the grade to GDS, the whole sign-off run of each, the project's own checks on each, and the drop-in check of the two parts |
| `make grade-synth`, `make grade-layout-final`, `make own-checks-1g` | The grade's synthesis, its layout to GDS in `build/grade-1g`, and its own checks |
| `make parts-check`, `make parts-check-bad` | The grade's RTL and LEF against the 850 MHz part's, and the same on a moved pin and a changed RTL file, which must fail |
| `make latency-check`, `make latency-check-bad` | The release 1.2 testbench with the pipeline's issue register observed, and on two spoiled RTL copies, which must fail (`LATENCY_RELEASE=1.3` for the grade at 1.000 ns) |
| `make bench` | The 1.0 testbench on the 1.0 RTL (CI runs the 1.1 and 1.2 testbenches on their patched RTL) |
| `make bench-seeds` | Every testbench run from 20 random start states and seeds (outside CI, about an hour) |
| `make model` | The protocol models (outside CI, needs Debian's rumur, about 40 minutes) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
