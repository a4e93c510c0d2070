Release 1.2 ECO
===============

Release 1.2 fixes design review R5-2 as a functional ECO on the routed 1.1 database. A forced
check came due only once it held a tag credit of its group, and a credit comes back only when a
write of the group drains. Events of one tag group at issue in every cycle, none of them
stalled, kept every write of the group from draining, so the turn never came due. The RTL
change (``eco/1.2-rtl.patch``) makes the turn owed from its 16th choice once the check holds
its expiry credit. From then on events leave the check its last link and tag credits, and
while it has no tag credit the events of its tag group give the tag port to the group's
pending writes.

Finding the change in the routed netlist
----------------------------------------

As for 1.1, the RTL signals were located in the routed 1.1 netlist by simulation signatures:
the patched RTL (flattened in Yosys) and the netlist were evaluated on the same 2,048 random
register and input values, register bits paired by the synthesis register record, and every
net was compared with the RTL signals of the issue logic. Three sets of values were used, one
uniform, one with the forced turn at its 16th choice and one with the window waits set, since
the turn's terms are rare in uniform values. The tag port's yield takes the forced term
``force_wait & same group`` from the OR4 ``_3618_`` (net ``_1567_``) into the NAND2 ``_3686_``,
and the 1.1 credit keep ``eco_credit_ok`` takes ``~force_due`` (``net4568``) on its pin B.

.. list-table:: Existing nets used by the change
   :header-rows: 1
   :widths: 15 85

   * - Net
     - Function
   * - ``_1566_``
     - ``~(iop_valid & iop_urgent & run & force_count == 15)``, the 16th choice
   * - ``_1132_``, ``_1133_``, ``_1555_``
     - inverted ``expiry_credit`` bits 0 and 1, and the AND of bits 2 and 3 inverted
   * - ``_1559_``
     - no expiry credit, or no tag credit in the check's group. Where the turn is owed, the
       expiry credit is there, so its inverse is the check's tag credit.
   * - ``_1562_``
     - ``~(hs.bucket[8] == internal_group)``
   * - ``_1567_``
     - ``~(force_wait & same group)``

``eco/1.2-netlist.tcl`` adds three cells and moves two pins:

.. list-table:: Netlist change
   :header-rows: 1
   :widths: 22 22 56

   * - Cell
     - Type
     - Function
   * - ``eco_owed_n``
     - ``AO31x2_ASAP7_75t_L``
     - ``~force_owed``, now on pin B of ``eco_credit_ok`` in place of ``net4568``
   * - ``eco_credit_any``
     - ``INVx1_ASAP7_75t_L``
     - tag credit of the check's group, where the turn is owed
   * - ``eco_yield_keep``
     - ``OA31x2_ASAP7_75t_L``
     - ``_1567_ & (~force_owed | ~same group | credit)``, now on pin B of ``_3686_``

Before the layout, the patched netlist text was compared with the patched RTL by the same
signatures, every register's next state and every macro input (the tag buffer's slot registers
differ in both the 1.1 and the patched comparison, by the way the flattened RTL gates them, and
the set of them is the same). After the layout the placed netlist was proved equal to the
patched RTL with the equivalence step that CI runs on the placed netlist (about 70 s), and the
unpatched 1.1 netlist was seen to fail against the patched RTL (NOT-EQUIVALENT).

Timing estimate before the first run
------------------------------------

The change sits on the tag port's arbitration, which feeds the read grant and through it the
tag macros' address and the buffer's shift, the block's macro-to-macro side. On the 1.1 final
database with extracted parasitics (slow corner), the worst path through ``_3686_`` pin B had
+107.5 ps of setup slack (from ``expiry_credit[2]`` through ``_3610_``, ``_3611_`` and the OR4
into the tag buffer), and pin B of ``eco_credit_ok`` had +213.5 ps. An OA31 between the OR4 and
the NAND2 adds about one gate (20 to 40 ps at SS), so we expected about +70 to +85 ps on that
path and no change elsewhere. Hold at ``_3686_`` pin B was +108 ps, so the short paths were no
concern. The goals of the configuration (3 cells added, none removed or resized, 11 nets
rerouted) were written from the count of the change before the first run.

The ECO stage
-------------

``make eco-layout`` (release 1.2 by default) first brings the 1.1 layout up to date, reads its
final database, removes the fillers, applies the change, places the three cells at the mean of
their pins with every other cell locked, destroys the wires of the eleven nets whose pins
changed, routes them, fills, and hands the database to the 1.0 flow's final steps. The stage
takes about 40 s.

.. code-block:: text

   eco: added eco_owed_n (AO31x2_ASAP7_75t_L)
   eco: added eco_credit_any (INVx1_ASAP7_75t_L)
   eco: added eco_yield_keep (OA31x2_ASAP7_75t_L)
   eco: 3 cells added, 0 removed, 0 resized
   eco: 11 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   final slow: setup WNS 59.4 TNS 0.0, hold WNS 33.2 TNS 0.0 ps

The flow's own final report read 77.4 ps of setup slack on 1.1 and 59.4 ps on 1.2. The path
is the one estimated, now through ``eco_yield_keep`` (39.9 ps at SS), so sizing was not needed.
No scan chain was touched, since no flop was added.

Sign-off of the 1.2 configuration
---------------------------------

``signoff/pdct_eco2.toml`` includes the same locked limits file, and its ``[frozen]`` table starts
from the final DEF of 1.1. The frozen check found no change of ports, pins, pin order, outline,
placement or clock tree, and the goals held exactly at their estimates.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   setup/func/SS  0.073275 ns, u_pipe.expiry_credit[2]$_DFF_P_/QN to u_pipe.u_tags.gen_buffer[1].slot_q[1][1]$_DFFE_PP_/D
   drop/VSS       0.64986 %, 4.55 mV at u_wheel.g_wheel[1].u_slots.u_slots.u_macro

.. list-table:: The ECO against release 1.1 (release-1.1 and release-1.2)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Cells added, removed, resized against the layout before
     - 3, 0, 0
     - 3, 0, 0
   * - Nets rerouted against the layout before
     - 7
     - 11
   * - Cells placed, at synthesis
     - 31,788, 26,697
     - 31,791, 26,575
   * - Setup slack at SS, ``clk`` (ps)
     - +86.9
     - +73.3
   * - Hold slack at FF, ``clk`` (ps)
     - +7.5
     - +7.5
   * - IR drop VDD, VSS
     - 0.46%, 0.65%
     - 0.46%, 0.65%
   * - Power at TT, workload (mW)
     - 90.78
     - 90.78
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0

The worst setup path of the block is now the estimated one, through ``eco_yield_keep`` into the
tag buffer, and it lost 13.6 ps against 1.1's worst path, inside the estimate of +70 to +85 ps.
Hold, IR drop and power did not move, because the three cells are small, off the clock tree and
in the shadow of the SRAMs' power. The synthesized netlist of the patched RTL has 122 cells fewer
than that of 1.1, because synthesis restructured the issue logic again. It serves only the
equivalence and ``rtl`` checks, while the routed layout took the change as three cells.

The ``equiv`` check proved the routed netlist equal to the 1.2 RTL resynthesized, and the
``rtl`` check compared it with the 1.2 RTL in simulation. Every own check ran on the 1.2
database in ``make signoff`` (*Release 1.2*).

Not done: no sizing of the new cells was needed, so none was tried. The DRC deck ran on the
command's sample of 100 of the die's 496 windows, as for 1.0 and 1.1.
