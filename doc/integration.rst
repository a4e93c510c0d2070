#################
Integration notes
#################

PDCT is delivered as one hard block, ``pdct``, placed once per 800 Gb/s port. It is routed
flat on ASAP7 with 19 SRAM macros. The core runs at 850 MHz on ``clk``, or at 1 GHz on the
speed grade of release 1.3, and the compact derivative of release 1.4 runs at 850 MHz in a
smaller outline. The AHB-Lite slave runs at 400 MHz on ``hclk``, which is
asynchronous to ``clk``. The packet-delivery pipeline drives the event port and takes results
and expiries on the west edge, and the fabric configures the block over AHB-Lite on the east
edge. Ports, fields and registers are
given in *PDCT interface*, and the design in *Crimson-PDCT specification*.

Figures marked release-1.0 come from the release run of version 1.0, ``make signoff`` and the
sign-off command's release check on a clean checkout of the release commit, recorded in
*Release 1.0*. Figures marked release-1.1, release-1.2 and release-1.3 come from the same runs
of versions 1.1, 1.2 and 1.3, recorded in *Release 1.1*, *Release 1.2* and *Release 1.3*. The
hand-off views described here are those of release 1.5, which differ from the views that the
builds of releases 1.2, 1.3 and 1.4 made only as given under Release 1.5, and figures marked
release-1.5 come from its release run (*Release 1.5*). Release 1.3.1 changed only the testbench, and its release run (release-1.3.1, recorded in
*Release 1.3.1*) rebuilt both layouts byte for byte. Of the figures here, only the event rates
of the testbench's runs moved, because the testbench now draws a different stimulus stream.

1 GHz speed grade (release 1.3)
===============================

Release 1.3 adds a second part: a 1 GHz speed grade of the release 1.2 block. It has the same
function (the RTL of release 1.2, unchanged), the same outline, ports, pins and pin order, the
same modes, margins and approved cell list, and a layout of its own from synthesis. The
850 MHz part is still release 1.2, and ``make`` builds the views of both parts, the grade's in
``build/views-1g`` under the same file names. Figures marked release-1.3 come from the release
run of version 1.3 (*Release 1.3*), and the design of the grade from *Run record of the 1 GHz
grade*.

The two parts are drop-in for each other. ``make parts-check`` compares the grade's RTL with
that of release 1.2 and the two LEF abstracts, and finds the outline, all 405 pins (signal and
supply, with their shapes and layers) and the obstructions of every metal and via layer equal.
The grade's abstract also obstructs the SLVT implant layers over the whole outline, since it
has SLVT cells. The chip's floorplan, pin assignment and grid therefore serve both parts.

What differs for the integrator:

.. list-table:: The two parts
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 850 MHz part (release 1.2)
     - 1 GHz grade (release 1.3)
   * - ``clk`` period
     - 1.176 ns
     - 1.000 ns
   * - Core inputs, core outputs, ``tick`` (functional budgets)
     - 470, 530, 590 ps
     - 400, 450, 500 ps
   * - Scan core ports in functional mode
     - 294 ps
     - 250 ps
   * - Fabric port, chain 7, scan shift
     - unchanged
     - unchanged
   * - Power, sustained workload at TT
     - 90.8 mW
     - 107.5 mW
   * - Block's own IR drop, VDD and VSS
     - 0.46%, 0.65%
     - 0.54%, 0.76%
   * - Left for the chip grid, VDD and VSS
     - 2.04%, 1.85%
     - 1.96%, 1.74%
   * - ``clk`` insertion at SS and FF (mean of the registers)
     - see Clocks
     - 304.5 and 182.4 ps
   * - ``hclk`` insertion at SS and FF (mean)
     - see Clocks
     - 145.2 and 79.1 ps
   * - SLVT share
     - 0%
     - 7.85%
   * - Spare cells
     - none
     - 320 in 20 groups (run record of the 1 GHz grade)
   * - Event rate, line-rate runs (release-1.3.1)
     - 725 to 792 M/s
     - 853 to 931 M/s

The budgets are the 850 MHz part's shares of the shorter period, so a chip that meets the
850 MHz budgets at 1 GHz does not meet the grade's. Every cycle count of the interface holds on
the grade, so a bound in cycles is shorter in time. The grade's power comes from the workload
run of the testbench at 1 GHz, and its SRAM share rests on the 850 MHz estimates scaled by
1000/850, so both the power and the drop are estimates. The chip grid's share of the 2.5% is
smaller by 0.08% on VDD and 0.11% on VSS than for the 850 MHz part. The ``hclk`` floor of the
crossing's 64-cycle wait rises from about 63 to about 74 MHz (*Crimson-PDCT specification*,
section 1 GHz speed grade), far below the 400 MHz that the fabric runs at.

Sign-off at 1 GHz gives setup +68.0 ps at SS and hold +5.4 ps at FF (release-1.3). The worst
setup path is the event inputs' (``ev_valid`` to the skid buffer), and the worst hold path an
``ev_data`` input. The hold margins at FF that the block leaves at its ports are smaller than
the 850 MHz part's on the core inputs (5.4 against 7.5 ps), so a chip path to ``ev_data`` that
arrives before the reference edge has less room.

.. list-table:: Worst slack per port group at 1 GHz, sign-off (ps, release-1.3)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Setup, SS
     - Hold, FF
   * - Event in (``ev_valid``, ``ev_data``, ``ev_ready``)
     - +68.0
     - +5.4
   * - Result out (``res_valid``, ``res_data``, ``res_ready``)
     - +138.6
     - +19.6
   * - Expiry out (``exp_valid``, ``exp_data``, ``exp_ready``)
     - +136.9
     - +22.4
   * - ``tick``
     - +227.9
     - +25.1
   * - AHB-Lite in
     - +502.9
     - +12.6
   * - AHB-Lite out
     - +960.0
     - +64.1

The timing models of the grade compare with flat timing as those of the 850 MHz part do. Once
the budget reference term is taken out, every port group agrees within 1.5 ps at SS and FF.
The fabric inputs, which lose 9.5 ps in the 850 MHz part's model, are within 0.2 ps here. The
grade's netlist was synthesized anew, and the cause of the difference was not traced.

