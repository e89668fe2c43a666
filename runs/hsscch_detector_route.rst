HS-SCCH detector from floorplan to GDS
======================================

The top was built from its synthesis to GDS with ``make final-hsscch_detector`` and then
``make views-hsscch_detector`` on 5 and 4 threads, with the band of 39.42 um over partitions of
86.40 x 126.36 um. The partition's layout was not final when the top started, so the top ran on
the partition's views from its global-routed database (``HSSCCH_DECODER=build/viterbi_decoder/views_grt``).
Those views have the same outline, pins and blocked layers as the final ones. Their clock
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
used the stock adjustment and reported congestion (GRT-0116). With 0.20 the router's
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
The request and return slacks are the top's side of each path against the view's port timing.
The flat figures across both levels are in *Bank access*.

Second build: 68% split, partition views after the tree
-------------------------------------------------------

The top was built again from synthesis with ``make final-hsscch_detector
HSSCCH_DECODER=build/viterbi_decoder/views_cts HSSCCH_CORES=6`` (flow of commit b816dc7 with the
route and ECO scripts of commits 64a10c9 to 47ca854), beside the 68% partition of
``viterbi_decoder_split.rst``. That partition was still in detailed routing, so the top ran on its
views from the clock-tree database (``make viterbi_decoder-views-write VITERBI_VIEW_SOURCE=4_cts``),
whose clock insertion is 246.6 ps at SS with the partition's SLVT tree and its clock pin in the
middle of its north edge. The M8 and M9 straps are at 10.8 um, the scan ports carry shift mode's
hold budget in the flow, and each bank RAM has its own clock buffer. The band has no fences.
As in the first build, the top's figures rest on the partition's views and the typical-only
RAM models, so they are estimates.

The tree builder now reached the partitions' clock pins 40 to 60 ps earlier than in the first
build, and balanced the top's registers against them::

    top core_clk registers: 2455, arrival 372.0 to 395.6 ps, mean 380.3 ps
    g_bank[0] ... g_bank[7] clock pins: arrival 392.1 to 422.6 ps
    u_decoder0/core_clk: arrival 131.1 ps
    u_decoder1/core_clk: arrival 120.9 ps
    u_decoder2/core_clk: arrival 129.1 ps

The hold repair after the tree inserted 1,096 buffers, more than before, because the chain ports
are now timed. Global routing had no overflow (M2 30.8%, M4 30.8%, M6 27.9% used), and the
detailed router reached zero violations in six passes and 35 minutes on 6 threads::

    Number of violations = 9512, 1636, 1146, 16, 3, 0

The routed-database repair then stopped twice more before it ran through. First
``sta::max_fanout_violation_count`` crashed (``sta::CheckFanouts::check``, segmentation fault),
since no fanout limit is set. The stage now counts slew and capacitance misses only. Then the
router found 1,258 nets broken, most of them untouched by the repair, and crashed as in the first
build::

    Error: checkConnectivity break, net _00000_
    ...
    Error: checkConnectivity break, net soft0_valid
    Segmentation fault

The stage had extracted the routed database in its own session before the repair, and extraction
drops the router's patches from the database it works on, which the router then had to route
around. Extraction now runs in a separate openroad session on the saved database
(``flow/common/extract_spef.tcl``), and a resized cell counts as a change to its nets. With both,
the repair inserted 12 buffers against 13 slew misses and 48 hold buffers, released 254 nets, and
the router ended with no violation after four passes (605, 46, 35, 0).

=============================== ============== ============== ============== ==============
figure                          placed         clock tree     global routes  routed, ECO
=============================== ============== ============== ============== ==============
worst setup slack at SS         +119.8 ps      +85.1 ps       +62.2 ps       +58.4 ps
total negative slack at SS      0              0              0              0
worst hold at SS / FF           not timed      +26.5 / +9.0   +29.0 / +9.1   +24.2 / -14.2
overflow                        n/a            n/a            0              0
router violations               n/a            n/a            n/a            0
design area with macros (um2)   35,599         n/a            35,796         35,801
=============================== ============== ============== ============== ==============

The hold miss at FF after the repair is at ``g_bank[1]``'s RAM input ``wd_in[12]``. The repair
met its 10 ps margin on the estimated routes of the released nets, and the extracted wires took
24 ps from it.
