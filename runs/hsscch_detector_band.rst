HS-SCCH detector band height
============================

The top's global routing overflowed by 120,217 tracks in its band of 22.68 um over the
partitions (``hsscch_detector_global_route.rst``). Two floorplan changes were tried on the same
top netlist before the partition was built again, each by global routing alone.

Top routing over the partitions
-------------------------------

The first probe opened M6 and M7 of the partition's abstract over a strip along its north edge,
keeping the M6 straps, so that the top could route east-west over the partitions. It was read
into the top's database after the clock tree, and routed with the flow's adjustment of 0.25
and 3 extra iterations:

=============================== ============ ============ ============ ============
M6 and M7 open over             none         40 um        80 um        142 um
=============================== ============ ============ ============ ============
M6 capacity                     139,969      211,009      284,713      395,713
M6 demand                       91,832       160,991      160,567      160,567
overflow on M2 and M4           100,847      37,228       37,845       37,845
total overflow                  123,758      80,946       80,593       80,593
=============================== ============ ============ ============ ============

Beyond 40 um the router uses none of the added tracks. The demand sits in the band's own tiles,
among the top's cells, and the overflow on M2 and M4 stays. Routing over the partitions was
therefore dropped, and they stay closed to the top.

A taller band
-------------

The die is fixed at 56% for all levels, so the band can only grow at the partitions' expense.
With the partition's utilization limit at 68% in place of 60%, the partition is 86.40 x 126.36
um and the band 39.42 um. For the probe, the partition's placed abstract was cut to that height
with its pins on the new north edge, and the top ran from its floorplan through global routing
with the stock flow scripts of that time (10 extra iterations):

======================================== ====================== ======================
figure                                   band of 22.68 um       band of 39.42 um
======================================== ====================== ======================
all levels over the die                  55.98%                 55.98%
partition over its outline               59.9%                  67.9%
top standard-cell area after the tree    2,580.1 um\ :sup:`2`   2,583 um\ :sup:`2`
worst setup slack at SS, placed          +112.9 ps              +161.1 ps
worst setup slack at SS, after the tree  +78.5 ps               +108.4 ps
global routing demand                    667,074                360,270
global routing overflow                  120,217                14
worst setup slack at SS, global routes   -474.1 ps              +70.8 ps
request and return, after the tree       +224.1 and +562.7 ps   +293.5 and +412.0 ps
======================================== ====================== ======================

The 14 tracks of overflow lie in 12 tiles at the pins of banks 3 to 5, one track over each.
Demand fell by almost half, because the placer no longer strings each unit along the band. The
global-route stage now runs 30 congestion iterations, repairs setup and hold on the global
routes, and stops on any overflow that remains. Hold at FF on the global routes was -55.0 ps
before that repair, which the probe did not have.

Figures rest on the partition's placed abstract and timing views, so they are estimates.
The partition's own routing at 68% was not part of the probe. Its records follow.