.. list-table:: Worst slack of the grade, flat timing and models (ps, release-1.3)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Port group
     - Setup, flat
     - Setup, model
     - Setup, rest
     - Hold, flat
     - Hold, model
     - Hold, rest
   * - Core inputs
     - 67.9
     - 93.4
     - -0.6
     - 4.8
     - 19.2
     - +1.2
   * - Core outputs
     - 194.3
     - 167.5
     - -0.7
     - 51.5
     - 38.3
     - +0.1
   * - Tick
     - 224.6
     - 250.3
     - -0.4
     - 27.5
     - 40.7
     - +0.0
   * - Fabric inputs
     - 498.5
     - 512.3
     - -0.2
     - 13.2
     - 19.4
     - -1.1
   * - Fabric outputs
     - 953.8
     - 938.6
     - -1.2
     - 65.5
     - 59.0
     - +0.8
   * - Scan core inputs
     - 348.2
     - 372.8
     - -1.5
     - 23.6
     - 38.0
     - +1.2
   * - Scan core outputs
     - 454.3
     - 427.4
     - -0.8
     - 48.7
     - 35.7
     - +0.2
   * - Scan fabric input
     - 1657.5
     - 1671.0
     - -0.5
     - 6.7
     - 14.0
     - -0.1
   * - Scan fabric output
     - 1627.1
     - 1611.8
     - -1.3
     - 63.7
     - 57.3
     - +0.8
   * - rst_n
     - 857.7
     - 1173.4
     - n/a
     - none
     - none
     - n/a

The SPEF views of both parts are the layout flow's own extraction of the routed database, the
one that the timing models are written with. The sign-off extraction reads slightly more
margin on most groups. The table gives flat timing on the hand-off SPEF less flat timing with
the sign-off's extraction, per port group (``scripts/spef_compare.py``). For the sign-off, a
group's figure is the worst over the endpoints whose worst path starts or ends at its ports.

