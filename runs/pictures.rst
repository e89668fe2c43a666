Layout pictures
===============

These pictures show where the units, the clock tree and the static IR drop of each level sit in
the release 1.2 layouts, which ``make signoff`` built at commit 28d0205. Each picture is drawn
from the level's final database and names that run in its second line. The top's pictures show
its north band only, cut into a west and an east half at twice the scale of the whole die,
because the three decoder partitions fill the rest as abstract views. The partition is shown
once, in its own frame. The top places ``u_decoder0`` mirrored (MY) and the other two as drawn.

Pictures
--------

.. figure:: hsscch_detector_units.png

   Top level, cells by unit in the north band, with the bank RAMs numbered (release 1.2, make signoff at commit 28d0205, ``scripts/level_pictures.py``).

.. figure:: hsscch_detector_clock.png

   Top level, routed ``core_clk`` and ``reg_clk`` trees, with the RAM and partition clock pins ringed (release 1.2, make signoff at commit 28d0205, ``scripts/level_pictures.py``).

.. figure:: hsscch_detector_ir.png

   Top level, static IR drop per instance on VDD and VSS from the sign-off IR run, an estimate because the partitions enter as abstract views (release 1.2, make signoff at commit 28d0205, ``scripts/level_pictures.py``).

.. figure:: viterbi_decoder_units.png

   Decoder partition, cells by unit beside the two survivor RAMs (release 1.2, make signoff at commit 28d0205, ``scripts/level_pictures.py``).

.. figure:: viterbi_decoder_clock.png

   Decoder partition, routed clock tree from ``core_clk`` through the clock gate, with the RAM clock pins ringed (release 1.2, make signoff at commit 28d0205, ``scripts/level_pictures.py``).

.. figure:: viterbi_decoder_ir.png

   Decoder partition, static IR drop per instance on VDD and VSS from the sign-off IR run (release 1.2, make signoff at commit 28d0205, ``scripts/level_pictures.py``).

.. figure:: viterbi_decoder_spares_placed.png

   Decoder partition at detailed placement in the release 1.2 run, with its 150 spare cells and their tie cells in magenta (make signoff at commit a296160, ``scripts/layout_image.py``; ``runs/spares_global_route.rst``).

.. figure:: hsscch_detector_spares_placed.png

   Top level at detailed placement with its 600 spare cells and their tie cells in magenta, on release 1.1's partition views (commit a296160, the flow's ``layout_image.tcl``; ``runs/spares_global_route.rst``).

Units
-----

A cell's unit comes from its instance name. The decoder's synthesis keeps the hierarchy, so
34,365 of its 34,796 cells outside the clock tree carry a unit name (``u_acs_array/...``). The
top's synthesis flattens its logic, and only the registers and the cells that drive a named net
keep a name, which is 3,069 of 17,639 cells (``g_carrier[2].u_input_unit...``). Every other cell
takes the most common unit of the cells it drives, one level of logic at a time, and a cell that
reaches no named cell that way takes the unit of its drivers. Nets with more than 24 loads (scan
enable and the resets) are not followed, because they would join every unit. The 143 top cells
and 9 decoder cells that are still without a unit are drawn grey. Clock-tree cells are drawn
black.

The rule puts logic that has no registers of its own with the registers it feeds. To measure
this, the decoder was run through the same rule with only its register names kept. The path
metric store, the fetch unit, the traceback and the control got 96% to 99% of their cells back,
the survivor memory 77% and the branch metric unit 63%. The add-compare-select array, which has
one register, went to the path metric store (86%) and the survivor memory (14%). At the top, the bank crossbar is mostly such logic. Its request decode
and return multiplexers sit between the bank and decoder registers, so they are drawn as
soft-bit banks. Only the logic around its own 30 registers and the scheduler is drawn in red.

IR drop
-------

The maps colour each instance by the node voltage that the sign-off IR run wrote for it
(``VDD.voltage.csv`` and ``VSS.voltage.csv`` under ``build/signoff/LEVEL/ir``). No analysis is
run for the pictures. The scale ends at each level's share of the 3% limit, which is 2% (14 mV)
for the top and 1% (7 mV) for the decoder. The two levels' drops add, so read the maps together.

===============  ====================  ====================
level            worst VDD drop        worst VSS drop
===============  ====================  ====================
hsscch_detector  9.03 mV (1.29%)       11.03 mV (1.58%)
viterbi_decoder  4.05 mV (0.58%)       4.68 mV (0.67%)
===============  ====================  ====================

The top's worst VDD node is at the supply pin of bank RAM 1, which draws the 0.4 mW that the
sign-off configuration gives each bank RAM, and its worst VSS node at a clock load cell
(``clkload183``) between bank RAMs 4 and 5. The decoder's worst instances are timing buffers beside the
survivor RAM ``g_ram[0]`` (``place3461`` on VDD, ``place3499`` on VSS). These figures agree with the sign-off's own
results for the run.

Making the pictures
-------------------

After ``make signoff``, run::

    make pictures

It reads ``build/viterbi_decoder`` and ``build/hsscch_detector``, takes the IR runs from
``build/signoff``, writes its working files to ``build/pictures`` and the pictures to ``runs/``.
``scripts/picture_data.py`` reads each database in OpenROAD and writes the cells, units and
clock nets as JSON. ``scripts/level_pictures.py`` then draws the three pictures in KLayout.
To draw another build folder (``OTHER`` here), name its levels, its sign-off runs and the run
that made it, as for these pictures::

    make pictures VITERBI_BUILD=OTHER/viterbi_decoder HSSCCH_BUILD=OTHER/hsscch_detector \
        PICTURE_SIGNOFF=OTHER/signoff PICTURE_RUN="release 1.2, make signoff at commit 28d0205"

The drawing stops with an error when an IR run lacks voltages for more than 1% of the database's
instances, which happens when it belongs to another layout.
