Release 1.5 ECO
===============

Release 1.5 mends STATUS.config_pending on all three parts. A STATUS read whose address phase
lay in the data phase of a configuration write returned config_pending 0, although the core
copy still held the old value. ``config_dirty`` in ``pdct_cdc_fabric`` takes the write from
``write_pending`` on the ``hclk`` edge after the write's data phase, and that is the same edge
at which ``pdct_ahb`` registers the data of the read behind it. Software that writes a period
and polls STATUS until config_pending is 0 left its loop on the first read.

The RTL change (``eco/1.5-rtl.patch``) ORs ``write_pending`` into bit 1 of the STATUS read data.
config_pending reaches the ports only through STATUS, every accepted write goes to a
configuration register (any other write gets ERROR and starts no crossing), and a read of a
configuration register right behind a write to it already reads the next state, so this is the
only place where the one-cycle gap showed.

The testbench check
-------------------

``eco/1.5-tb.patch`` adds a step to ``+test=registers``, right after the reset values are read
and STATUS reads 0x1: a pipelined write of each of the six configuration registers with every
field bit flipped, and a STATUS read whose address phase is the write's data phase. The read
must be a zero-wait OKAY with ``hrdata`` 0x3. The step then waits for the crossing and writes
the old value back, so the rest of the run is unchanged but later in time. Its values are fixed,
so the run's stimulus does not depend on the start state or on the design's answers.

.. code-block:: text

   release 1.2 RTL, +test=registers, 1.176 ns (the zero, all-ones and random-3 starts alike)
   BENCH FAIL 607.9 ns cycle 517: registers: STATUS read in the data phase of a write to CTRL reads 1, expected 3 with config_pending set
   ... the same for TICK_DIV, RTO_PERIOD, CW_PERIOD and IDLE_TIMEOUT
   BENCH FAIL 970.4 ns cycle 825: registers: STATUS read in the data phase of a write to MAX_RETRY reads 1, expected 3 with config_pending set
   BENCH FAIL 6 errors in registers

   release 1.5 RTL
   signoff run signoff/pdct_eco3.toml --only lock,design,bench,coverage,mutants
   PASS  bench        16 of 16 items passed
   PASS  coverage     6 of 6 items passed (lines 99.629 %, branches 96.774 %)
   PASS  mutants      2 of 2 items passed (26 of 30 and 20 of 20 caught)

On the mended RTL every run of the bench passes from the zero, all-ones, 3 and 7 starts (48 of
48), ``+test=registers`` passes at 1.000 ns too, and the stimulus digests of ``+test=registers``
and ``+test=scan_clocks`` are equal from all four starts at both clocks. The mutant survivors
are those of the earlier releases' draw (#3, #20, #28 and #30).

The check has these limits. Each register is checked once, shortly after start-up, at the
bench's one phase between the clocks: a write during a crossing already in flight, back-to-back
writes and writes near either reset are not covered. The whole STATUS word is compared, so the
check also needs core_ready. After each pair the bench only waits for STATUS to read 0x1 again,
so it does not check that config_pending stays set until the core copy changes, nor that the
flipped values reached the core.

Finding the change in the routed netlists
-----------------------------------------

The three parts have three netlists: the 850 MHz part's is the 1.0 synthesis with the 1.1 and
1.2 changes, the grade's its own synthesis, and the derivative's the 1.2 synthesis laid out anew.
In each, the fan-out of the QN pins of ``config_dirty``, ``config_request`` and
``config_release`` was traced to the ``hrdata[1]`` register. All three have the same structure:
an AND2 of ``~config_release`` and ``~config_request``, an INV of it (request or release), and
an OA21 that ORs that with ``config_dirty`` and ANDs in the STATUS read select, ahead of the
OR4 and AO21 into ``hrdata[1]``. ``~write_pending`` is the QN of ``u_ahb.write_pending``,
``_1416_`` in all three.

.. list-table:: Nets and cells of the change
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - 850 MHz part
     - 1 GHz grade
     - Compact derivative
   * - AND2 of ``~release``, ``~request``
     - ``_3131_``
     - ``_3201_``
     - ``_3163_``
   * - INV, request or release
     - ``u_ahb._346_`` on ``u_ahb._074_``
     - ``u_ahb._329_`` on ``u_ahb._071_``
     - ``u_ahb._339_`` on ``u_ahb._073_``
   * - OA21 into STATUS bit 1
     - ``u_ahb._347_``
     - ``u_ahb._330_``
     - ``u_ahb._340_``
   * - Change
     - new AND2 ``eco_status_idle`` (``_3131_``, ``_1416_``) on the INV's input
     - spare NAND2 ``spare_g6_c3`` (``_3201_``, ``_1416_``) on the OA21's A1
     - spare NAND2 ``spare_g12_c5`` (``_3163_``, ``_1416_``) on the OA21's A1