.. list-table:: Hand-off SPEF against the sign-off extraction (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port group
     - 850 MHz setup, SS
     - 850 MHz hold, FF
     - 1 GHz setup, SS
     - 1 GHz hold, FF
   * - Core inputs
     - −5.1
     - +0.7
     - −0.1
     - −0.6
   * - Core outputs
     - +0.6
     - +0.4
     - −6.2
     - −0.4
   * - Tick
     - −3.4
     - +1.4
     - −3.3
     - +2.4
   * - Fabric inputs
     - −6.2
     - −0.3
     - −4.4
     - +0.5
   * - Fabric outputs
     - −1.8
     - −0.0
     - −6.2
     - +1.3

The 850 MHz columns compare the release 1.2 views with the sign-off of ``pdct-eco2``
(release-1.2), and the 1 GHz columns the grade's views with that of ``pdct1g`` (release-1.3).

Compact derivative (release 1.4)
================================

Release 1.4 adds a third part, ``pdctc``: the release 1.2 block at 850 MHz in a smaller outline.
It has the function (the RTL and the synthesized netlist of release 1.2, unchanged), the ports by
name and direction, the modes, the port budgets, the margins, the signal and supply layers and
the approved cell list of the 850 MHz part, and a layout of its own in 140.238 × 269.730 µm
(37,826.4 µm², 22.2% less). The design of its floorplan is in *Crimson-PDCT specification*,
section Compact derivative, and its runs in *Run record of the compact derivative*. Figures
marked release-1.4 come from the release run of version 1.4 (*Release 1.4*). ``make`` builds its
views in ``build/views-compact``.

The derivative fits inside the 850 MHz part's outline, with its west edge as the long edge that
faces the packet-delivery pipeline, but it is not pin-compatible. Its pins, its supply straps and
its obstructions stand at other places, so the chip's routes to the block and its grid over it
must follow the derivative's own abstract. The parts are never mixed: the top module is ``pdct``
in all three, so a chip instances one of them and reads the views of that part only.

.. list-table:: How the views of the three parts are told apart
   :header-rows: 1
   :widths: 31 23 23 23

   * - Item
     - 850 MHz part
     - 1 GHz grade
     - Compact derivative
   * - Folder of ``make``
     - ``build/views``
     - ``build/views-1g``
     - ``build/views-compact``
   * - LEF ``SIZE`` of ``MACRO pdct``
     - 156.978 BY 309.69
     - 156.978 BY 309.69
     - 140.238 BY 269.73
   * - Liberty ``area`` of ``pdct``
     - 25,258.906
     - 25,340.291
     - 25,346.327
   * - Cell report: logic cells, SLVT share
     - 31,792, 0%
     - 32,291, 7.85%
     - 32,728, 0%
   * - Hand-off SDC
     - ``constraints/pdct_*`` budgets
     - the grade's budgets
     - the 850 MHz budgets

A chip flow should check the LEF's ``SIZE`` and the Liberty area of the part it reads, since the
file names are the same in all three folders.

Pins
----

Every signal pin is an M4 rectangle on the die edge, 0.024 µm along the edge and 0.096 µm deep,
on an M4 track, in the same edge order as on the 850 MHz part. The 294 west pins stand 0.864 µm
apart (1.008 µm on the 850 MHz part). The 109 east pins stand 0.096 µm apart, every second
track, above the link and slot column between 256.3 and 266.7 µm, where the 850 MHz part spread
them 0.432 µm apart over 44 µm. The tables are generated by ``scripts/pin_table.py`` from the
derivative's LEF abstract (release-1.4).

.. list-table:: West edge (x = 0.000), south to north
   :header-rows: 1
   :widths: 40 10 50

   * - Pins
     - Dir
     - Pin centres, y (µm)
   * - ``ev_data[0]`` to ``ev_data[127]``
     - in
     - 8.268 to 117.996
   * - ``ev_valid``
     - in
     - 118.860
   * - ``ev_ready``
     - out
     - 119.724
   * - ``res_ready``
     - in
     - 120.588
   * - ``res_valid``
     - out
     - 121.452
   * - ``res_data[0]`` to ``res_data[95]``
     - out
     - 122.316 to 204.396
   * - ``exp_ready``
     - in
     - 205.260
   * - ``exp_valid``
     - out
     - 206.124
   * - ``exp_data[0]`` to ``exp_data[63]``
     - out
     - 206.988 to 261.420

.. list-table:: East edge (x = 140.238), south to north
   :header-rows: 1
   :widths: 40 10 50

   * - Pins
     - Dir
     - Pin centres, y (µm)
   * - ``scan_en``
     - in
     - 256.284
   * - ``scan_in[0]`` to ``scan_in[7]``
     - in
     - 256.380 to 257.052
   * - ``scan_out[0]`` to ``scan_out[7]``
     - out
     - 257.148 to 257.820
   * - ``test_mode``
     - in
     - 257.916
   * - ``clk``
     - in
     - 258.012
   * - ``rst_n``
     - in
     - 258.108
   * - ``tick``
     - in
     - 258.204
   * - ``haddr[0]`` to ``haddr[11]``
     - in
     - 258.300 to 259.356
   * - ``hclk``
     - in
     - 259.452
   * - ``hrdata[0]`` to ``hrdata[31]``
     - out
     - 259.548 to 262.524
   * - ``hready``
     - in
     - 262.620
   * - ``hreadyout``
     - out
     - 262.716
   * - ``hresetn``
     - in
     - 262.812
   * - ``hresp``
     - out
     - 262.908
   * - ``hsel``
     - in
     - 263.004
   * - ``hsize[0]`` to ``hsize[2]``
     - in
     - 263.100 to 263.292
   * - ``htrans[0]`` to ``htrans[1]``
     - in
     - 263.388 to 263.484
   * - ``hwdata[0]`` to ``hwdata[31]``
     - in
     - 263.580 to 266.556
   * - ``hwrite``
     - in
     - 266.652

Supplies
--------

VDD and VSS enter only through the block's M9 straps, 1.6 µm wide, one net every 10.8 µm, as on
the 850 MHz part, but over the narrower die there are 12 VDD and 13 VSS straps (14 of each on the
850 MHz part).

.. list-table:: Supply pins of the compact derivative
   :header-rows: 1
   :widths: 12 12 12 32 32

   * - Net
     - Straps
     - Width
     - West edges, x (µm)
     - Extent, y (µm)
   * - VDD
     - 12
     - 1.6 µm
     - 8.760 to 127.560
     - 2.151 to 267.579
   * - VSS
     - 13
     - 1.6 µm
     - 3.360 to 132.960
     - 2.151 to 267.579

Sign-off's static analysis, with an ideal supply on every strap, gave 0.66% on VDD (4.63 mV) and
0.66% on VSS (4.65 mV) at 91.1 mW on the workload at TT (release-1.4). That leaves 1.84% of the
2.5% on each rail for the chip grid up to the straps, against 2.04% and 1.85% for the 850 MHz part.
The worst point moved from the slot macros at the east edge to a clock leaf buffer in the logic
column, at about (17.8, 133.7) µm, where the narrower column packs the pipeline's cells more
densely. As on the 850 MHz part, the SRAMs' share of the power is an estimate, so the drop is an
estimate too.

Timing
------

The budgets, clocks, uncertainties and derates are the 850 MHz part's, and the hand-off SDC is
built the same way. Its reference registers lie within 1.01 ps of the early and late arrivals of
the registers that the project's constraints take on ``clk``, and within 2.83 ps on ``hclk``
(views-1.5.1).

.. list-table:: Worst slack per port group, sign-off (ps, release-1.4)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Group
     - Setup SS, derivative
     - Hold FF, derivative
     - Setup SS, 850 MHz
     - Hold FF, 850 MHz
   * - Event in (``ev_valid``, ``ev_data``, ``ev_ready``)
     - +125.7
     - +29.4
     - +110.4
     - +7.5
   * - Result out (``res_valid``, ``res_data``, ``res_ready``)
     - +173.2
     - +28.8
     - +198.3
     - +27.6
   * - Expiry out (``exp_valid``, ``exp_data``, ``exp_ready``)
     - +173.9
     - +27.5
     - +176.4
     - +39.7
   * - ``tick``
     - +277.2
     - +32.3
     - +293.6
     - +32.0
   * - AHB-Lite in
     - +590.1
     - +16.4
     - +500.3
     - +19.0
   * - AHB-Lite out
     - +934.2
     - +59.0
     - +950.2
     - +60.0

Inside the block, ``clk`` has setup +125.7 ps at SS and hold +7.6 ps at FF, and ``hclk`` +590.1
and +10.0 ps. The ``clk`` tree is longer than on the 850 MHz part: the registers' mean arrival is
369.4 ps at SS and 212.6 ps at FF, against 325.5 and 191.0 ps (see Clocks), and ``hclk`` is
nearly unchanged at 145.1 and 78.9 ps. The port registers stand within 12.6 ps of their mean at SS (9.0 ps on the 850 MHz
part). A chip that balances its clock to the block's insertion must use the derivative's figures.

The timing models compare with flat timing as those of the other parts do. Once the budget
reference term is taken out, every port group agrees within 2.7 ps at SS and FF, except the fabric
inputs, whose setup the model reads 12.5 ps worse at SS and 6.5 ps worse at FF (9.5 ps at SS on
the 850 MHz part), on the same state-dependent arcs of AO32 cells, and ``rst_n``, which the models
cannot carry. A model that reads worse than flat timing only costs the chip margin. The hand-off
SDC moves the fabric port groups by up to 2.83 ps at FF against the project's constraints
(views-1.5.1). The constraints take a different ``hclk`` register at SS and at FF, and no one
register of the derivative lies nearer than 2.8 ps to both, so the check allows 4 ps on this part
(2 ps on the others).

What does not change
--------------------

The hold margin the block leaves at its ports, the scan chains (7 on ``clk`` of 843 flops and 1 on
``hclk`` of 205), the crossing rules, the reset sequence, the SRAM macros and their estimates, and
the event rates (725, 752, 766 and 792 M/s in the four line-rate runs, as on the 850 MHz part, since
the RTL is the same) are those of the 850 MHz part. The derivative holds 320 spare cells in 20
groups for later metal-only changes, as the 1 GHz grade does.

Release 1.6
===========

Release 1.6 mends the forced turn of a pop check on all three parts. A check that was owed its
turn beside a full link queue could lose its link credit for one cycle each time a link entered
the queue, and events of its bucket between events that link could then hold it without bound.
An owed check now issues within 28 cycles of its owed point, plus 6 for each slot entry, whatever
the traffic (*PDCT interface*, section Forced turns). No event rule changes: while a check's turn
is not owed it takes its link credit as in release 1.5.

Each part was synthesized from the release 1.6 sources and laid out anew with its own flow
settings, since the change on the routed databases did not reach sign-off (*Release 1.6*
record). For the chip this means:

* The ports, the pin order, the pin shapes and the outline are those of each part's release 1.5,
  which the sign-off holds against the release 1.5 database. The grade's LEF still equals the
  850 MHz part's in pins and metal obstructions.
* Every other view is new: the placement, the clock tree, the routing, the GDS, the netlists, the
  SPEF, the Liberty models and the hand-off SDCs, whose reference registers are chosen anew by
  the rule of release 1.5.1. The scan chains hold the same flops by count, in a new order.
* The grade and the derivative again carry 320 spare cells in 20 groups, all unused.
* The timing, power and drop figures of each part are those of its release 1.6 sign-off run
  (README, table Targets and results).

Release 1.5.1
=============

Release 1.5.1 changes only the hand-off SDCs, on every part and every release rebuilt from it.
The project's constraints count each clock's port budgets from the register whose clock arrival,
midway between early and late, is nearest the registers' mean, and that is a different register
at SS and at FF. A hand-off SDC names one register for both corners (see Timing, below), and it is
now the register whose early and late arrivals are nearest those of the register the constraints
take at each corner.

Read back on each routed netlist, every port group's worst slack with the hand-off SDC now lies
within these figures of the project's constraints (views-1.5.1):

.. list-table:: Hand-off SDC against the project's constraints (ps, views-1.5.1)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part and release
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - 850 MHz, releases 1.0 to 1.5
     - 0.35
     - 0.31
     - 0.43
     - 0.47
   * - 1 GHz grade, release 1.3
     - 0.63
     - 0.88
     - 0.27
     - 0.27
   * - 1 GHz grade, release 1.5
     - 0.67
     - 0.69
     - 0.24
     - 0.28
   * - Derivative, release 1.4
     - 0.84
     - 2.83
     - 0.91
     - 1.01
   * - Derivative, release 1.5
     - 0.88
     - 2.81
     - 0.92
     - 1.01

For the chip this means that each hand-off SDC names other reference registers than before, for
every clock and mode but ``hclk`` in shift mode on the grade and the derivative. No budget value,
clock, exception or other line changes, and no other view changes.

Release 1.5
===========

Release 1.5 mends STATUS.config_pending on all three parts. A STATUS read whose address phase
lay in the data phase of a configuration write returned config_pending 0, so software that
wrote a period and polled STATUS left its loop before the new value was in use. Such a read now
returns config_pending 1 (*PDCT interface*, section Registers). The change was made on each
routed database (*Release 1.5 ECO*): one new cell beside the AHB-Lite slave of the 850 MHz part,
and one spare NAND2 wired in on the grade and on the derivative, a change in metal only. No port,
pin, macro, clock-tree cell or placed cell moved.

For the chip this means:

* The ports, the pin order and shapes, the LEF abstracts and the scan chains are those of each
  part's previous release, byte for byte. The cell reports differ only in the 850 MHz part's one
  added logic cell.
* The hand-off SDCs are those of release 1.5.1 (above).
* The Liberty models keep every ``clk`` arc and the minimum ``clk`` period. The minimum ``hclk``
  period at SS, which the STATUS path through the change sets, rises from 761.7 to 763.6 ps on
  the 850 MHz part, from 681.9 to 716.2 ps on the grade and from 634.7 to 685.7 ps on the
  derivative, where the spare stands 25 to 27 µm from the logic, all far under the 2,500 ps of
  ``hclk``. Other arcs move by at most 2 ps, and the 850 MHz part's cell area grows by one AND2
  to 25,258.906 µm².
* The netlists hold the change, and the GDS and SPEF are written anew.

Release 1.2
===========

Release 1.2 changes the forced turn of the issue stage again. A forced timer check is now owed
its turn as soon as it holds its expiry credit, and from then on the events leave it its last
link and tag credits and give the tag port to its group's pending writes while it lacks a tag
credit (*Crimson-PDCT specification*, section Internal operations). Under release 1.1 a check
whose tag group had no credit could wait without bound while events of that group were at issue
in every cycle. An owed check issues within 28 cycles, plus 6 for each slot entry (*PDCT
interface*, section Forced turns), on release 1.6, which also keeps a pop check's link credit in
the cycle after a link entered the queue (see Release 1.6). The change was made as a netlist
change on the routed 1.1 layout (*Release 1.2 ECO*). Three cells were added beside the issue stage and
eleven nets were routed again. No port, pin, macro, clock-tree cell or 1.1 cell moved.

For the chip this means:

* The ports, the pin order and shapes, the LEF abstract, the hand-off SDC of both modes and
  the scan chains are those of releases 1.0 and 1.1, byte for byte.
* The Liberty models differ from those of release 1.1 in the block's cell area (25,258.818
  against 25,258.322 µm²), in the minimum period at SS (1,116.6 against 1,098.6 ps, still under
  the 1,176 ps of ``clk``), and in the arcs of ``exp_ready`` and ``exp_valid`` by at most
  0.73 ps. The comparison with flat timing (see Timing models) gives the figures of release
  1.0 again, to the hundredth of a picosecond.
