Partition split: 68% against 64%
=================================

The 68% partition of the first full pass missed setup at SS by 72.3 ps once routed, in the
add-compare-select loop, and its detailed route stopped with 386 violations after four capped
passes. Two builds of the partition were run side by side from the same commit (ac79a91), 7
threads each, to global routing. Both carry the same fixes for the loop: four copies of the
read-select register, repair after the tree and on the global routes aimed at 40 ps of margin,
SLVT swaps within 12% of the cells, scan flops free to be resized and an SLVT clock tree.

* split A: ``make global_route-viterbi_decoder VITERBI_START_UTILIZATION_MAX=0.68
  PLACE_DENSITY=0.70`` in a separate work tree, the outline of the first full pass;
* split B: ``make global_route-viterbi_decoder``, the new settings of 0.64 and a placement density
  of 0.66.

The floorplan stage reported::

    A  die 86.40 x 126.36 um, starting utilization 67.9% (cells 4296.6 um2, RAMs 3112.2 um2)
    B  die 86.40 x 134.19 um, starting utilization 63.9% (cells 4296.6 um2, RAMs 3112.2 um2)

B leaves the top a band of 31.59 um over the row of partitions, against 39.42 um for A.

=================================== ================== ==================
figure                              A, 68%             B, 64%
=================================== ================== ==================
placed setup WNS at SS              -13.0 ps           +22.7 ps
design area after placement         7,655 um2 (73%)    7,663 um2 (69%)
after the tree, setup WNS at SS     +23.5 ps           +22.8 ps
after the tree, hold WNS SS / FF    +33.9 / +14.3 ps   +30.0 / +13.5 ps
global routes, before repair        -222.1 ps          -176.5 ps
  TNS                               -221.1 ns          -94.2 ns
after repair and SLVT swaps         +38.3 ps           +40.3 ps
after hold repair and legalization  -100.2 ps          +1.1 ps
  TNS                               -13.69 ns          0
hold WNS SS / FF                    +30.2 / +12.2 ps   +33.0 / +10.5 ps
busiest layer (M3)                  69.9%              66.9%
overflow                            0                  0
largest legalization move           25.9 um            9.7 um
SLVT cells                          3.9%               3.8%
=================================== ================== ==================

Both reached their margin of 40 ps after repair on the global routes. The hold buffers (107 in B)
and the legalization of the upsized cells then took 39 ps from B and 138 ps from A, whose cells
moved up to 25.9 um. The global-route stage now ends with a further SLVT swap after
legalization, which moves no cell (commit d0bd98a).

B is the better partition, but the top's band at B's height overflowed at global routing by
21,498 tracks, and by more with the band's units fenced (``hsscch_detector_band_b.rst``). The
layouts built then therefore use A (commit 64a10c9), which misses the floorplan check's 70%
rule for placed utilization (73%). A's global route was run again with the swap after
legalization, and A went on to detailed routing with 7 threads.

B's detailed route was started with 8 threads and stopped in its third iteration when the top
ruled B out. Its first two iterations left 29,756 and 10,522 violations, against 27,903 and 8,001
for the 68% partition of the first full pass, so the lower density did not ease the router.
