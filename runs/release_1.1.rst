Release 1.1
===========

Release 1.1 is commit 5568331 with its records. We cloned it afresh with ``build/`` linked to an
empty folder and ran ``make signoff``. It rebuilt the cell list, the 1.0 synthesis and layout
to GDS, the patched sources, the 1.1 synthesis and the ECO on the 1.0 layout. It then ran the
whole sign-off of ``signoff/pdct.toml`` and of ``signoff/pdct_eco.toml``, one after the other
and each with ``--record``, and the project's own checks on both layouts, views and spoiled
inputs included. On the same build we then ran ``signoff run signoff/pdct_eco.toml --release
-j 8``, which holds the release bars and allows no open item. Together they are run
release-1.1.

.. code-block:: text

   make signoff (66 min 28 s)
   SIGNOFF PASS pdct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ci: 13 passed, 0 failed              (own checks on the 1.0 layout)
   ci: 13 passed, 0 failed              (own checks on the 1.1 layout)

   signoff run signoff/pdct_eco.toml --release -j 8 (22 min 14 s)
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS pdct-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``release-1.1_excerpt.txt`` holds the verdicts, the own checks and the check lines of both
configurations with their notes. ``signoff/pending`` was empty. The figures that ``--record``
wrote for ``pdct`` equal those of release 1.0, and the final DEF of the 1.0 layout is
byte-identical to the one built in the development tree, as is the ECO's final DEF, so both
layouts rebuild bit for bit from the committed scripts.

.. list-table:: Figures of release-1.1 against release-1.0
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - Cells at synthesis, placed
     - 26,639, 31,785
     - 26,697, 31,788
   * - Setup slack at SS, ``clk`` and ``hclk`` (ps)
     - +86.9, +500.3
     - +86.9, +500.3
   * - Hold slack at FF, ``clk`` and ``hclk`` (ps)
     - +7.5, +8.9
     - +7.5, +8.9
   * - Shift mode, setup at SS and hold at FF (ps)
     - +198.2, +7.5
     - +198.2, +7.5
   * - Clock skew, port-register skew (ps)
     - 18.2, 9.0
     - 18.2, 9.0
   * - IR drop VDD, VSS
     - 0.46%, 0.65%
     - 0.46%, 0.65%
   * - Power at TT, of which SRAMs (mW)
     - 90.8, 83.4
     - 90.8, 83.4
   * - Event rate: workload, create burst, expiry burst
     - 767, 717, 753 M/s
     - 767, 717, 753 M/s
   * - Link events while slots pass fast
     - 338 M/s
     - 314 M/s
   * - Forced check behind a full link queue, expiry after the slot step
     - 148 cycles (bound 54, fails)
     - 40 cycles
   * - Lines and branches covered
     - 99.63%, 96.77%
     - 99.63%, 96.77%
   * - Mutants, all modules and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - DRC violations, stock markers not judged
     - 0, 42,824
     - 0, 42,824

The synthesized netlist of 1.1 has 58 cells more than that of 1.0, because synthesis of the
patched RTL restructured the issue logic. The routed layout took the change as three cells
(``runs/eco_1.1.rst``), so the placed count rose by three. The link event rate while slots
pass fast fell from 338 to 314 M/s, because events that link now leave a due check its last
link credit. The figure has no bound of its own, and the event rates of the line-rate runs are
unchanged.

Testbench of release 1.1
------------------------

Every event of every run is now checked against its own latency bound (*PDCT interface*,
section Latency of each event). No event went over its bound. The share of events whose bound
is exactly 11 cycles is low wherever a timer check or reap may be under way, because the ports
do not show where those are, and the bound then allows for them.

.. list-table:: Latency check of each run
   :header-rows: 1

   * - Run
     - Events
     - Longest (cycles)
     - Bound of exactly 11
   * - workload
     - 37,100
     - 17
     - 1.4%
   * - create_burst
     - 1,800
     - 12
     - 0.3%
   * - expiry_burst
     - 16,276
     - 18
     - 3.1%
   * - timers
     - 2,337
     - 20
     - 8.3%
   * - buckets
     - 1,969
     - 19
     - 25.3%
   * - races
     - 6,491
     - 20
     - 0.1%
   * - reaper
     - 1,470
     - 10
     - 0.0%
   * - registers
     - 45
     - 19
     - 13.3%
   * - core_reset
     - 5,805
     - 19
     - 11.0%
   * - fabric_reset
     - 3,006
     - 13
     - 7.1%
   * - random, seed 1
     - 6,000
     - 24
     - 0.0%
   * - random, seed 2
     - 6,000
     - 25
     - 0.0%

The same 12 runs also passed from four further random start states and seeds (48 runs).

Mutants #90 and #94 still survive the new check. #90 commits a slot-miss link one cycle late.
It shows at the ports, since the link rate while slots pass fast falls from 322 to 270 M/s and
the forced-turn credit phase takes 42 cycles instead of 40, but no stated bound covers either
figure, and the extra cycle fits in the link-step allowance of the latency bound. #94 lets a
check take a waiting SEND's last tag credit. The runs seldom bring a tag group down to its last
credit while a check of that group is offered, and when they do, the SEND's extra wait stays
within its bound. A firm lower bound on the link rate would catch #90, and a directed phase
that holds a group at one tag credit beside a pending check would catch #94. Neither exists
yet. The other survivors (#3, #20, #28, #30) are those of release 1.0, for the reasons in
``signoff_4.rst``.

Hand-off views
--------------

``make`` now builds the views of 1.1 from the ECO's layout into ``build/views``, and
``make views-1.0`` those of 1.0 into ``build/views-1.0``. Against 1.0, the LEF abstract, both
hand-off SDCs and the scan chain list are byte-identical. The Liberty models differ only in the
cell area (25,258.322 against 25,258.104 µm²), and the comparison of the models with flat
timing gives the same table to the hundredth of a picosecond. The netlists hold the three new
cells, and the GDS and SPEF are written anew. Each view was read back, and each check failed on
its spoiled input, as for 1.0.

Not run in this release: ``make bench-seeds`` (the 1.0 sweep of 20 random starts, about an
hour) and ``make model`` as part of the release build. The model runs passed separately on the
same rules (28 min 44 s).