* The clock tree was kept, so the insertion delays, the budget reference registers and the
  hold margin below still hold.
* The netlists hold the three new cells, and the GDS and SPEF are written anew.
* The event port's rates and latency stay within the specification. An event that would take
  the last link or tag credit of an owed check may now wait for that check, within the owed
  bound (*PDCT interface*, section Latency of each event).
* The interface now names the pipeline's issue register as an observation point for
  verification (*PDCT interface*, section Observation points). These are RTL signals, not
  ports, so a chip testbench that uses them must bind to the RTL.
* A link credit can come back two edges after its link left, where the interface said one
  (design review R6-12). The RTL is unchanged, and the interface now states the case.

Release 1.1
===========

Release 1.1 changes one rule of the issue stage: a forced timer check whose turn is due now
keeps the credits it needs and the wait of its bucket's events until it issues (*Crimson-PDCT
specification*, section Internal operations). Under release 1.0 such a check could wait without
bound behind a full link queue, so a retransmit or close-wait expiry could come arbitrarily
late. The change was made as a netlist change on the routed 1.0 layout (*Release 1.1 ECO*).
Three cells were added beside the issue stage, four filler cells gave way to them, and seven
nets were routed again. No port, pin, macro, clock-tree cell or 1.0 cell moved.

For the chip this means:

* The ports, the pin order and shapes, the LEF abstract, the hand-off SDC of both modes and
  the scan chains are those of release 1.0, byte for byte.
* The Liberty models differ from those of release 1.0 only in the block's cell area. Every
  arc is the same, and the comparison with flat timing (see Timing models) gives the figures
  of release 1.0 again.
* The clock tree was kept, so the insertion delays, the budget reference registers and the
  hold margin below still hold.
* The netlists hold the three new cells, and the GDS and SPEF are written anew.
* The event port's rates and latency stay within the specification. An event may now wait
  longer behind a due forced check (*PDCT interface*, section Forced turns).

