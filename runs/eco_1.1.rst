Release 1.1 ECO
===============

Release 1.1 fixes design review R4-7 as a functional ECO on the routed 1.0 database. While a
forced check waited on the hazard window, an event of another bucket could take its last link
credit. The turn then lapsed, and with it the wait of the check's bucket, so the next event of
that bucket put the check behind the window again. The RTL change (``eco/1.1-rtl.patch``) keeps
the check's link credit and the last tag credit of its group for as long as the turn is due,
and holds events of its bucket for the whole turn.

Finding the change in the routed netlist
----------------------------------------

Synthesis keeps register names but not those of the issue logic, so we located the RTL signals
in the routed 1.0 netlist by simulation signatures. Both the RTL (flattened in Yosys) and the
netlist were evaluated on the same 2,048 random register and input values, register bits paired
by the synthesis register record, and every netlist net was compared with the RTL signals of
the stall. ``issue_event`` is ``net2690`` (``_3126_`` inverted), and its stall enters through
the AND3 ``_3689_``, whose pin A carries ``~force_reserve`` from the OR4 ``_3625_``. The pieces
that the new term needs already exist:

.. list-table:: Existing nets used by the change
   :header-rows: 1
   :widths: 15 85

   * - Net
     - Function
   * - ``net4568``
     - ``~force_due``
   * - ``_1657_``
     - ``~credit_link`` wherever the event's own link check passes, from the room logic of
       the internal operation
   * - ``_1662_``
     - ``credit_tag``, the event being a SEND of the check's group with one tag credit left
   * - ``_1574_``
     - ``~force_reserve``

``eco/1.1-netlist.tcl`` adds three cells and moves one pin:

.. list-table:: Netlist change
   :header-rows: 1
   :widths: 22 22 56

   * - Cell
     - Type
     - Function
   * - ``eco_credit_tag_n``
     - ``INVx1_ASAP7_75t_L``
     - ``~credit_tag``
   * - ``eco_credit_ok``
     - ``AO21x1_ASAP7_75t_L``
     - ``~force_credit = _1657_ & ~credit_tag | ~force_due``
   * - ``eco_keep``
     - ``AND2x2_ASAP7_75t_L``
     - ``~force_reserve & ~force_credit``, now on ``_3689_`` pin A

The wider bucket wait needs no cell. An event of the check's bucket is in the check's context
bank, so every cycle in which the check meets a bank conflict stalls that event too, and the
patched RTL's ``force_due & same bucket`` gives the same issue decisions as 1.0's
``force_wait & same bucket``. A first version of the change fed ``~force_due`` into the OR4 in
place of ``_1567_`` for that term. It failed equivalence: synthesis had folded the tag-group
bit of the bucket compare into ``_1567_``. With the group bit kept, it proved equivalent, and
the pipeline model then showed the term to be redundant, so it was dropped.

Before the layout, the hand-patched netlist was proved equal to the patched RTL with the same
equivalence step that CI runs on the placed netlist (about 70 s), and the unpatched 1.0
netlist was seen to fail against the patched RTL.

The ECO stage
-------------

``make eco-layout`` reads 1.0's final database as ``make`` rebuilds it, removes the fillers,
applies the change, places the three cells at the mean of their pins with every other cell
locked, destroys the wires of the seven nets whose pins changed, routes them, fills, and hands
the database to the 1.0 flow's final steps. The stage takes about 20 s.

.. code-block:: text

   eco: added eco_credit_tag_n (INVx1_ASAP7_75t_L)
   eco: added eco_credit_ok (AO21x1_ASAP7_75t_L)
   eco: added eco_keep (AND2x2_ASAP7_75t_L)
   eco: 3 cells added, 0 removed, 0 resized
   eco: 7 nets to route
   route gate: setup 67.8 ps, hold 9.6 ps at the global route
   [INFO DRT-0199]   Number of violations = 0.

The new cells sit on the stall path but come from registers through early logic, so the
slowest path through them kept 86.8 ps of setup slack and 128.3 ps of hold slack at the global route, and no repair was
needed. A scan chain was not touched, since no flop was added.

Figures before and after
------------------------

The figures come from sign-off of the 1.0 and ECO configurations in run release-1.1. The
sign-off command counts the change against 1.0's final DEF with its ``frozen`` check, which
passed on ports, pins, pin order, outline, placement and clock tree.

.. list-table:: 1.0 against the ECO
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 ECO
   * - Cells added, removed, resized, moved
     - \-
     - 3, 0, 0, 0 (goals 3, 0, 0)
   * - Nets rerouted
     - \-
     - 7 (goal 7)
   * - Placed cells, utilization
     - 31,785, 55.4%
     - 31,788, 55.4%
   * - Setup slack at SS, ``clk`` (ps)
     - +86.9
     - +86.9
   * - Hold slack at FF, ``clk`` (ps)
     - +7.5
     - +7.5
   * - IR drop VDD, VSS (estimate)
     - 0.46%, 0.65%
     - 0.46%, 0.65%
   * - Power at TT (mW, estimate)
     - 90.78
     - 90.78
   * - Router violations, DRC
     - 0, 0
     - 0, 0

The worst paths of the block do not pass the new cells, so no slack moved. The power changed
by less than 0.01 mW. A first run of the ECO configuration (eco-1, with the four-cell version
of the change) passed every check but ``record``, which had no row for the configuration yet.

Not done: no spare cells were placed in 1.0, so the change used new cells, and no scan flop
was added, so no chain was stitched anew. The equivalence of the ECO rests on the sign-off's
``equiv`` (against the patched RTL resynthesized) and ``rtl`` (against the patched RTL, where 10 of
20,372 compare points rest on random cycles, against 6 for 1.0).
