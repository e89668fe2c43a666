HS-SCCH detector from floorplan to GDS
======================================

The top was built from its synthesis to GDS with ``make final-hsscch_detector`` and then
``make views-hsscch_detector`` on 5 and 4 threads, with the band of 39.42 um over partitions of
86.40 x 126.36 um. The partition's layout was not final when the top started, so the top ran on
the partition's views from its global-routed database (``HSSCCH_DECODER=build/viterbi_decoder/views_grt``).
Those views have the same outline, pins and blocked layers as the final ones; their clock
insertion is 285.2 ps at SS against 271.3 ps in the final view, and the final abstract's
obstructions start 0.37 um nearer the partition's west and south edges. Sign-off reads the final
views (``build/viterbi_decoder/views``). The top's figures below rest on the partition's views
and the typical-only RAM models, so they are estimates.

Clock tree
----------

With a partition view that carries its tree (285.2 ps), the tree builder balanced the
partitions' clock pins against the top's registers::

    top core_clk registers: 2455, arrival 462.3 to 495.8 ps, mean 471.5 ps
    u_decoder0/core_clk: arrival 185.3 ps
    u_decoder1/core_clk: arrival 167.6 ps
    u_decoder2/core_clk: arrival 177.1 ps

The banks hang on the leaf nets of their request registers and see the clock at 490 to 554 ps.
The whole tree is thus about 470 ps deep, because the top's registers wait for the partitions'
own trees.

Routing
-------

With the stock layer adjustment of 0.25 the global route left two tiles over by one track each,
at the middle partition's report pins::

    comment: capacity:25 usage:26 overflow:1
    bbox = (152.1900, 128.2500) - (152.7600, 128.8200) on Layer -

With 0.20 it had no overflow (M2 to M7 between 1% and 32% used). The detailed router then
reached zero violations in seven passes and 56 minutes::

    Number of violations: 8280, 1357, 925, 42, 2, 2, 0

The repair on the routed database stopped twice. The first time the incremental global route
used the stock adjustment and reported congestion (GRT-0116); with 0.20 the router's
connectivity check then broke on ``soft1_data[5]`` and the process ended with a segmentation
fault after 330 nets had been released for rerouting. Setup had +90.5 ps and hold +12.7 ps at SS
and +0.3 ps at FF on the extracted wires, so the stage was run with ``HSSCCH_ECO=0`` and passes
the routed database on unchanged. The cause of the crash was not found.

=============================== ============== ============== ============== ==============
figure                          placed         clock tree     global routes  routed, final
=============================== ============== ============== ============== ==============
worst setup slack at SS         +160.7 ps      +112.4 ps      +79.4 ps       +90.5 ps
total negative slack at SS      0              0              0              0
worst hold at SS / FF           not timed      +24.3 / +7.4   +27.0 / +10.0  +12.7 / +0.3
worst request / return slack    n/a            n/a            +316.1/+378.6  +320.1/+367.8
overflow                        n/a            n/a            0              0
router violations               n/a            n/a            n/a            0
top standard-cell area (um2)    2,351.8        2,579.8        2,583.8        2,583.8
=============================== ============== ============== ============== ==============

Timing is OpenROAD's, with both corners in one session and the partition by its timing view.
The request and return slacks are the top's side of each path against the view's port timing;
the flat figures across both levels are in the bank access document.