Hand-off views
==============

The chip takes the block from these views alone. ``make`` builds them into ``build/views``
from a clean checkout and reads each one back (see Checks of the views).

.. list-table:: Views
   :header-rows: 1
   :widths: 24 26 50

   * - View
     - Files
     - Content
   * - GDS
     - ``pdct.gds``
     - Routed layout with filler, tap and decap cells. The SRAMs are empty cells (see SRAM
       macros).
   * - LEF abstract
     - ``pdct.lef``
     - Outline, signal pins, supply pins on the M9 straps, and obstructions
   * - Liberty, SS
     - ``pdct_SS.lib``
     - Timing model at 0.63 V and 100 °C
   * - Liberty, FF
     - ``pdct_FF.lib``
     - Timing model at 0.77 V and 0 °C
   * - Routed netlist
     - ``pdct.v``, ``pdct_physical.v``
     - Verilog of the routed block with scan stitched, for simulation and timing. The second
       adds the tap, fill and decap cells and the supply connections, for the chip's LVS.
   * - SPEF
     - ``pdct_SS.spef``, ``pdct_FF.spef``
     - Parasitics of the routed block. The two files are the same extraction, because the kit
       has one set of RC rules for both corners.
   * - SDC
     - ``pdct_func.sdc``, ``pdct_shift.sdc``
     - Constraints of the functional and the scan shift mode, standalone
   * - Cell-list and SLVT report
     - ``pdct_cells.txt``
     - Every instance of the final database checked against the approved cell list, and the
       SLVT share
   * - Scan chains
     - ``pdct_scan_chains.txt``
     - Flops of each chain in shift order, from ``scan_in`` to ``scan_out``

Checks of the views
-------------------

``make`` reads every view back before it counts as built, and ``make views-check-bad`` shows
each check failing on a spoiled copy.

.. list-table:: Read-back checks
   :header-rows: 1
   :widths: 30 70

   * - View
     - Check
   * - LEF abstract
     - Every signal pin equals its labelled pin shape in the GDS, the supply pins equal the
       GDS's M9 straps, M1 to M7 are obstructed over the whole outline, and the M8
       obstructions equal the GDS's M8 grid. OpenROAD reads it with the technology LEF.
   * - GDS
     - Top cell ``pdct`` with the LEF's outline, filler cells present, and no empty cell other
       than the four SRAM abstracts
   * - Netlists
     - Ports equal to the LEF's signal pins, 19 SRAMs each, no physical-only cell in
       ``pdct.v``, and as many instances in ``pdct_physical.v`` as in the GDS
   * - Liberty
     - One cell ``pdct`` with every signal pin, and for every port the setup and hold or
       clock-to-output arcs that its constraints ask for, on its own clock. The SS model must
       be slower than the FF one.
   * - SPEF
     - Every net that drives a load has parasitics in flat timing.
   * - SDC
     - Nothing sourced and no path of the build machine. On the routed netlist it reads
       without a message and gives every port group's slack within 2 ps of the project's
       constraints, at SS and FF.
   * - Timing models
     - Compared with flat timing per port group (see Timing models). The check fails when a
       group has no path or the model departs from flat timing by more than 12 ps beyond the
       budget reference.

Outline and pins
================

The outline is 156.978 × 309.690 µm (LEF abstract), fixed at RTL freeze. Signals use M1 to
M7 inside the block, and M8 and M9 carry the power grid. The LEF abstract obstructs M1 to M7
and the threshold-voltage layers over the whole outline, so the chip cannot route into the
block. On M8 it obstructs the block's grid straps, and M9 holds only the supply pins, so the
chip may cross the block on M8 and M9 between them.

Every signal pin is an M4 rectangle on the die edge, 0.024 µm wide along the edge and
0.096 µm deep, on an M4 routing track. The 294 west pins are spaced 1.008 µm apart and the
109 east pins 0.432 µm apart. Bus bits rise from south to north, bit 0 southmost. The LEF
abstract is the reference for every pin, and the tables below give its order and the pin
centres.

.. list-table:: West edge (x = 0), south to north
   :header-rows: 1
   :widths: 40 10 50

   * - Pins
     - Dir
     - Pin centres, y (µm)
   * - ``ev_data[0]`` to ``ev_data[127]``
     - in
     - 7.164 to 135.180
   * - ``ev_valid``
     - in
     - 136.188
   * - ``ev_ready``
     - out
     - 137.196
   * - ``res_ready``
     - in
     - 138.204
   * - ``res_valid``
     - out
     - 139.212
   * - ``res_data[0]`` to ``res_data[95]``
     - out
     - 140.220 to 235.980
   * - ``exp_ready``
     - in
     - 236.988
   * - ``exp_valid``
     - out
     - 237.996
   * - ``exp_data[0]`` to ``exp_data[63]``
     - out
     - 239.004 to 302.508

The west edge follows the pipeline's order, so the chip should place the packet-delivery
pipeline's side in the same order to keep the buses from crossing.

.. list-table:: East edge (x = 156.978), south to north
   :header-rows: 1
   :widths: 40 10 50

   * - Pins
     - Dir
     - Pin centres, y (µm)
   * - ``scan_en``
     - in
     - 259.308
   * - ``scan_in[0]`` to ``scan_in[7]``
     - in
     - 259.740 to 262.764
   * - ``scan_out[0]`` to ``scan_out[7]``
     - out
     - 263.196 to 266.220
   * - ``test_mode``
     - in
     - 266.652
   * - ``clk``
     - in
     - 267.084
   * - ``rst_n``
     - in
     - 267.516
   * - ``tick``
     - in
     - 267.948
   * - ``haddr[0]`` to ``haddr[11]``
     - in
     - 268.380 to 273.132
   * - ``hclk``
     - in
     - 273.564
   * - ``hrdata[0]`` to ``hrdata[31]``
     - out
     - 273.996 to 287.388
   * - ``hready``
     - in
     - 287.820
   * - ``hreadyout``
     - out
     - 288.252
   * - ``hresetn``
     - in
     - 288.684
   * - ``hresp``
     - out
     - 289.116
   * - ``hsel``
     - in
     - 289.548
   * - ``hsize[0]`` to ``hsize[2]``
     - in
     - 289.980 to 290.844
   * - ``htrans[0]`` to ``htrans[1]``
     - in
     - 291.276 to 291.708
   * - ``hwdata[0]`` to ``hwdata[31]``
     - in
     - 292.140 to 305.532
   * - ``hwrite``
     - in
     - 305.964

