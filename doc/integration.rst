Integration
===========

``hsscch_detector`` is a hard block of 266.868 x 166.860 um that you place as one macro. Its
three ``viterbi_decoder`` partitions stand along its south edge, and its own logic and eight bank
RAMs fill a band along the north edge. It runs on two asynchronous clocks, ``core_clk`` at
800 MHz and ``reg_clk`` at 200 MHz. It takes the soft bits on its west edge, gives the results on
its east edge and has its register port, clocks, resets and scan ports on its north edge. What
the ports do is specified in *Interface*, and the pin positions are listed in *Pin order*.

Figures marked "previous layout" come from the layouts of commit ea8af3f and the runs named with
them (the whole sign-off runs are recorded in *First whole sign-off runs*). They will change when
both levels are rebuilt, and the "final layout" columns are kept for the figures of the closed
design. Both levels pass whole recorded ``signoff`` runs on their final layouts
(``runs/viterbi_decoder_final.rst``, ``runs/hsscch_detector_final.rst``). The block is not
released, because ``make signoff`` has not been run from a clean checkout, and the whole-design clock
tree misses the plan's insertion and skew targets.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - value
   * - outline
     - 266.868 x 166.860 um (44,529.6 um\ :sup:`2`), origin at the south-west corner
   * - rows
     - inset 1.08 um from the west and east edges and 0.54 um from the south and north edges,
       ending in tap cells
   * - blocked layers
     - M1 to M9 over the whole outline
   * - signal pins
     - M4 on the west and east edges, M5 on the north edge, 0.084 um deep, none on the south edge
   * - supply pins
     - M9 straps across the whole height, reaching the north and south edges

The abstract blocks every routing layer of the kit up to M9 over the whole outline, so you route
nothing across the block. You reach the west and east pins on M4 and the north pins on M5 from
outside the outline, and the supply straps on M9 from above or at their ends. The pin edges
are those of the specification (soft bits west, results east, register port and strobe north),
so the block is meant to be placed R0.

Supplies and IR drop
--------------------

The block has one supply pair, VDD and VSS. Its pins are 12 VDD and 13 VSS straps on M9, each
1.6 um wide, on a 21.6 um pitch, running the full height of the block. Inside, M8 straps over
the whole core join the partitions' M7 supply pins, and the top's logic is fed by M5 to M7
straps and M1 and M2 rails. You connect your grid to every M9 strap.

The static drop is limited to 3% of the supply per rail for the block as a whole, measured with
the supply ideal at the M9 pins. The drops of the two levels add, so the partition takes 1% and
the top 2%. The drop of your own grid up to the M9 pins is not part of these figures and comes
on top. The analysis counts 2.5 mW for each fakeram7_64x256 and 0.4 mW for each fakeram7_64x21.
The figures below come from the ``ir`` check of the whole sign-off run of each level (``signoff
run signoff/viterbi_decoder.toml`` and ``signoff/hsscch_detector.toml``), and their sum per rail
from ``make targets``.

=========================== ======= =============================== ================================
level                       share   previous layout                 latest layout
=========================== ======= =============================== ================================
``viterbi_decoder``         1%      0.73% (5.09 mV, VSS)            0.69% (4.81 mV, VSS)
``hsscch_detector`` top     2%      2.46% (17.24 mV, VDD)           1.51% (10.6 mV, VSS)
block, per rail             3%      3.16% (VDD), 3.15% (VSS)        1.94% (VDD), 2.20% (VSS)
=========================== ======= =============================== ================================

The previous layout misses both the top's share and the block's 3%. In the latest layout the
partition's figure comes from its final GDS and the top's from the recorded whole sign-off run on
the final top, and ``make targets`` sums them per rail and passes (1.935% on VDD and 2.195% on
VSS in ``make signoff`` at commit 2715c6e, ``runs/hsscch_detector_final.rst``). The top's run
there gives 99.19 mW for the block on the testbench's workload at TT, with the partitions
counted by their own run's power (24.06 mW each) and the RAMs at the fixed figures above, so the
power is an estimate.

