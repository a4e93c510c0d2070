1 GHz grade
===========

The 1 GHz grade is the release 1.2 block laid out anew from synthesis with a core clock of
1.000 ns. This record gives the timing plan made on the 850 MHz layout, the runs of the grade
and its final figures.

Timing plan
-----------

Before the first layout of the grade, the routed 1.2 database (``6_final.odb`` of release 1.2,
with the layout flow's own ``6_final.spef``) was timed at the slow corner against
``constraints/pdct1g_func.sdc``. This is a static timing run of the 850 MHz layout, made by
``scripts/timing_paths.tcl``, with the failing endpoints grouped by ``scripts/timing_groups.py``.
On this layout the flow's extraction reads setup 14 ps worse than sign-off's (+59.4 against
+73.3 ps at 850 MHz), so the figures are on the safe side.

Setup misses by 116.6 ps with a TNS of −43.3 ns over 1,075 endpoints. No port path fails, but
the event inputs keep only +3.1 ps. The three maximum delays that tighten from 1,176 to 1,000 ps
keep a wide margin: +919.3 ps from ``rst_n``, +694.0 ps from ``clk`` to ``hclk`` and +724.5 ps
from ``hclk`` to ``clk``. Hold at the fast corner is +7.6 ps, with no endpoint under 5 ps. It
does not depend on the period, but the grade's own tree and cells will move it, so it is judged
again on each grade run.

.. list-table:: Failing setup endpoints of the 1.2 layout at 1.000 ns, by cause
   :header-rows: 1
   :widths: 26 9 9 9 7 40

   * - Group
     - Endpoints
     - Worst (ps)
     - TNS (ps)
     - Depth
     - Worst path
   * - Tag compare and tag port arbitration
     - 799
     - −116.6
     - −37,716
     - 23
     - ``expiry_credit[2]`` to the tag write buffer ``gen_buffer[1].slot_q[1][1]``
   * - PSN window update (UP1)
     - 20
     - −98.6
     - −1,300
     - 17
     - ``cd_record[63]`` to ``u1_advanced_map[0]``
   * - Hazard window and skid buffer enables
     - 138
     - −71.4
     - −2,727
     - 24
     - ``hs[8]`` to ``u_skid.second[90]``
   * - Counters and time base
     - 25
     - −57.7
     - −529
     - 21
     - ``u_timebase.tick_count[1]`` to ``u_timebase.now[8]``
   * - Wheel pointer and link paths
     - 27
     - −56.3
     - −460
     - 21
     - ``u_wheel.iop_ctx[3]`` to ``expiry_credit[3]``
   * - Context store read, update and write-back
     - 66
     - −43.2
     - −560
     - 17
     - ``u1_offset[0]`` to ``u_result_queue.out_data[67]``
   * - Port paths
     - 0
     - +3.1
     -
     -
     - event inputs (core outputs +154.6, ``tick`` +208.5, fabric +484.4 in and +928.9 out)

The tag group has no macro-to-macro path, because the key compare is registered before the
context address (see the specification, Pipeline). Its paths run from the issue decision's
credit registers to the tag write buffer's enables (765 endpoints, a fan-out of five entries by
two groups) and to the tag macro addresses (−71.7 ps), and from the tag macro outputs through
the four key compares to ``cr``, the register of the compare's outcome that addresses the
context read (−61.8 ps). The worst path out of a tag macro (−70.9 ps in the table below) ends
at a write buffer flop whose own worst path starts at the credit registers, so it is counted
there. The other groups are single-cycle logic of 17 to 24 cells.

The event inputs do not pass the key CRC, which starts from the skid register. Their paths run
from ``ev_valid`` through the accept term to the skid buffer's clock-gate enable and to the
selects of its 202 input muxes.