The east pins sit at the north end of the edge, above the east macro column.

Supplies and IR drop
====================

The block has one supply pair, VDD and VSS, with no power domains or switches. Both enter only
through the block's M9 straps, which are its supply pins in the LEF abstract. The straps run
north to south over the whole core height. Those of one net repeat every 10.8 µm, so VDD and
VSS alternate every 5.4 µm.

.. list-table:: Supply pins (LEF abstract)
   :header-rows: 1
   :widths: 12 12 12 32 32

   * - Net
     - Straps
     - Width
     - West edges, x (µm)
     - Extent, y (µm)
   * - VDD
     - 14
     - 1.6 µm
     - 8.760 to 149.160
     - 2.151 to 307.539
   * - VSS
     - 14
     - 1.6 µm
     - 3.360 to 143.760
     - 2.151 to 308.109

The chip grid must connect to every strap of both nets, on M9 or from above it. The block's
M8 straps, which the LEF abstract obstructs, run east to west every 10.8 µm per net and join
the M9 straps at each crossing. Below them the block has its own M6 and M5
straps and the kit's M1 and M2 rails (*Crimson-PDCT specification*, section Power grid and IR
drop).

Static IR drop is limited to 2.5% per rail, and that budget is shared between the block and
the chip grid, since their drops add. Run release-1.0 measured the block's own drop with an ideal
supply on all 14 straps of each net, at 0.7 V and 90.8 mW. The rest of the 2.5% is left for
the chip grid up to the straps.

.. list-table:: Static IR drop per rail
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Block, release-1.0
     - Left for the chip grid
   * - VDD
     - 0.46% (3.2 mV)
     - 2.04% (14.3 mV)
   * - VSS
     - 0.65% (4.55 mV)
     - 1.85% (13.0 mV)

The 90.8 mW is the power of the sustained workload run of the testbench at TT in functional
mode (release-1.0), about 130 mA per rail at 0.7 V. Of it, 83.4 mW is the SRAMs' share, which is
an estimate (see SRAM macros), so the drop is an estimate too. Both rails have their worst
point at the slot macro of wheel 1, near the east edge at about (150.6, 233) µm (release-1.0).

Port budgets
============

The budgets below are those of the hand-off SDC. Every minimum input and output delay is 0,
every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. The port groups
are used again in the tables of hold margin and timing models.

.. list-table:: Port budgets (hand-off SDC)
   :header-rows: 1
   :widths: 16 40 10 20 14

   * - Group
     - Ports
     - Clock
     - Functional
     - Shift
   * - Core inputs
     - ``ev_valid``, ``ev_data``, ``res_ready``, ``exp_ready``
     - ``clk``
     - 470 ps
     - 2.5 ns
   * - Core outputs
     - ``ev_ready``, ``res_valid``, ``res_data``, ``exp_valid``, ``exp_data``
     - ``clk``
     - 530 ps
     - 2.5 ns
   * - Tick
     - ``tick``
     - ``clk``
     - 590 ps
     - 2.5 ns
   * - Fabric inputs
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - ``hclk``
     - 1.25 ns
     - 2.5 ns
   * - Fabric outputs
     - ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     - 1.25 ns
     - 2.5 ns
   * - Scan core
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 294 ps
     - 2.5 ns
   * - Scan fabric
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 625 ps
     - 2.5 ns

In shift each port has a quarter of the 10 ns tester period each way, and in functional mode
the scan ports keep a quarter of their clock's period. ``scan_en`` and ``test_mode`` are held
low in functional mode and high in shift. ``rst_n`` is asynchronous and has no budget.

Every output comes from a flop, ``ev_ready``, ``res_valid`` and ``exp_valid`` through a gate
that the core reset closes. The ready inputs drive register inputs only. The chip can
therefore register or pipeline the wires to the neighbors, and no combinational path runs
through the block.

Clocks
======

Both clocks enter on the east edge, and each drives its own buffered tree inside the block.
No generated or divided clock leaves the block. The table gives the insertion delay from each
clock pin to the register clock pins in the routed layout.

.. list-table:: Insertion delay (release-1.0, functional mode)
   :header-rows: 1
   :widths: 14 12 20 30 24

   * - Clock
     - Corner
     - Mean (ps)
     - Range over registers (ps)
     - Registers
   * - ``clk``
     - SS
     - 325.5
     - 316.3 to 334.5
     - 5,903
   * - ``clk``
     - FF
     - 191.0
     - 183.2 to 197.0
     - 5,903
   * - ``hclk``
     - SS
     - 145.3
     - 144.0 to 146.7
     - 205
   * - ``hclk``
     - FF
     - 79.5
     - 78.0 to 82.3
     - 205

The SRAMs are clocked ahead of the registers on purpose and are not counted here
(*Crimson-PDCT specification*, section Clocks and modes).

Budget reference
----------------

The port budgets count from the mean clock arrival at the block's registers, not from the
clock pins. As an example, at SS an event input may arrive up to 470 ps after the clock edge
reaches the mean register, which is about 795 ps after the edge passes the ``clk`` pin. The
chip should therefore clock the neighbors that talk to the block in balance with the block's
registers.

The project's constraints take that reference from a procedure of the sign-off tool, which the
chip does not have. The hand-off SDC of each mode therefore names a register clock pin instead
(``-reference_pin``). The constraints' procedure takes, at each corner, the register whose
arrival midway between early and late is nearest the mean, and that is another register at SS
than at FF. The hand-off pin is chosen on the routed block so that its early and late clock
arrivals are nearest those of the constraints' register at both SS and FF. Read back on the
routed netlist, the hand-off SDC gives every port group's worst slack within 0.47 ps of the
project's constraints on the 850 MHz part (views-1.5.1, the same on releases 1.0 to 1.5).

.. list-table:: Budget reference registers of the 850 MHz part (views-1.5.1)
   :header-rows: 1
   :widths: 10 10 50 15 15

   * - Mode
     - Clock
     - Reference pin
     - From the constraints' register at SS (ps)
     - From the constraints' register at FF (ps)
   * - func
     - ``clk``
     - ``u_pipe.u_tags.gen_buffer[1].slot_q[1][22]$_DFFE_PP_/CLK``
     - within 0.00
     - within 0.12
   * - func
     - ``hclk``
     - ``u_ahb.idle_timeout[2]$_SDFFE_PP0P_/CLK``
     - within 0.34
     - within 0.31
   * - shift
     - ``clk``
     - ``u_wheel.g_wheel[0].u_slots.pop_entry[1][2]$_DFFE_PP_/CLK``
     - within 0.43
     - within 0.47
   * - shift
     - ``hclk``
     - ``u_cdc_fabric.read_index_hold[3]$_DFFE_PP_/CLK``
     - within 0.17
     - within 0.15