Clocks
------

============ ======== ======== ============= ============
clock        func     shift    setup margin  hold margin
============ ======== ======== ============= ============
``core_clk`` 1.25 ns  10 ns    40 ps         10 ps
``reg_clk``  5.0 ns   10 ns    150 ps        10 ps
============ ======== ======== ============= ============

The two clocks are asynchronous in both modes. The only crossing is the handshake of the
configuration snapshot and the status inside the block, so you need no timing relation between
them.

Every port budget counts from the mean arrival of the clock at the block's own registers, not
from the clock pin. The register at the far end of a port path must see the clock at that mean
arrival, so your tree must reach the block's clock pin earlier than your own registers by the
block's insertion delay. The Liberty views count the tree into every arc and give the insertion
as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin, so a tree builder that
reads them balances the pin for you.

Insertion delay from the clock pin in the previous layout, from ``make clock-tree`` and from the
Liberty views of ``make views-hsscch_detector``:

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - sinks
     - SS
     - FF
     - final layout
   * - ``core_clk``, the top's registers, which hold every port
     - 460.1 to 503.5 ps, mean 473.3 ps
     - 271.8 to 303.7 ps, mean 280.5 ps
     - SS 332.5 to 405.9 ps, mean 358.3 ps; FF 193.9 to 250.9 ps, mean 213.4 ps
   * - ``core_clk``, bank RAMs
     - 495.7 to 558.8 ps
     - 292.5 to 355.7 ps
     - SS 383.0 to 450.6 ps; FF 223.1 to 284.9 ps
   * - ``core_clk``, every sink, the partitions' included
     - 407.7 to 558.8 ps
     - 249.3 to 355.7 ps
     - SS 327.9 to 450.6 ps; FF 193.9 to 284.9 ps
   * - ``core_clk``, Liberty view, rising edge (estimate)
     - 135.7 to 532.1 ps
     - 87.2 to 338.7 ps
     - not made
   * - ``reg_clk``, Liberty view, rising edge (estimate)
     - 124.6 to 141.5 ps
     - 70.6 to 81.9 ps
     - not made

The minimum of the ``core_clk`` view lies near the arrival at the partitions' clock pins (144.8
to 158.8 ps at SS), behind which each partition adds its own tree. The project's targets are
400 ps of insertion and 60 ps of skew over every sink, which the previous layout misses with
558.8 ps and 151.1 ps at SS, and the final layout with 450.6 ps and 122.7 ps (``make clock-tree``
in the ``make signoff`` from an empty build folder at commit 053c8f0, ``runs/make_signoff.rst``).
The hand-off views of the final layout were written, but their clock-tree figures were not read
for this table. The Liberty rows give the views of the previous layout.

Port budgets
------------

The figures are the outside share of each path, written in the constraints as input and output
delays from the mean clock arrival. The block keeps the rest of the period, less the setup
margin. Every minimum delay is 0, every input is driven by a BUFx4_ASAP7_75t_L and every output
carries 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 14 24 18

   * - ports
     - clock
     - func
     - shift
   * - ``softN_valid``, ``softN_data``, ``softN_code``, ``softN_part``, ``softN_ready``
     - ``core_clk``
     - 625 ps in and out
     - 4,000 ps
   * - ``result_ready``, ``result_valid``, ``result_data``
     - ``core_clk``
     - 560 ps in and out
     - 4,000 ps
   * - ``slot_strobe``
     - ``core_clk``
     - 500 ps in
     - 4,000 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2,000 ps in and out
     - 4,000 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - inputs held at 0, outputs 0
     - 4,000 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - inputs held at 0, outputs 0
     - 4,000 ps
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
   * - ``core_rst_n``, ``reg_rst_n``
     - none
     - 1,250 ps, no hold check
     - as in func