.. list-table:: SRAM timing at SS (typical-only views, with the 10% derate)
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Macro
     - Clock to output
     - Setup and hold
     - Worst slack from
     - Worst slack to
   * - ``fakeram_256x64`` (tags)
     - 218 ps (240 derated)
     - 50 ps each
     - −70.9
     - −71.7
   * - ``fakeram_256x128`` (contexts)
     - 218 ps (240 derated)
     - 50 ps each
     - +268.0
     - +84.4
   * - ``fakeram7_256x32`` (slots)
     - 218 ps (240 derated)
     - 50 ps each
     - +293.8
     - +633.6
   * - ``fakeram7_2048x39`` (links)
     - 218 ps (240 derated)
     - 50 ps each
     - +46.9
     - +617.1

The 850 MHz layout has no SLVT cell. About 55% of the logic delay on the worst paths is in RVT
cells and the rest in LVT. At the slow corner the kit's LVT cells are about 0.8 times as slow as
RVT, and SLVT about 0.67 times RVT and 0.84 times LVT (INVx2, NAND2x1, AO21x1, OA21x2 and OR2x2
at a mid-table load). Taking every logic cell on each group's worst path to SLVT would gain
130 to 300 ps, which is the bound used below.

.. list-table:: Plan per group
   :header-rows: 1
   :widths: 26 44 30

   * - Group
     - Fix
     - Estimated gain
   * - Tag compare and port arbitration
     - Synthesis at 1.000 ns with SLVT logic, and repair with SLVT at layout. The fan-out to the
       write buffer enables is rebuilt by synthesis for the shorter clock. SLVT cannot shorten
       the macro's 240 ps to its output or its 55 ps setup on the macro paths, nor the wire.
     - up to 204 ps on the worst path. At half of that the group still misses by 14.6 ps, so it
       needs most of its bound or a shorter structure from synthesis: −15 to +90 ps
   * - PSN window update
     - As above; the path is almost all RVT (877 of 911 ps).
     - up to 295 ps, so positive by a wide margin
   * - Hazard window and skid enables
     - As above.
     - up to 202 ps
   * - Counters and time base
     - As above; the path is already LVT.
     - up to 132 ps
   * - Wheel pointer and link
     - As above.
     - up to 272 ps
   * - Context store
     - As above.
     - up to 236 ps
   * - Event inputs
     - Sizing and SLVT on the fan-out of ``ev_valid`` to the skid buffer's enable and mux
       selects, by synthesis at the grade's 400 ps budget and by repair at layout.
     - must not lose the +3.1 ps

The other levers were weighed and kept in reserve:

- Floorplan. The tag and context macros already lie between the logic column and the update
  channel, in the order of the pipeline, with their pins facing the logic they feed. The worst
  tag path ends on the write buffer flops, not at a macro pin, so moving macros would not
  shorten it. The floorplan is kept for the first run.
- Useful skew. None is planned. The port registers must stay within 30 ps of the mean arrival,
  and the macro clocks are already set 25 ps early for hold.
- RTL retiming. None is planned. Every group closes by the Vt estimate alone, and a retimed
  issue decision would move the cycle in which a tag write enters its buffer.

The SLVT share is planned below 10% of instances, against the cap of 32%. Synthesis at
1.000 ns with RVT, LVT and SLVT gave 1,368 SLVT cells of 26,288 (5.2%), an estimated slack of
−2.7 ps by its own layout estimate, and 26,307 cells in all.

Runs
----

Every run below is a whole layout of the grade on 7 threads, from the grade's netlist through
routing and GDS, judged at global route against the plan. A layout took about ten minutes, so
each change got a run of its own. Slack is the layout flow's, setup at SS and hold at FF, on its
own extraction at the final stage.