The 850 MHz part has no spare cells, so it takes one new cell, placed at the mean of its pins
with every other cell locked, and the INV then gives request, release or write_pending. The
grade and the derivative take the nearest unused spare NAND2 (27 and 25 µm from its pins), whose
inputs leave the group's tie net. The INV is left without a load, because removing it would move
a start cell. Each script checks every pin it moves and every net it names before it edits
(``eco/1.5-procs.tcl``).

.. code-block:: text

   eco: added eco_status_idle (AND2x2_ASAP7_75t_R)
   eco: 1 cells added, 0 removed, 0 resized
   eco: 3 nets to route
   eco: spare spare_g6_c3 (NAND2x1_ASAP7_75t_R), 26.9 um from its pins
   eco: 0 cells added, 0 removed, 0 resized
   eco: 5 nets to route
   eco: spare spare_g12_c5 (NAND2x1_ASAP7_75t_R), 24.9 um from its pins
   eco: 0 cells added, 0 removed, 0 resized
   eco: 5 nets to route
   [INFO DRT-0199]   Number of violations = 0.

The goals of the three configurations were written from the count of each change before the
sign-off runs: 1, 0 and 0 cells added, none removed or resized, and 3, 5 and 5 nets rerouted.
The grade's and the derivative's ``[frozen]`` tables also keep ``base_layers``, since their
change is metal only. A DEF comparison of each part with its start shows exactly the counted
nets changed and no other net's wiring.

Sign-off
--------

The change is on ``hclk`` paths with about 500 ps of slack, so the ``clk`` figures stand where
they were, except where a port budget moved (below).

.. list-table:: Before and after (early runs try-pdct_eco3, try-pdct1g_eco, try-pdctc_eco, all
   but the function checks)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 850 MHz part, 1.2 to 1.5
     - 1 GHz grade, 1.3 to 1.5
     - Derivative, 1.4 to 1.5
   * - Setup at SS, ``clk`` (ps)
     - +73.3 to +73.3
     - +68.0 to +68.0
     - +125.7 to +124.2
   * - Hold at FF (ps)
     - +7.5 to +7.5
     - +5.4 to +5.7
     - +7.6 to +7.6
   * - Cells placed
     - 31,791 to 31,792
     - 32,291 to 32,291
     - 32,728 to 32,728
   * - Power at TT (mW), IR drop VSS
     - 90.8, 0.65%, unchanged
     - 107.5, 0.76%, unchanged
     - 91.1, 0.66%, unchanged
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The derivative's worst setup path is the event input ``ev_valid`` into the skid buffer, as
before. It lost 1.5 ps because the sign-off constraints' budget reference moved, not because a
path changed. Those constraints count the port budgets from the register whose arrival midway
between early and late is nearest the mean, and the reroutes moved a few hundred ``clk`` sink
arrivals by hundredths of a picosecond, which was enough to pick another register.

On the grade, the same effect fails one own check. The reference of the sign-off constraints
moved at SS to a register of the same midway arrival whose early-to-late spread is 6.8 ps
narrower, while the hand-off SDC's reference, the register nearest the mean early and the mean
late arrival, stayed. The five ``clk`` port groups now read 2.19 ps (setup) and 2.28 ps (hold)
apart in the two, against the views check's 2 ps. At FF the difference is 0.59 ps and in the
shift mode 0.42 and 0.17 ps. The bar is not raised. The miss stands in ``signoff/pending``.

.. code-block:: text

   timing: core_inputs hold slack 24.62 ps is -2.28 ps from 26.90 ps, more than 2 ps
   timing: largest difference from build/views_work-1g/flat_func_SS.slack 2.28 ps, tolerance 2 ps
   timing FAIL: 10 findings

Not done: no sizing was needed, and none was tried. The STATUS mend was not tried at other
``hclk`` to ``clk`` phases than the bench's. The DRC deck ran on the command's sample of windows.
