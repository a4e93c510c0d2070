#################
Integration notes
#################

PDCT is delivered as one hard block, ``pdct``, placed once per 800 Gb/s port. It sits beside
the packet-delivery pipeline, which drives its event port and takes its results and
expiries, and it is configured over AHB-Lite from the fabric. The ports, fields and
registers are given in the interface specification, and the plan describes the design.

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 22 16 50

   * - Clock
     - Frequency
     - Pin side
     - Notes
   * - ``clk``
     - 850 MHz, 100 MHz in shift
     - east
     - Core clock. ``tick`` and the three wide ports are synchronous to it.
   * - ``hclk``
     - 400 MHz, 100 MHz in shift
     - east
     - Fabric clock, asynchronous to ``clk``. AHB-Lite and ``hresetn`` are synchronous to
       it.

The block's clock trees start at the two clock pins, and each macro is clocked from a buffer
beside the register tree, about 25 ps ahead of the registers. In the first routed layout the
insertion delay of ``clk`` was about 300 ps at SS and 180 ps at FF, and that of ``hclk``
about 145 ps at SS. The Liberty views carry the figures of the delivered layout, which the
chip tree must balance against the registers that talk to the block. No generated or divided
clock leaves the block, and the block expects no phase relation between ``clk`` and
``hclk``. Its crossings do assume a frequency ratio, which the functional and shift modes
both meet. ``clk`` must run at least at half the ``hclk`` frequency, and ``hclk`` above about
60 MHz while ``clk`` runs at 850 MHz.

``rst_n`` may be asserted at any time. The block releases it through a two-flop synchronizer
on ``clk``, so its release needs no timing at the chip. ``hresetn`` is different. It must be
released on an ``hclk`` edge and meet the 1.25 ns input budget, because the block uses it
without a synchronizer in order to take a transfer in the first cycle after the release.
Every flop behind either reset resets synchronously, so each reset must stay low for at
least two cycles of its running clock. Either reset may be applied alone. The interface
specification gives what each one does and when each port accepts again.

Port budgets
============

.. list-table:: Budgets in functional mode
   :header-rows: 1
   :widths: 45 20 35

   * - Ports
     - Clock
     - External delay
   * - ``ev_valid``, ``ev_data``, ``res_ready``, ``exp_ready``
     - ``clk``
     - 470 ps input
   * - ``ev_ready``, ``res_valid``, ``res_data``, ``exp_valid``, ``exp_data``
     - ``clk``
     - 530 ps output
   * - ``tick``
     - ``clk``
     - 590 ps input
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 1.25 ns input
   * - AHB-Lite outputs
     - ``hclk``
     - 1.25 ns output

Every output comes straight from a flop, and every ready input drives register inputs only,
so the chip can register or pipeline the wires to the neighbors without a combinational path
through the block. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and a 4 fF
load on each output. In scan shift every port has a quarter of the 10 ns period each way.

Pins and outline
================

The outline is a portrait rectangle of 1:2, 156.978 × 309.690 µm, fixed at RTL freeze.

The three wide ports are on the west edge, from south to north in this order:
``ev_data[0..127]``, ``ev_valid``, ``ev_ready``, ``res_ready``, ``res_valid``,
``res_data[0..95]``, ``exp_ready``, ``exp_valid``, ``exp_data[0..63]``. The chip should place
the packet-delivery pipeline's side in the same order, so that the buses do not cross.
AHB-Lite, ``tick``, the clocks, the resets and the scan ports are on the north end of the
east edge.

Signals use M1 to M7 inside the block. M8 and M9 carry power, and the block's supply pins are
its M9 straps.

Power and IR drop
=================

The block has one supply pair, VDD and VSS, with no power domains or switches. Both enter only
through the block's M9 straps, which are 1.6 µm wide, alternate between VDD and VSS every
5.4 µm and run over the full core height. The chip grid connects to them from above.

The block holds its static IR drop within 2.5% per rail from its own M9 pins, assuming an
ideal supply at those pins. The drop of the chip grid up to the pins adds to it and belongs
to the chip's budget. The analysis assumes 37 mW of macros (1.5 mW per 256x64, 2.5 mW per
256x128, 1.0 mW per 256x32 and 3.0 mW for the 2048x39, as estimates, because the macros have
no power model) and the logic power from the activity of the sustained workload run.

Scan
====

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_en``
     - Shift enable for every chain, also the test enable of every clock gate
   * - ``test_mode``
     - Held high during test. The core reset then comes straight from its pin, past the
       synchronizer.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Eight chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains are stitched by placement,
so their order and lengths are handed over with the netlist. Chains 0 to 6 are balanced to
within one flop, and chain 7 holds every ``hclk`` flop. The scan flops have an inverting
output, so every stage inverts the shifted bit. No chain mixes clocks, and there are no
lockup latches. Both clocks run at 100 MHz in shift. The reset synchronizer flops are not on
a chain.

In functional mode ``scan_en`` and ``test_mode`` must be held low.

Hand-off views
==============

The block is handed over as these views, all built by the repository's Makefile from its own
checkout:

.. list-table:: Views
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Full layout with the macros merged in
   * - LEF abstract
     - Outline, pins, supply straps and obstructions
   * - Liberty, SS
     - Timing at 0.63 V and 100 °C, for setup and hold
   * - Liberty, FF
     - Timing at 0.77 V and 0 °C, for hold
   * - Routed netlist
     - Verilog of the routed block, with scan stitched
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - Constraints of each mode (functional and shift), arranged by clock and interface
   * - Cell-list and SLVT report
     - Proof that every instance in the routed block is on the approved cell list, and the
       SLVT share of the instances

The timing views rest on the SRAMs' typical-only timing models, so their figures at the
macros are estimates.

Approved cells
==============

The block uses only the part of the ASAP7 library that the fab approved for this product.
The following are excluded:

* logic cells below x1 drive,
* AOI and OAI cells with more than six inputs,
* latches outside the clock gates,
* SLVT sequential cells.

The list is built by script from the installed kit and only removes cells, so the kit's
decks still apply. SLVT cells are at most 32% of the instances, counted without tap, fill and
decap cells. The report above is made on the final database, hold buffers and ties included.