.. list-table:: Grade runs
   :header-rows: 1
   :widths: 10 36 13 13 28

   * - Run
     - What changed
     - Global route
     - Final
     - Result
   * - grade-1
     - First run with SLVT in repair. The layout read release 1.0's 850 MHz netlist by
       mistake, because the outer make exported its own netlist variable to the grade's.
     - +59.7 / +8.9
     - +73.1 / +2.3
     - Sign-off: equivalence with the grade's netlist failed (1,841 registers), and the 20
       spare flops had no clock, because the hook skipped pins of use CLOCK.
   * - grade-2
     - Spare flop clocks connected; still the wrong netlist.
     - +76.8 / +6.0
     - +85.6 / +3.9
     - Not signed off. SLVT 5.2% from repair alone, so an RVT and LVT netlist closes too.
   * - grade-3
     - The grade's own netlist (1.2 sources at 1.000 ns with SLVT), passed on the command line.
     - +68.4 / +10.9
     - +84.0 / +2.1
     - Sign-off: setup +91.2 ps, hold +4.6 ps, 28 checks passed. gatesim failed
       (``+test=timers`` from two of four starts) and the record had no row yet.
   * - grade-4
     - Spare cells as the review asked (R7-1 to R7-3): plain flops, two on ``hclk``, groups
       spread farthest-first, tie cell on a place of its own. This is the final layout.
     - +42.0 / +9.7
     - +72.3 / +4.4
     - Sign-off run grade-4, below.

The first plan held without a floorplan change, useful skew or RTL change. Every run met
setup and hold after detailed routing with no router violation, so no ECO stage on the routed
database was needed, and none was run. Synthesis at
1.000 ns with SLVT gave 26,288 cells, 1,368 of them SLVT, and the layout's repair took the
share to 7.85% (2,536 of 32,291 logic cells), against the plan's 10% and the cap of 32%. The
spread spare groups of grade-4 cost 26 ps at global route against grade-3, since some now sit
in the narrow channels beside the tag and context columns, and the final slack lost 12 ps. Both
runs were repeated bit for bit: grade-4 in a trial folder and again in the build folder gave the
same final DEF.

.. list-table:: Final layout (grade-4), from the project's own scripts
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Logic cells (without macros, taps, fill), area
     - 32,291, 4,787.2 µm² (``flow/stage_report.tcl``)
   * - Utilization, cells and macros in the core
     - 56% (``report_design_area``)
   * - ``clk`` insertion on extracted wires, 5,921 registers (min, mean, max)
     - SS 289.3, 304.5, 317.8 ps; FF 170.7, 182.4, 190.3 ps
   * - ``hclk`` insertion, 207 registers (min, mean, max)
     - SS 143.8, 145.2, 146.6 ps; FF 77.5, 79.1, 81.5 ps
   * - Spread of register clock arrivals around the mean
     - ``clk`` −15.3 to +13.3 ps at SS, ``hclk`` −1.3 to +1.4 ps
   * - Largest clock-pin slew at SS
     - ``clk`` 51.8 ps, ``hclk`` 17.5 ps
   * - Own clock report (wires estimated from placement), ``clk`` at SS
     - 608 tree buffers and inverters, 5,940 sinks; registers 188.5 to 245.5 ps (skew 57.0),
       macros 175.2 to 218.1 ps, port registers 203.8 to 241.1 ps (``make clock-report``)
   * - Own clock report, ``hclk`` at SS
     - 28 tree buffers and inverters, 207 sinks, 108.9 to 118.3 ps (skew 9.4)
   * - SLVT share
     - 7.85% (2,536 cells), every instance on the approved list (``scripts/check_cells.tcl``)

Spare cells
-----------

The grade holds a set of spare cells for a later metal-only change, since the 850 MHz layout
has none and each of its ECOs was a base-layer change. ``flow/spares.tcl`` places them after
global placement and before the legal placement, in groups of 16 cells and one tie cell, 1.0%
of the 32,291 logic cells. All are RVT, so that they do not count against the SLVT cap, and an
ECO can still swap a spare to LVT or SLVT in place.

