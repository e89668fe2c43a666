HS-SCCH detector global routing overflows in the band
=====================================================

The first global routing of the top, ``make global_route-hsscch_detector`` on the clock tree
database with the stage that commit bb817d0 records, overflows by 120,217 tracks, nearly all of
them on the horizontal layers, and the stage stops after it has saved its database::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              219529        196067           89.31%             9 /  1 / 61506
    M3              270438        148973           55.09%             1 /  9 / 6570
    M4              210598        170404           80.91%             9 /  1 / 38368
    M5              202131         52453           25.95%             1 /  6 / 2202
    M6              139969         92889           66.36%             9 /  1 / 11423
    M7              133493          6288            4.71%             1 /  4 / 148
    Total          1176158        667074           56.72%            30 / 22 / 120217
    [INFO GRT-0018] Total wirelength: 479966 um
    Error: global_route.tcl, 43 global routing overflows: the congestion report lists 16774 tiles, 35819 tracks over

The cause is the shape of the top's area. The three partitions block M1 to M7 over 259 um of
the core's 264.71 um width, so the top's 19,500 cells and all their nets sit in the band of
22.68 um above them. In a band 12 times as long as it is tall, the placer spreads each unit
along the rows and almost every net runs east-west. The vertical layers are a quarter used on
average, while the horizontal ones overflow. The eight banks take M1 to M4 in the upper half of the
band's middle third, so the traffic between the input units, the banks, the crossbar and the
decoders' fetch ports squeezes below them, and the overflow is worst there (x from 91 to 160 um
in the congestion report). Global placement had already inflated the cells by 34.7% for
routability.

Two probes on the same database, each with 3 router iterations and the clock nets' spacing
rule removed, give the size of the shortfall:

=============================================== ==================== ====================
probe                                           total overflow       horizontal overflow
=============================================== ==================== ====================
flow's adjustment 0.25 on M2 to M7              123,929              109,611
no layer adjustment                             46,126               44,096
=============================================== ==================== ====================

If the overflow is taken as demand less capacity in the band's tiles, the two probes give a
horizontal capacity of about 264,000 and a demand of about 308,000 track tiles. With every
track counted the band is short by about a sixth, and with the router's margin of 0.25 it needs
about half as many horizontal tracks again. No setting of the top's flow closes that gap,
because the band's height follows from the die (56% of all levels, fixed) and the partition
(86.40 x 143.10 um at its 60% limit). The fix needs more horizontal tracks for the top, for
example M6 over the partitions left to the top, at least in a strip along their north edges, or
a different split of the die between the partitions and the top. That is a floorplan decision
above this flow, and nothing was changed for it.

The timing on the global routes reflects the detours and is not a result. Every slack below
rests on the partition's placed views and is an estimate:

======================================== ======================= =======================
figure                                   clock tree built        global routes
======================================== ======================= =======================
stage reached                            clock tree, repaired    global routing, failed
worst setup slack at SS                  +78.5 ps                -474.1 ps
total negative slack at SS               0 ps                    -33,238.8 ps
worst hold slack at SS and FF            +17.5 and +8.5 ps       -13.0 and -59.7 ps
worst request and return path            +224.1 and +562.7 ps    -236.0 and +386.5 ps
overflow                                 not routed              120,217 tracks
DRC count                                not routed              not routed
top cell area                            2,580.1 um\ :sup:`2`    2,580.1 um\ :sup:`2`
======================================== ======================= =======================

Two faults of the stage were fixed on the way. The first version left the spacing rule on the
clock nets, and while tiles overflowed the router took it off one net at a time and repeated all
its iterations each time (``GRT-0273 Disabled NDR (to reduce congestion)``), so the run was
stopped after 17 minutes. The second read the constraints without ``clock_tree_built`` and timed
with ideal clocks (WNS -445.0 ps, hold +37.4 and +13.9 ps). The figures above come from the
third. Detailed routing, parasitic extraction and the routed sign-off were not run, since the
global routes overflow and the partition's routed views do not exist yet.