The resets assert asynchronously and reach only the clear pins of their synchronizers, so their
wires are bounded to one core cycle instead of being timed against a clock. The limits are
those of the block's sign-off configuration, and the constraints are
``constraints/hsscch_detector.func.sdc`` and ``constraints/hsscch_detector.shift.sdc``. Both
source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which turns each budget into a
delay from the mean clock arrival, so you need that file to read them.

Paths from an input to an output
--------------------------------

The only combinational paths from an input port to an output port run from ``scan_en`` to each
``scan_out`` bit, through the AND gate that the flow places after each chain. No budget applies
to them, because ``scan_en`` is a constant in both modes (0 in ``func``, 1 in ``shift``), so
``scan_out`` is 0 in functional operation and follows the last flop of its chain in shift. The
delays below were measured at SS, by the search given at the end of this section, on release
1.2's layout (``make signoff`` at 28d0205) with its extracted parasitics, a BUFx4 driver on
every input and 10 fF on every output:

=================================== =======================
path                                delay at SS
=================================== =======================
``scan_en`` to ``scan_out[3:0]``    109.7 to 170.7 ps
``scan_en`` to ``scan_out[7:4]``    1,670.6 to 1,786.8 ps
``scan_en`` to ``scan_out[11:8]``   750.1 to 771.7 ps
``scan_en`` to ``scan_out[14:12]``  320.3 to 754.3 ps
``scan_en`` to ``scan_out[15]``     1,514.1 ps
=================================== =======================

