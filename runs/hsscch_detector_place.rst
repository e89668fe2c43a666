HS-SCCH detector placed with the partition's views
==================================================

The top was synthesized and placed again with the partition's own placed views (abstract of
86.40 x 143.10 um and Liberty at SS, FF and typical, written from the partition's placed
database with ideal clocks) in place of the placeholder views of the previous run. The run is
``make place-hsscch_detector`` on 6 threads, with the RTL and constraints of the previous run and
the flow that commit bb817d0 records. Three changes to the top's flow came with it, so that the
floorplan check could read the database:

* The floorplan stage now reads the partition's cells and RAMs from its floorplan report,
  derives the outline at 56%, records the starting utilization of all levels in the database
  and stops above 56%.
* Rows are cut 2.16 um around every macro instead of 1.08 um, the halo that the floorplan check
  holds the top to, which also gives the bank RAMs' pins room for hold buffers.
* The M8 straps end at the core, so that only the M9 straps form the supply pins. With
  ``-extend_to_boundary`` on M8 the grid generator made 16 M8 pin shapes on the die's west and
  east edges.

The top's synthesis gave the same cells as before (2,202.9 um\ :sup:`2` with scan flops),
because the partitions are black boxes to it, so the outline stays at 266.868 x 166.860 um::

    all levels: 24929.3 um2
    die at 56%, 1.6:1: 266.883 x 166.802 um, 44516.7 um2
    die: 266.868 x 166.860 um, 44529.6 um2
    starting utilization of all levels: 55.98%

Placed timing at SS is 23 ps better than with the placeholder views (the placeholder views with
the wider halo gave +106.3 ps), and the worst path moved from the input unit to the result
queue::

    u_result_queue.entry[162]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1181.36 1068.51  112.86 (MET)
    hsscch_detector: 3_3_detail_place at the slow corner: WNS 112.9 ps, TNS 0.0 ps

The partition's slow view gives its clock a clock tree path of 10,324 ps (10,323.9 rising,
7,873.4 falling), the delay of its unbuffered clock net in the placed database. With ideal
clocks the timer adds it to the launch of every partition output, so the flow's own pair report
showed request slacks of +10,564 to +10,792 ps. The true placed figures come from the same
database in a session with those two arcs taken out of a copy of the views: request paths
+240.0 to +468.1 ps, return paths +593.0 to +733.4 ps. After the clock tree, with propagated
clocks, the arcs no longer enter (see the clock tree run). The partition's views need a clock
tree path of 0 while they are written with ideal clocks.

======================================== ======================= =======================
figure                                   placeholder views       partition's placed views
======================================== ======================= =======================
stage reached                            detailed placement      detailed placement
worst setup slack at SS                  +90.1 ps                +112.9 ps
total negative slack at SS               0 ps                    0 ps
worst request path                       +186.1 ps               +240.0 ps
worst return path                        +841.6 ps               +593.0 ps
hold slack                               not timed               not timed
overflow                                 not routed              not routed
DRC count                                not routed              not routed
top cells (taps aside)                   16,981                  17,492
top cell area                            2,351.7 um\ :sup:`2`    2,399.1 um\ :sup:`2`
cells and taps over the band's rows      59.1% (placed globally) 53.5%
======================================== ======================= =======================

Every slack in the table rests on the partition's views (placeholder or placed) and is an
estimate.

The early sign-off on ``results/3_3_detail_place.odb`` ended SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing (11,788 timed endpoints, 15
exceptions). The floorplan check (``make check-hsscch_detector``) passed 141 items and failed
10: the placed utilization (91.2%, because it counts the partitions' outlines), the pin side of
banks 1, 3, 4 and 6 (each pair faces its own gap, not the core's centre), and the scan chains
(it traces four chains and stops at the partitions' scan pins and at the AND gates on the scan
outputs). These rules were written for the partition, and the check was not changed for the top
in this run. The shift simulation through the chains was not run.

The placement hides a problem that the global routing run shows: the band's horizontal routing
is short by a quarter or more. The timing-driven global placement already inflated the cells by
34.7% for routability (``GPL-1014 Final placement area: 3983.46 (+34.72%)``).

.. image:: hsscch_detector_place.png
