Release 1.5.1
=============

Release 1.5.1 is commit ef03c3e with its records. It changes how the hand-off SDCs are written
and how CI runs its steps, and nothing in the RTL, the testbench or the layouts.

Hand-off SDC reference
----------------------

After the grade's release 1.5 ECO its hand-off SDC moved the five ``clk`` port groups 2.28 ps
from the project's constraints at SS, against the views check's 2 ps (run views-1g-1.5,
*Release 1.5 ECO* record). The constraints take, at each corner, the register whose midway
arrival is nearest the mean. The flat runs of the views record that register, and it is never
the same one at SS and FF:

.. code-block:: text

   grade 1.5, func, clk   SS  u_wheel.g_wheel[0].u_slots.pop_entry[3][12]   281.91 to 327.26 ps
                          FF  u_counters.g_counter[3].value[6]               169.09 to 195.57 ps

The hand-off SDC took the register nearest the mean early and the mean late arrival, which
ignores the register that the constraints actually count from. ``scripts/clock_reference.tcl``
now takes the register whose early and late arrivals are nearest those of the constraints'
register at SS and at FF. The largest offset of the chosen register's early or late arrival from
the constraints' register, over both corners, from the arrivals that the flat runs recorded:

.. list-table:: Reference offset from the constraints' register, old rule and new (ps)
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Part and release
     - Mode
     - ``clk`` old
     - ``clk`` new
     - ``hclk`` old
     - ``hclk`` new
   * - 850 MHz, 1.0 to 1.5
     - func
     - 0.21
     - 0.12
     - 0.38
     - 0.34
   * - 850 MHz, 1.0 to 1.5
     - shift
     - 0.66
     - 0.47
     - 0.22
     - 0.17
   * - grade 1.3
     - func
     - 1.22
     - 0.88
     - 0.59
     - 0.23
   * - grade 1.3
     - shift
     - 0.66
     - 0.16
     - 0.27
     - 0.27
   * - grade 1.5
     - func
     - 2.28
     - 0.68
     - 0.59
     - 0.23
   * - grade 1.5
     - shift
     - 0.41
     - 0.28
     - 0.25
     - 0.25
   * - derivative 1.4
     - func
     - 1.37
     - 0.08
     - 3.27
     - 2.83
   * - derivative 1.5
     - func
     - 1.37
     - 0.08
     - 3.08
     - 2.80
   * - derivative 1.4 and 1.5
     - shift
     - 1.25
     - 1.01
     - 0.42
     - 0.41

The views of all eight layouts were then rebuilt on the development build (run views-1.5.1).
Every hand-off SDC check passes. The largest move of a port group's worst slack against the
project's constraints:

.. code-block:: text

   part, release            func SS  func FF  shift SS  shift FF  allowed
   850 MHz, 1.0 to 1.5        0.35     0.31     0.43      0.47     2
   grade 1.3                  0.63     0.88     0.27      0.27     2
   grade 1.5                  0.67     0.69     0.24      0.28     2   (2.28 at func SS before)
   derivative 1.4             0.84     2.83     0.91      1.01     4
   derivative 1.5             0.88     2.81     0.92      1.01     4

The derivative still needs its own 4 ps: the constraints take another ``hclk`` register at SS
than at FF, and no register lies within 2.8 ps of both. The hand-off SDCs of the 850 MHz part's
five releases are one file for each mode, as before.

CI in seven chains
------------------

The CI service took 1,844 s for the landing of release 1.5. On this machine, unloaded, a clean
clone of b139efb with an empty HOME took 2,008 s (run ci-1.5-unloaded). Nearly every long step
compiles one large bench file, and that compile runs on one core, so the four chains left most
of the machine idle: the sign-off chain (seven runs of the sign-off command in turn, 1,746 s,
then the derivative's placement, 221 s) and the bench chain (seven bench builds in turn,
1,751 s) set the time.

CI now runs seven chains side by side, and the bench cases, stimulus checks and latency checks
build their spoiled or per-release benches at once. A clean clone of ef03c3e with an empty HOME
(run ci-1.5.1):

.. code-block:: text

   .ci/run: exit 0 after 743 s, every step passed
   signoff    ci-signoff-eco3 649 s (coverage and mutants on release 1.5)
   release    ci-signoff 227 s, ci-signoff-eco 226 s, then compact: 249 s in 6 steps
   release2   ci-signoff-eco2 307 s, ci-signoff-grade 245 s
   grade      ci-signoff-grade-eco 304 s, ci-signoff-compact-eco 13 s, then flow: 234 s in 13 steps
   bench      bench-cases 325 s (was 671), check-table 8 s, scan-clocks-check-bad 259 s
   stimulus   stimulus-check 321 s, scan-clocks-check 3 s, stimulus-check-bad 278 s (was 537)
   latency    latency-check 337 s, latency-check-bad 357 s (was 559)

Its memory peaked at 31 GB of the machine's 48, with up to seven compilers of about 4.5 GB each.
Every step runs as before; none was dropped or shortened.

Release run
-----------

On a fresh clone of ef03c3e with ``build/`` linked to an empty folder, ``make signoff
SIGNOFF_CORES=12`` rebuilt all eight layouts and ECOs and ran the whole sign-off of each
configuration with ``--record``, the three of release 1.5 first, beside the own checks of each
part (run release-1.5.1). The run was stopped at 17:37, three hours in, at the start of the
sixth sign-off run (``pdct1g``), to land within the session; the sign-off runs of ``pdct1g`` and
``pdctc`` and the own checks of the 1.0, 1.1 and 1.2 layouts and the parts check did not run.
Those layouts are byte for byte the ones that runs release-1.5 and release-1.4 signed off, and
the hand-off SDCs of the 1.0, 1.1 and 1.2 layouts are those of the 850 MHz part's release 1.5
byte for byte (run views-1.5.1), whose own checks passed here.

.. code-block:: text

   make signoff SIGNOFF_CORES=12 (started 14:35)
   SIGNOFF PASS pdct-eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct1g-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdctc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ci: 16 passed, 0 failed   (own checks on the 850 MHz part's 1.5 layout, latency checks included)
   ci: 18 passed, 0 failed   (own checks on the grade's 1.5 layout)
   ci: 16 passed, 0 failed   (own checks on the derivative's 1.5 layout)
   ci: 17 passed, 0 failed   (own checks on the grade's 1.3 layout)
   ci: 15 passed, 0 failed   (own checks on the derivative's 1.4 layout)

The eight final DEFs carry the SHA-256 sums of run release-1.5 (``release_1.5.rst``) and
``release_1.4.rst``, so no layout changed, and ``--record`` left ``signoff.csv`` unchanged. The
grade's hand-off SDC check now passes there (0.67 and 0.69 ps in the functional mode, 0.24 and
0.28 ps in shift mode), and so does ``views-check-bad``, whose spoiled SDC on the register
farthest from the mean must still fail. ``runs/release-1.5.1_excerpt.txt`` holds the verdicts and
the own checks' lines.

Not run
-------

The sign-off command's ``--release`` check was not run, and the DRC deck ran only the default
draw of windows on each layout. The sign-off runs of ``pdct1g`` and ``pdctc``, the own checks of
the 1.0, 1.1 and 1.2 layouts and the parts check were not run in release-1.5.1 (see above). The
CI service's time for this release is not known before it lands.