No other path leads from an input to an output. Every other port meets a register as
*Interface*, section Top-level ports, describes. In release 1.2's layout ``result_ready``
reaches the result queue's registers through eight cells (399.8 ps at SS). The partition has
no path from an input to an output, as its timing views hold no combinational arc. To repeat the
search on a new layout, read the slow libraries, the bank RAM's view, the netlists and SPEF
files of both levels (the partition's into each copy, as ``scripts/timing_setup.tcl`` does)
into ``sta``, link ``hsscch_detector``, create the two clocks without other constraints and run
``report_checks -from [all_inputs] -to [all_outputs] -unconstrained``.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and assert asynchronously. Each passes through
its own synchronizer, so the logic sees the reset two clock edges after the pin falls and four
edges after it rises. Each reset clears its own domain only, and while a domain is in reset its
ports accept nothing. At power-up, assert ``reg_rst_n`` at least 3 ``reg_clk`` cycles before
``core_rst_n`` is released. Until the register domain has been reset, the core can apply
whatever snapshot that side holds. Later the two resets may be asserted and released in any
order.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum length
     - what it does alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Drops every transfer, candidate and queued result, clears the counters and resets the
       decoders with their clock gates open. ``softN_ready`` and ``result_valid`` are 0 from the
       third ``core_clk`` edge after the pin falls, and every ``softN_ready`` stays 0 afterwards
       until the core has applied the register side's last snapshot again.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - Returns the shadow and snapshot registers to their reset values and sends those to the
       core as a new snapshot. ``reg_ack`` is 0 from the third ``reg_clk`` edge after the pin
       falls. Open subframes finish with their own snapshot.

A reset shorter than its minimum is not allowed. The full rules are in *Interface*, section
Resets.

Scan
----

The block has full scan with muxed-D flops in 4 x ``DECODERS`` + 4 chains, 16 with three
decoders. Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` and never mixes clocks:

=========== ============ ========================= ====================================
chains      clock        flops, previous layout    place
=========== ============ ========================= ====================================
0 to 11     ``core_clk`` 1,107 each                four in each partition, decoder d on
                                                   chains 4d to 4d + 3
12 to 14    ``core_clk`` 817, 818 and 818          the top's core logic
15          ``reg_clk``  280                       the top's register side
=========== ============ ========================= ====================================

To shift, hold both resets high, set ``scan_en`` to 1 and run both clocks at up to 100 MHz.
``scan_en`` is also the test enable of every decoder clock gate, so the decoders shift with their
gates open. In the previous layout the longest chain takes 1,107 shift cycles to load. To
capture, set ``scan_en`` to 0 and pulse the clocks. ``scan_en`` reaches every scan flop through a
buffer tree that no mode times. Change it only while the clocks are stopped, or at least one
10 ns shift period before the next clock edge. A shift simulation through every chain passed on
the previous layout's netlists (``make scan-flush-hsscch_detector``). In functional operation tie
``scan_en`` and ``scan_in`` low.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later functional change can be
made in the metal and via layers alone. They are placed in clusters of 15 beside the units where
changes are likeliest, and every spare has a TIELOx1_ASAP7_75t_L of its own that holds all of
its inputs low. The plan, the regions and the reasons for them are given in *Floorplan*,
section Spare cells.

You find them by name. A spare is called ``spare_<region>_<cluster>_<kind>_<n>``, for example
``spare_traceback_2_nand2_0``, the first NAND2 of cluster 2 of the traceback region. Its tie
cell is the same name with ``_tie`` appended, and the net from the tie cell to the spare's
inputs is the tie cell's name with ``_net`` appended (``spare_traceback_2_nand2_0_tie_net``). The
regions are ``decoder_control``, ``traceback``, ``fetch_unit`` and ``job_intake`` in the
partition, and ``code_selector``, ``crc_checker``, ``result_queue``, ``register_block``,
``config``, ``scheduler`` and ``input_unit0`` to ``input_unit3`` at the top. Inside the block
the partition's spares appear once in each copy, as ``u_decoderN/spare_...``. In the layout
pictures of both levels the spares and their tie cells are drawn in magenta.

Every cluster holds the same cells, so a level's count of each kind is its number of clusters
times the count per cluster:

=========== ====================== ======== ===================== =====================
kind        cell                   per      ``viterbi_decoder``   ``hsscch_detector``
                                   cluster  (10 clusters)         top (40 clusters)
=========== ====================== ======== ===================== =====================
inverter    INVx1_ASAP7_75t_L      3        30                    120
buffer      BUFx2_ASAP7_75t_L      1        10                    40
nand2       NAND2x1_ASAP7_75t_L    3        30                    120
nor2        NOR2x1_ASAP7_75t_L     2        20                    80
aoi21       AOI21x1_ASAP7_75t_L    1        10                    40
oai21       OAI21x1_ASAP7_75t_L    1        10                    40
xor2        XOR2x2_ASAP7_75t_L     1        10                    40
mux2        AO22x1_ASAP7_75t_L     1        10                    40
flop        SDFHx1_ASAP7_75t_L     2        20                    80
all spares                         15       150                   600
tie cells   TIELOx1_ASAP7_75t_L    15       150                   600
=========== ====================== ======== ===================== =====================

With three partitions the block holds 1,050 spares and 1,050 tie cells. The kit has no 2:1
multiplexer cell, so ``mux2`` is an AO22 whose select you invert with an inverter of the same
cluster.

Every spare and tie cell is FIRM, so the detailed placer, the clock tree builder and the ECO
rounds leave it where it was legalized. The combinational spares, the tie cells and the tie nets
are also ``dont_touch``, so no repair resizes, buffers or removes them. The spare flops become
``dont_touch`` at the end of the clock tree stage, once the tree builder has connected their
clock pins.

Each spare flop's CLK is on the clock net of most of its region's registers: ``gated_clk``, or
``core_clk`` in the job intake, in the partition, and ``core_clk``, or ``reg_clk`` in the
register block, at the top. In the configuration, where ``reg_clk`` clocks a third of the
registers, the second flop of each cluster is on ``reg_clk``. The tree builder balances them as ordinary sinks, so in the final
layout each one hangs on a leaf of that tree. Their D, SE and SI are on their tie net and QN has
no load, so they start and end no timed path. They are on none of the scan chains, which are
stitched before the spares are placed, and the chain lengths in section Scan do not count them.
The combinational spares' outputs are unconnected.

To use a spare in a metal-only ECO:

#. Pick the nearest spare of the kind that you need in the region of the change. Cells of one
   cluster share the name up to the cluster number.
#. Lift ``dont_touch`` from the spare and its tie net (``unset_dont_touch`` in OpenROAD). The
   database refuses to disconnect a pin from a ``dont_touch`` net (ODB-0372).
#. Cut each input that the change uses from the tie net, connect it to its new net, and connect
   the output to its loads. Inputs that the change does not use stay on the tie net.
#. For a spare flop, connect D and QN only. Keep SE and SI on the tie net, so that the flop
   stays in functional mode and off the chains, and keep CLK on its leaf of the tree.
#. Leave every unused spare and its tie cell as it is. A tie cell whose inputs have all been cut
   stays in place without a load.
#. List the spares that you used in a file, a name a line, and run ``make spares
   SPARES_USED=FILE``: the check then leaves them out of its cell checks and distances.

Note that a spare flop taken into use is not covered by scan, so the logic that it closes is
tested only through its functional path.

Decoder count
-------------

The top's ``DECODERS`` parameter sets the number of ``viterbi_decoder`` copies. It is 3, and the
specification accepts 4. With 4 the block changes for you in three ways. It gains four
``scan_in`` and four ``scan_out`` pins (20 chains), its partitions become narrower and taller, so
the pin order changes, and the part-1 decision estimate falls from 853 to 581 cycles. The same
sizing rules give an outline of about 44,700 um\ :sup:`2`, more than the frozen outline allows,
so a new outline must be agreed first. Inside the block the change needs the partition's copy
count in its flow settings, a new floorplan, both levels rebuilt, and the bank access bench and
the floorplan check extended to 32 decoder-bank pairs.

Hand-off views
--------------

``make handoff`` builds both levels to GDS from a clean checkout and gathers their views in
``build/handoff/hsscch_detector`` and ``build/handoff/viterbi_decoder``. It fails if a file below
is missing or empty or does not hold its level. You need only the top's folder to place the
block. The partition's folder serves timing across both levels, in which the SPEF of each copy
is read with ``-path u_decoderN``. In the names below, LEVEL is ``hsscch_detector`` or
``viterbi_decoder``.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - file
     - content
     - estimate
   * - ``6_final.gds``
     - layout, the partitions merged in at the top
     - no
   * - ``LEVEL.lef``
     - abstract: outline, pins, M1 to M9 blocked
     - no
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF, each written in a session of its own from the
       functional constraints without their input driving cells and the extracted parasitics,
       with the clock tree in the arcs
     - yes
   * - ``6_final.v``
     - netlist without taps, fill and decaps
     - no
   * - ``6_final.spef``
     - parasitics of the one extraction corner
     - no
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode
     - no
   * - ``6_final.sdc``
     - the functional constraints as the final stage read them
     - no

Note these limits of the views:

* The kit has typical timing only for both RAMs, so every Liberty view times the RAMs by their
  typical view at each corner (the constraints derate them by 10%). The top's views also rest on
  the partition's views. Figures from the Liberty views are estimates.
* The kit has no layout of either RAM, so their cells are empty in the GDS.
* The kit's extraction rules (the platform's ``rcx_patterns.rules``) hold one model, model 0,
  so the flow extracts one corner and there is one SPEF a level, which serves SS, TT and FF
  alike.
* The Liberty views hold the functional mode only. Time the shift mode on the netlist with the
  SPEF and the shift constraints. OpenSTA passes no clock edge through an ICG whose SE is held at
  1, so with these constraints it leaves the registers behind each decoder's clock gate untimed.
  Hold each gate's SE at 0 there, which gives the same clock network.