Note that the SDC's 5% derates apply to the reference's clock path too. A ``-max`` delay
therefore counts from the reference register's late arrival and a ``-min`` delay from its
early one. At SS the ``clk`` registers' mean arrival is 324 ps, and the late and early arrivals
of the reference are about 350 ps and 298 ps, so an event input may arrive up to
350 + 470 = 820 ps after the edge at the ``clk`` pin (setup) and must not change before 298 ps
(hold). At FF the arrivals are 189, 203 and 175 ps. For ``hclk`` they are 147, 161 and 133 ps at
SS and 80, 86 and 72 ps at FF (views-1.5.1 on the release 1.0 layout, flat timing on the
hand-off SPEF).

Fabric clock and crossings
--------------------------

``hclk`` needs no phase relation to ``clk``, and the chip should declare the two clocks
asynchronous. Each data port is timed to one clock, so no port carries a crossing. Inside the
block every crossing goes through a synchronizer or a holding register that a synchronized
handshake enables. The hand-off SDC bounds these paths to one core period (1.176 ns) with a
maximum delay and cuts their hold checks.

The handshakes assume a frequency ratio rather than proving it. ``clk`` must run at least at
half the ``hclk`` frequency, and ``hclk`` must stay above about 63 MHz while ``clk`` runs at
850 MHz (*Crimson-PDCT specification*, section Configuration and crossings). The functional
and the shift mode both meet this.

Resets
======

Each clock domain has its own reset, and either can be applied alone at any time. No port
takes a transfer while the logic behind it is in reset. Both resets act on the flops
synchronously, and the clock gates open while their domain is in reset, so each reset must be
held low for at least two cycles of its clock, with that clock running (*PDCT interface*,
section Resets and initialization).

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 30 28 30

   * - Reset
     - Assertion and release
     - Held low
     - Ports accept again
   * - ``rst_n``
     - Asserted at any time. Released through a two-flop synchronizer on ``clk``, so the
       release needs no timing at the chip.
     - At least two ``clk`` cycles
     - Event port at the 260th ``clk`` edge after the release. Counter reads once
       STATUS.core_ready is set.
   * - ``hresetn``
     - Released on an ``hclk`` edge within the fabric input budget, because the block uses
       it without a synchronizer.
     - At least two ``hclk`` cycles
     - AHB-Lite in the first ``hclk`` cycle after the release. The core ports never stop.

``rst_n`` alone clears the core (contexts, timers, queued words and counters) and leaves the
fabric registers and the AHB-Lite slave running. ``hresetn`` alone returns the fabric
registers to their reset values, which are then sent to the core, and leaves every context,
timer, queued word and counter in the core as it is.

``ev_ready``, ``res_valid`` and ``exp_valid`` fall as soon as ``rst_n`` falls, like outputs of
flops with an asynchronous clear. A neighbor that samples them must treat that edge as
asynchronous, as it treats the reset itself.

At power-up we start both clocks, hold both resets low, and release ``hresetn`` before
``rst_n``. The configuration from the fabric then reaches the core within the init sweep
that follows the release of ``rst_n``, so the first event already sees it. The 260 cycles
before the event port accepts are two for the synchronizer, 256 for the sweep and two to
start the pipeline. Software should wait for STATUS.core_ready before it reads a counter,
because a counter read before then gets ERROR.

Timing models
=============

``pdct_SS.lib`` and ``pdct_FF.lib`` model the routed block, one corner per file. Each was
written with only its own corner's cell libraries and the extracted parasitics. The SS model
belongs to the chip's slow corner (setup, and hold at SS) and the FF model to the fast corner
(hold), and the two must not be read into one analysis corner.

The models were written from the functional-mode SDC without its ``set_driving_cell``. Input
arcs are therefore tables of the transition that the chip delivers, and output arcs tables of
the chip's load. The scan shift mode is not modeled. The chip times it flat, with the routed
netlist, the SPEF and the shift SDC.

The clock trees are inside the arcs. The setup and hold arcs of the inputs and the
clock-to-output arcs count from the ``clk`` and ``hclk`` pins and include the insertion delay,
so the chip adds no latency for the block's clock pins. Each clock pin also carries min and max
clock-tree-path arcs, which a chip clock-tree tool can balance against.

Each arc is written twice. The group with ``sdf_cond : "1'b1"`` holds the early times and the
group without it the late times, as the header of each file states. The chip's timer must keep
both groups as parallel arcs, so that hold uses the early times and setup the late ones. Arcs
that pass an SRAM rest on its typical-only view and are estimates (see SRAM macros).

The table compares the models with flat timing of the routed netlist, its SPEF and the
functional-mode SDC, per port group (release-1.0). For the models, each port budget is taken
from that corner's mean clock arrival at the registers, in a top whose clock ports are driven
like the block's. The setup columns are at SS and the hold columns at FF. The views of releases
1.1 and 1.2 give the same table to the hundredth of a picosecond (release-1.2), because neither
change lies on the worst path of a port group.

.. list-table:: Worst slack, flat timing and models (ps, release-1.0)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Port group
     - Setup, flat
     - Setup, model
     - Setup, rest
     - Hold, flat
     - Hold, model
     - Hold, rest
   * - Core inputs
     - 105.3
     - 131.5
     - +0.0
     - 8.2
     - 21.4
     - -0.8
   * - Core outputs
     - 292.3
     - 264.7
     - -1.4
     - 49.1
     - 35.9
     - +0.9
   * - Tick
     - 290.3
     - 316.7
     - +0.2
     - 33.4
     - 46.6
     - -0.9
   * - Fabric inputs
     - 494.1
     - 498.6
     - -9.5
     - 18.7
     - 20.9
     - -5.3
   * - Fabric outputs
     - 948.5
     - 932.8
     - -1.6
     - 60.0
     - 53.8
     - +1.2
   * - Scan core inputs
     - 466.7
     - 493.0
     - +0.0
     - 21.1
     - 36.0
     - +0.9
   * - Scan core outputs
     - 436.5
     - 408.5
     - -1.7
     - 65.8
     - 52.5
     - +0.7
   * - Scan fabric input
     - 1652.3
     - 1666.6
     - +0.3
     - 9.6
     - 16.2
     - -0.9
   * - Scan fabric output
     - 1653.1
     - 1637.4
     - -1.6
     - 54.1
     - 47.9
     - +1.3
   * - rst_n
     - 1071.8
     - 1373.1
     - n/a
     - none
     - none
     - n/a