Every spare input is tied low through its group's ``TIELOx1`` cell, and the outputs are open.
The gates are ``dont_touch``, so no repair resizes, moves or removes them. Each group's flop is
a plain ``DFFHQNx1`` with D on the tie net and its clock pin on a clock root before the tree is
built, so the tree builder balances it like any other sink and it sits on an ordinary leaf. The
two groups nearest the ``hclk`` pin take ``hclk`` and the other 18 ``clk``. No spare flop is a
scan flop, and the chains, which are stitched before the spares exist, still hold exactly the
scan flops of the logic (checked by ``make layout-check`` on the grade). A change that uses a
spare flop gets a non-scan flop, which the change's record must then list.

The groups are chosen farthest-first over free sites at least 4 µm from every macro, starting
near the core's centre, so they reach the logic column, the update channel between the tag and
context columns, the wheel channel and the north strip. The places below are the lower left
corners of the legalized groups in the final DEF, and the clock net is that of the group's
flop (``scripts/spare_cells.py``).

320 spare cells in 20 groups, each with its tie cell

.. list-table:: Spare cell mix
   :header-rows: 1

   * - Cell
     - Count
   * - ``AO22x1_ASAP7_75t_R``
     - 40
   * - ``AOI21x1_ASAP7_75t_R``
     - 20
   * - ``AOI22x1_ASAP7_75t_R``
     - 20
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 20
   * - ``INVx2_ASAP7_75t_R``
     - 60
   * - ``NAND2x1_ASAP7_75t_R``
     - 60
   * - ``NOR2x1_ASAP7_75t_R``
     - 60
   * - ``OAI21x1_ASAP7_75t_R``
     - 20
   * - ``OAI22x1_ASAP7_75t_R``
     - 20

.. list-table:: Spare groups (lower left of the group, µm)
   :header-rows: 1

   * - Group
     - x
     - y
     - Cells
     - Flop clock net
   * - 0
     - 73.9
     - 154.2
     - 17
     - ``clknet_leaf_34_clk``
   * - 1
     - 143.9
     - 302.4
     - 17
     - ``clknet_leaf_6_hclk``
   * - 2
     - 5.9
     - 6.5
     - 17
     - ``clknet_leaf_27_clk``
   * - 3
     - 6.3
     - 278.4
     - 17
     - ``clknet_leaf_85_clk``
   * - 4
     - 124.0
     - 40.5
     - 17
     - ``clknet_leaf_30_clk``
   * - 5
     - 6.1
     - 95.8
     - 17
     - ``clknet_leaf_41_clk``
   * - 6
     - 136.1
     - 216.5
     - 17
     - ``clknet_leaf_81_clk``
   * - 7
     - 6.3
     - 198.2
     - 17
     - ``clknet_leaf_87_clk``
   * - 8
     - 77.9
     - 262.2
     - 17
     - ``clknet_leaf_97_clk``
   * - 9
     - 73.1
     - 86.1
     - 17
     - ``clknet_leaf_31_clk``
   * - 10
     - 69.8
     - 6.5
     - 17
     - ``clknet_leaf_29_clk``
   * - 11
     - 123.9
     - 120.4
     - 17
     - ``clknet_leaf_42_clk``
   * - 12
     - 66.5
     - 207.9
     - 17
     - ``clknet_leaf_93_clk``
   * - 13
     - 16.2
     - 146.3
     - 17
     - ``clknet_leaf_39_clk``
   * - 14
     - 50.1
     - 302.4
     - 17
     - ``clknet_leaf_94_clk``
   * - 15
     - 123.9
     - 167.9
     - 17
     - ``clknet_leaf_70_clk``
   * - 16
     - 124.1
     - 260.0
     - 17
     - ``clknet_leaf_3_hclk``
   * - 17
     - 15.8
     - 50.5
     - 17
     - ``clknet_leaf_28_clk``
   * - 18
     - 98.2
     - 302.4
     - 17
     - ``clknet_leaf_95_clk``
   * - 19
     - 15.6
     - 238.1
     - 17
     - ``clknet_leaf_86_clk``

Power, IR drop and event rates
------------------------------

