First full pass to GDS and sign-off
====================================

Run signoff-1 took the full design from the netlist of commit 1a54d26 (hazard window of 24
entries) through the clock tree and routing to GDS in about five minutes on eight threads, and
then through the whole sign-off command in both modes at the slow, typical and fast corners.
The excerpt of the report is in ``signoff-1_excerpt.txt`` beside this record.

Timing, the layout checks, LVS, equivalence with the synthesized netlist and with the RTL,
power and static IR drop passed at the first attempt. Setup slack was +138.5 ps at SS and hold
slack +7.1 ps at FF, with 26 ps of clock skew and 14 ps of skew at the port registers.

What failed
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Report
     - Cause and fix
   * - bench, gatesim, coverage, mutants
     - create_burst 667 M/s below 676, reaper left an idle context for 48 slots, core_reset
       saw three latencies of 13 cycles
     - RTL. Creates were bound by the tag write buffer, internal operations got only cycles
       with no event at all, and the reaper checked at most one context every second cycle.
       Coverage and mutants need every run to pass first.
   * - structure
     - 44 unread inputs
     - Reserved event bits 101 to 127, the upper half of ``hwdata`` and ``htrans[0]`` are unread
       by the specification. Listed with their reasons.
   * - crossings
     - 5,457 crossings unlisted, among them ``rst_n`` reaching the wheel unit
     - Synthesis folded the test-mode bypass of the reset synchronizer into an OA222 whose
       consensus term kept ``rst_n`` live with ``test_mode`` at 0. The bypass is now built from
       kit cells (an inverter and an AO22) inside a module whose border synthesis keeps. The
       handshake synchronizers and the three held words are listed.
   * - drc
     - 361 markers of M6.W.2 and 42 of V7.M7.EN.1
     - The power grid's via stacks from M5 to M8 were too wide at the M6 level. They are now
       capped at seven rows.
   * - record
     - no ``runs/signoff.csv``
     - Written by the first run that is recorded.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
   * - Setup slack, SS (ps)
     - +138.5
   * - Hold slack, FF (ps)
     - +7.1
   * - Placed cells (without macros, taps, fill)
     - 27,424
   * - Cell area (um2)
     - 4,190
   * - Utilisation (%)
     - 55.3
   * - Router violations
     - 0
   * - DRC markers beyond a stock block's
     - 403
   * - Static IR drop (% of the supply)
     - 0.60
   * - Event rate, workload (M/s)
     - 748

DRC ran on 100 of the die's 496 windows, as the command samples them. The power and IR figures
rest on the SRAM power estimates of the specification and on the typical-only SRAM models, so
they are estimates.