Most of each difference is the budget reference. Flat timing counts the budgets from the
reference register's derated late or early arrival, which at SS lies about 26 ps from the
``clk`` mean and 14 ps from the ``hclk`` mean (14 and 7 ps at FF), while the model counts from
the mean itself. Inputs therefore gain that much in the model and outputs lose it. The "rest"
columns give what remains once that term is taken out, and it stays within 2 ps for every
group but two:

* The fabric inputs lose up to 9.5 ps at SS and 5.3 ps at FF in the model. The timer that wrote
  the models reads the state-dependent arcs of the AO32 cells in the AHB-Lite address and write
  data decode more pessimistically than the flat timer does (83.3 against 74.0 ps on one arc at
  SS), so the model errs on the safe side.
* ``rst_n`` has no reference term. Its bound of one core period ignores clock latency, which a
  model arc cannot carry, and it ends partly at the reset bypass inside the block. The model
  is 302 ps more optimistic at SS, so the chip should not take the ``rst_n`` bound from it. The
  flat margin is above 1 ns at both corners.

Flat timing reads the same hand-off SPEF as the models. That extraction is the layout flow's,
and the sign-off's own extraction gives slightly more setup margin (core inputs at SS: 110.4 ps
in release-1.0 against 105.3 ps here).

The shift mode is timed flat only. Note that OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1, so with the shift SDC it leaves 4,970 of the 5,903 ``clk``
registers and 140 of the 205 ``hclk`` registers without a clock. The sign-off times
these registers (release-1.0, shift setup +198.2 ps and hold +7.5 ps). A chip timer that behaves
the same way needs a generated clock on each clock gate's output in shift, or those registers
go untimed.

Hold margin at FF
=================

The hold margin that the block leaves is smallest at FF. The slacks below include the hold
uncertainty of 10 ps and the derates of the hand-off SDC, and the functional and shift modes
give the same figures. An input slack is counted against a minimum input delay of 0 from the
budget reference, and an output slack against a minimum output delay of 0. A chip path that
arrives before the reference edge, or a receiver with a hold requirement, uses up this margin.

.. list-table:: Worst hold slack at FF (release-1.0)
   :header-rows: 1
   :widths: 60 40

   * - Paths
     - Slack (ps)
   * - Block's own paths, ``clk`` registers
     - +7.6
   * - Block's own paths, ``hclk`` registers
     - +10.0
   * - Block's own paths into SRAM inputs
     - +14.5
   * - Core inputs
     - +7.5
   * - Core outputs
     - +48.7
   * - Tick
     - +32.0
   * - Fabric inputs
     - +19.0
   * - Fabric outputs
     - +60.0
   * - Scan core, ``scan_in[6:0]``
     - +23.9
   * - Scan core, ``scan_out[6:0]``
     - +65.6
   * - Scan fabric, ``scan_in[7]``
     - +8.9
   * - Scan fabric, ``scan_out[7]``
     - +54.1

The core inputs and ``scan_in[7]`` leave less than 10 ps, so the chip should close hold on
those paths with its own margin and must not deliver them before the reference edge.

Scan
====

The block has full scan with eight chains, and chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. No chain mixes clocks, so there are no lockup latches. The chains were
stitched by placement, and their order can be read from the routed netlist. The lengths below
are counted from the chain list of the release-1.0 build.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 6
     - ``clk``
     - 843 each
   * - 7
     - ``hclk``
     - 205

That makes 6,106 scan flops of the 6,108 registers that release-1.0 counts. The other two are
the flops of the core reset synchronizer, which stay off the chains. A load takes 843 shift
cycles, 8.43 µs at 100 MHz. The scan flops have only an inverting output, so every stage
inverts, and since every chain has an odd length, each chain delivers the inverse of the bit
shifted in.

``scan_en`` is the shift enable of every chain and the test enable of every clock gate.
``test_mode`` is held high during test, and the core reset then comes straight from
``rst_n``, past the synchronizer. In shift both clocks run at 100 MHz from the tester, and
``rst_n`` must be held still while the chains shift. In functional mode ``scan_en`` and
``test_mode`` must be held low.

SRAM macros
===========

The block contains 19 SRAM macros of four kit types: 8 ``fakeram_256x64`` (tags),
8 ``fakeram_256x128`` (contexts), 2 ``fakeram7_256x32`` (wheel slots) and one
``fakeram7_2048x39`` (timer links). These are the kit's generated stand-ins. Their timing
views are typical only (0.7 V, 25 °C), and they carry flat placeholder power figures, not a
power model. Every figure that rests on them is therefore an estimate:

* timing at the macros, in which the SDC gives their delays a 10% derate, twice that of the
  cells,
* the power, of which the SRAMs take 83.4 mW of the 90.8 mW (release-1.0), made of the Liberty
  placeholders and the per-macro estimates of the sign-off limits (1.5 mW per 256x64, 2.5 mW
  per 256x128, 1.0 mW per 256x32 and 3.0 mW for the 2048x39),
* the IR drop, which rests on that power.

In the GDS the four SRAM cells are empty, because the kit ships the fakeram macros as
abstracts without layout. The chip's GDS merge must supply their layout or treat them as black
boxes, as the sign-off's DRC and LVS did, taking each by its LEF pins. In release-1.0 the DRC deck
ran on 100 of the die's 496 windows and found no marker outside the 11 rules that stock ASAP7
blocks break too (42,824 such markers, not judged). The kit has no LVS deck, so the LVS traced
the GDS's metal and vias to the cells' pins and extracted no device. A full DRC and a
device-level LVS of the block are therefore still to be run at the chip.

Approved cells
==============

The block uses only the part of the ASAP7 library that is approved for this product. The
list is the kit's R, L and SL cells less those that break one of these rules:

* logic cells below x1 drive,
* AOI and OAI cells with more than six inputs,
* latches, the integrated clock gates aside,
* SLVT sequential cells (flops, latches and clock gates).

SLVT cells may make up at most 32% of the instances, counted without tap, fill and decap
cells. The cell check on the final layout of release-1.0 counts the whole database, hold
buffers and ties included. It found 31,785 logic cells, none of them off the list, and no SLVT
cell (0.00%), because the layout uses RVT and LVT cells only.
