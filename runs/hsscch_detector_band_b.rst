Top band at the 64% partition split
===================================

The 64% partition (86.40 x 134.19 um, ``viterbi_decoder_split.rst``) leaves the top a band of
31.59 um over the row of partitions, between the 22.68 um band that overflowed in the first full
pass and the 39.42 um band that routed. Three tops were built on that partition's placed views
(``make views-viterbi_decoder VITERBI_VIEW_SOURCE=3_place``, so the partitions are balanced at
their clock pins) from the same synthesized netlist and floorplan, to global routing, with 2 to 4
threads:

* no fences, the placement of the first full pass;
* fences, version 1 (commit b14935e without its later edits): three regions across the band, the
  input units west, banks, crossbar and scheduler in the middle, selector, CRC checker, report
  arbiter and result queue east, every unnamed cell taking the region of the first seed that its
  nets reach;
* fences, version 2 (commit b14935e): each unnamed cell takes the region of most of its
  neighbours, and the code selector, report arbiter and configuration registers join the middle
  region, which spans 30% to 78% of the core.

The fences are lifted after global placement, so that repair and tree buffers go anywhere. The
slacks rest on the partition's placed views and are estimates.

=============================== ================ ================ ================
figure                          no fences        fences, v1       fences, v2
=============================== ================ ================ ================
placed setup WNS at SS          +157.0 ps        -17.4 ps         +3.3 ps
after the tree                  +139.7 ps        -32.8 ps         +3.4 ps
global routing                  overflow         stopped          overflow
overflow, tiles / tracks        13,764 / 21,498  not finished     20,000 / 45,919
=============================== ================ ================ ================

Version 1 was stopped in its 23rd of 30 extra iterations, with both others still overflowing.
The first fenced placement split the code selector's logic over all three regions. Its worst
path ran from 179 um to 85 um, 224 um, 121 um and 234 um along the band. Version 2 keeps each unit
together, but its input units still fill their region to 53%.

The router writes its overflow where it gives up, which includes the partitions under the band
(capacity 0). In the band itself, without fences, the horizontal overflow lies between 80 and
180 um, under the row of bank RAMs: the RAMs with their halos take 13.5 um of the 31.59 um there.
With fences, it moves west to 60 to 140 um, where the input units meet the banks::

    no fences   horizontal band overflow by x: 80 um 276, 100 um 883, 120 um 946, 140 um 949, 160 um 404
    fences, v2  horizontal band overflow by x: 60 um 642, 80 um 2823, 100 um 1539, 120 um 736

Neither version of the fences brought the band's demand under its capacity, and both cost setup
slack, so the fences were dropped (commit b816dc7).

A fourth floorplan followed the congestion map: the eight banks stand in pairs, one pair in the
middle of each quarter of the north edge, so that the middle of the band keeps its whole height
(commit 989acea). On the same placed partition views, without fences::

    placed setup WNS at SS       +144.5 ps
    after the tree               +117.7 ps
    global routing               161 tiles, 174 tracks over (from 13,764 tiles, 21,498 tracks)
    request / return slack       +335.5 to +537.3 ps / +406.0 to +698.9 ps at SS, after the tree

What overflows now lies in the band between 80 and 120 um, where the fetch pins of the first two
partitions meet (``fetch_rdata`` nets and a clock leaf net). The 68% layouts were
already in detailed routing when this result came, so they keep the banks over
the middle. The flow's default (64% split, banks in pairs) has not been routed.
