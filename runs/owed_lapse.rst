Owed forced turn that lapses (run owed-lapse)
=============================================

Run owed-lapse is ``make owed-lapse-probe`` on a clean clone of commit a6d054f. It builds the
release 1.5 testbench with ``tests/cases/owed_turn_lapse.patch`` on the release 1.5 RTL and runs
the full link queue phase of ``+test=expiry_burst`` from the zero start at both clocks. The
probe is not in CI or in the sign-off's runs. The RTL of releases 1.2 to 1.5.1 has the same
forced turn, and the same probe on the release 1.2 sources gave the same figures.

What the probe shows
--------------------

Each link that enters the link queue counts both in the queue and as pending for the edge after
it entered (interface, Latency of each event, row Link credits). A pop check that is owed a
forced turn and holds the last free link credit therefore has none in the cycle after a link
entered. Its turn is not due in that cycle, so an event of the check's bucket at issue may go
ahead of it. That event's entry in the hazard window holds the check up again. The
specification's bound of 28 cycles for an owed check assumed that a due turn stays due.

The phase arms one context for the next slot, fills the link queue with SENDs that arm
(``L``) and puts LOOKUPs of the check's bucket (``B``) between them. The testbench has one
LOOKUP after each SEND (``LB``). The probe also runs ``LLBLB``, two LOOKUPs to three SENDs,
over 1,500 cycles and 540 SENDs.

.. list-table:: Probe figures, both clocks alike (1.176 ns and 1.000 ns)
   :header-rows: 1
   :widths: 12 15 15 15 18 25

   * - Order
     - Owed turns
     - Longest owed wait
     - Lapsed cycles
     - Events of the check's bucket issued in them
     - Testbench's forced-turn check
   * - LB
     - 480
     - 11 cycles
     - 1
     - 1
     - passes
   * - LLBLB
     - 469
     - 98 cycles
     - 30
     - 20
     - fails, expiry 98 cycles after its owed point, bound 47

.. code-block:: text

   LLBLB at 1.176 ns: PROBE episodes 469, longest owed wait 98, longest owed-to-due 3, lapses 30, event of the bucket issued in a lapse 20, waits over 27: 1
     BENCH FAIL 27753.6 ns cycle 23600: forced turn: expiry of context 1292 valid at cycle 23600, 98 cycles after its turn was owed at cycle 23502 (count left its slot at cycle 23458, 1 checks in the chain), bound 47
   LLBLB at 1.000 ns: PROBE episodes 469, longest owed wait 98, longest owed-to-due 3, lapses 30, event of the bucket issued in a lapse 20, waits over 27: 1
     BENCH FAIL 23643.0 ns cycle 23643: forced turn: expiry of context 1292 valid at cycle 23643, 98 cycles after its turn was owed at cycle 23545 (count left its slot at cycle 23501, 1 checks in the chain), bound 47

The owed wait counts from the first owed cycle to the cycle of the check's issue. The
testbench counts from the owed point that the ports allow, seven cycles later, to the expiry
word, seven cycles after the issue.

A trace of the issue stage over the LLBLB wait at 1.176 ns (owed from cycle 23495) showed links
leaving every three cycles. From cycle 23506 to cycle 23587 the traced signals (owed, due,
hazard, issue of the check and of the event, the event's link flag, the free and pending link
counts, the push and the pop of the queue) repeated every nine cycles: three SENDs issue, each
on a credit that came back, the link of each enters six cycles later, the turn lapses in the
cycle after each entry, and in two of the three lapsed cycles a LOOKUP of the check's bucket
issues. The pattern ended when one link step took four cycles, and the check issued six cycles
later. The trace was taken with a monitor that is not in the patch.

What it does not show
---------------------

- No longer wait was sought. While the link steps stay at three cycles the pattern repeats, so
  the probe shows no bound for a pop check's owed wait under this traffic; it does not show how
  long real traffic keeps such a pattern.
- The testbench's per-event latency check passed every event of both runs, so no event broke
  its bound. The rows of the per-event bound that rest on the owed and due waits (Internal
  operations and Kept credits) are derived only for a turn that does not lapse.
- The probe runs from the zero start only. The stimulus follows the seed alone, and the same
  stimulus change from the starts zero, ones, 3 and 7 at both clocks, before the patch took its
  final form, gave the same 98 cycles.
- A reap check needs no link credit, so its turn cannot lapse this way. No run holds a forced
  reap check beside a full link queue.

On the release 1.6 RTL
----------------------

The same patched testbench, with the release 1.6 RTL in place of the 1.5 RTL, from the zero
start at both clocks (run owed-lapse-1.6, by hand, since ``make owed-lapse-probe`` builds the
release 1.5 sources):

.. code-block:: text

   LB    at 1.176 ns: PROBE episodes 480, longest owed wait 5, longest owed-to-due 2, lapses 0, event of the bucket issued in a lapse 0, waits over 27: 0
   LLBLB at 1.176 ns: PROBE episodes 473, longest owed wait 5, longest owed-to-due 2, lapses 0, event of the bucket issued in a lapse 0, waits over 27: 0
   LB    at 1.000 ns: PROBE episodes 480, longest owed wait 5, longest owed-to-due 2, lapses 0, event of the bucket issued in a lapse 0, waits over 27: 0
   LLBLB at 1.000 ns: PROBE episodes 473, longest owed wait 5, longest owed-to-due 2, lapses 0, event of the bucket issued in a lapse 0, waits over 27: 0

No due turn lapses, and no run fails. The testbench of release 1.6 carries the LLBLB order as a
phase of its own (*Release 1.6* record).