Power is the sign-off's figure for the testbench's workload run at TT in functional mode, at
the grade's 1.000 ns. The SRAMs' part rests on the locked estimates, those of the 850 MHz part
scaled by 1000/850, so the total and the drop are estimates. Leakage rose by only 1%, since the
SLVT cells are few and the SRAMs' estimate has none.

.. list-table:: Power, drop and rates, 850 MHz part (release-1.2) and grade (grade-4 sign-off)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 850 MHz
     - 1 GHz
   * - Power at TT, of which SRAMs (mW)
     - 90.8, 83.4
     - 107.5, 98.5
   * - Internal, switching, leakage of the cells (mW)
     - 47.6, 3.7, 2.46
     - 56.3, 4.3, 2.49
   * - Static IR drop, VDD and VSS
     - 0.46%, 0.65%
     - 0.54%, 0.76%
   * - Event rate: create burst, expiry burst, workload, races (M/s)
     - 717, 753, 767, 794
     - 837, 886, 906, 938
   * - Link events while slots pass fast (M/s)
     - 314
     - 405
   * - Clock skew, port-register skew (ps)
     - 18.2, 9.0
     - 27.5, 11.8

Per cycle the four line-rate runs are within 1% of their rates at 850 MHz, since the grade has
the same RTL, and each stays above the 676 M/s of the specification. The fast-slot run is not a
line-rate run, and its rate per cycle rose by 10%. Its key stream differs from the 850 MHz one,
and the cause of the rise was not traced. The latency
check with the issue register observed (``make latency-check`` with ``LATENCY_RELEASE=1.3``, at
1.000 ns) found every event within its own bound, with 18.4% of the workload's events bounded at
exactly 11 cycles (19.0% at 850 MHz) and a longest latency of 22 cycles in the second random run.

Sign-off of the final layout
----------------------------

The whole sign-off of ``signoff/pdct1g.toml`` on grade-4 (run grade-4 sign-off, with
``--record``) passed 28 checks and failed gatesim alone. Setup is +68.0 ps at SS, on the event
inputs, and hold +5.4 ps at FF. Power at TT on the workload is 107.5 mW, and the static drop
0.54% on VDD and 0.76% on VSS.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1012 s
           fail synth/test=timers: fails from seed3, ones: BENCH FAIL 41331.0 ns cycle 41331:
                MAX_RETRY: two expiries expected
           fail final/test=timers: fails from seed3, ones: (the same)
   SIGNOFF FAIL pdct1g (not signed off): 28 passed; failed: gatesim

The failure is the locked testbench's, and it stays in ``signoff/pending`` as a listed miss.
The run ``+test=timers`` falls into one of two key streams, depending on the start state of
the simulation. The testbench draws ``$urandom`` in every cycle for the event port and the
ready inputs, and its clocks are 4-state variables set only inside an ``initial`` block, so a
random start adds draws before the first key and shifts the whole stream. From the zero start
and from eight of the twelve random seeds tried, the stream passes. From all ones and from seeds 3,
9, 10 and 12 at 1.000 ns, the MAX_RETRY phase draws a key of bucket 376, whose four ways hold
contexts made earlier in the run and never closed. Its three SENDs get NO_SPACE and its ACK a
MISS, in the design and in the reference model alike. The phase then reads the model's entry of
no context and reports both MAX_RETRY errors, with no expiry missing. In the same stream the
fast-slot phase takes 3,383 cycles for its accepts against the 3,378 that its floor allows.
That floor was fitted to the 1.2 run and is not derived (an open item of release 1.2), and the
stated link-step bound of 124.5 M/s is met at 354.4 M/s. The RTL gives the same words from
those starts, so no netlist is at fault, and at 1.176 ns both streams pass. The same fault can
reach the 850 MHz part from a start whose stream puts that key into a full bucket.

A test that picks the MAX_RETRY key in a bucket with a free way, and clocks with a start value,
would remove the fault. The testbench is locked for this release, so neither was made.
