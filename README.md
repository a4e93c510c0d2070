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

The figures are those of the release run release-1.3.1: `make signoff` on a clean clone of
commit f9e28b6, which rebuilt and signed off all four configurations, then `signoff run
signoff/pdct1g.toml --release` and `signoff run signoff/pdct_eco2.toml --release`, recorded in
`runs/release_1.3.1.rst`. The layouts are those of release 1.2 (850 MHz) and release 1.3 (1 GHz),
byte for byte, so their timing, area and drop are as recorded in `runs/release_1.2.rst` and
`runs/grade_1g.rst`; only the figures of the testbench's runs moved. The command's figures are
in `runs/signoff.csv` (rows `pdct-eco2` and `pdct1g`). Slack per clock and per port group comes
from the runs' reports through `scripts/port_figures.py`.

| Target | Specification (850 MHz / 1 GHz) | 850 MHz part (release 1.2 design) | 1 GHz grade (release 1.3 design) |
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
| Event rate, line-rate runs | at least 676 M/s | 725 (create burst), 752 (expiry burst), 766 (workload), 792 M/s (races) | 853, 884, 900, 931 M/s |
| Latency | 11 cycles without contention, each event within its own bound | 7 cycles nominal, every event within its bound | every event within its bound with the issue register observed, 19.1% of the workload's events bounded at exactly 11, longest 23 (own check latency-check at 1.000 ns) |
| Forced turn | an owed check within 28 cycles plus 6 per slot entry | expiry 7 cycles after the owed point, bound 47 | the same |
| Full scan | 8 chains, clocks apart | 7 chains on clk (843 each), 1 on hclk (205) | the same chains by count; spares off the chains |
| Cells | 26,606 planned, at most 54,000 | 26,575 at synthesis, 31,791 placed | 26,288 at synthesis, 32,291 placed |
| Coverage, mutants | sign-off's bars | 99.63% lines, 96.77% branches; 26 of 30 and 20 of 20 | the same RTL: 99.63%, 96.77%; 26 of 30 and 20 of 20 |
| Testbench (release 1.3.1) | every run passes from every start | every run passes on the RTL from 20 random starts at both clocks; gatesim 24 of 24 | every run passes on the RTL from 20 random starts; gatesim 24 of 24 |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC per mode, cell report | built and read back | built and read back, LEF equal to the 850 MHz part's in pins and metal |
| Timing models against flat timing | stated per port group | within 2 ps beyond the budget reference, except fabric inputs (9.5 ps) and `rst_n` | within 1.5 ps beyond the budget reference, except `rst_n` |

## Status

Release 1.3.1 is commit f9e28b6. It changes only the testbench, so that its verdict depends on
the design alone, and signs off the 1 GHz grade. The RTL, the constraints, the flow and the four
layouts are those of release 1.3 (commit e54b67a). Release 1.2 is commit c397ed2, release 1.1
commit 5568331 and release 1.0 commit 8fafa39, each with the records that follow it. On a clean
clone of f9e28b6, `make signoff` rebuilt all four layouts, byte for byte those of release 1.3,
and gave SIGNOFF PASS at `pdct`, `pdct-eco`, `pdct-eco2` and `pdct1g`, with every own check
passing on each layout (13, 13, 15 and 15) and the drop-in check of the two parts. `signoff run
signoff/pdct1g.toml --release` and `signoff run signoff/pdct_eco2.toml --release` then both gave
SIGNOFF PASS, 30 passed each, the record included. The records are
`runs/release_1.3.1.rst` and, for the testbench change, `runs/testbench_1.3.1.rst`; the commits
after f9e28b6 change only records, documents and this README.

Closed in 1.3.1:

- The testbench's stimulus follows its seed alone. Every draw comes from its own generator, every
  bench variable and both clocks have start values, and a digest of every input driven into the
  design is the same from the zero, all-ones and random starts at both clocks (`make
  stimulus-check`, which fails on two spoiled copies). In release 1.3 a clock that started at 1
  shifted the whole stream by one draw, and in that stream at 1.000 ns the MAX_RETRY phase took
  a key in a full bucket. The failing starts are kept as named cases (`make bench-cases`).
- Every directed phase sets up and asserts its own preconditions (a free way, a live context, an
  armed timer, a quiet wheel), and a new phase checks a full bucket (NO_SPACE and MISS, ways
  unchanged).
- The fast-slot floor fitted to one run is replaced by the floor from the stated link steps and a
  directed phase that checks the steps to the cycle with the time base stopped, now stated in
  the interface specification. Mutant #90 stays caught, and control mutants are 20 of 20.
- The latency check with the issue register observed applies the specification's two-edge
  link-credit rule (R6-12).
- `+test=scan_clocks` runs traffic with `scan_en` high on the RTL and catches mutant #28
  (`make scan-clocks-check`), which the sign-off's draw still counts as a survivor, since its
  gate-level runs cannot hold `scan_en` high.
- Every check of the release 1.3 testbenches is kept, strengthened or changed with its reason
  in `runs/testbench_checks_table.rst`, which `make check-table` keeps up to date. No check was
  removed.
- `make bench-seeds` passes every run from 20 random starts on the RTL of releases 1.0, 1.1 and
  1.2 at 1.176 and 1.000 ns (1,440 of 1,440).
- The testbench change had an independent review (design review R8-1 to R8-15).
- `signoff/pending` is empty.

Open:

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
| `make bench-seeds` | Every testbench run from 20 random start states and seeds, on the RTL of releases 1.0, 1.1 and 1.2 at 1.176 and 1.000 ns (outside CI, about ten minutes) |
| `make bench-cases` | The named start-state cases of `tests/cases/bench_starts.txt` on the RTL |
| `make stimulus-check`, `make stimulus-check-bad` | The stimulus digest of every run from four starts at both clocks, and on two spoiled testbenches, which must fail |
| `make scan-clocks-check`, `make scan-clocks-check-bad` | `+test=scan_clocks` on the release 1.2 RTL, and on it with mutant #28, which must fail |
| `make check-table`, `make check-table-bad` | The table of the release 1.3 testbench checks and their counterparts, and the same with one check dropped, which must fail |
| `make model` | The protocol models (outside CI, needs Debian's rumur, about 40 minutes) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
