Spare cells judged at global route
==================================

Before the release 1.2 run, the spare placement was built to global route at both levels and
compared with release 1.1's run (``make signoff`` at bf4ab09). The partition was built from an
empty folder with the plan as first written (commit d2285a9, 7 threads). The top was built
twice on release 1.1's partition views, once with that plan (7 threads) and once with the plan
after its review (commit a296160, 4 threads), which counts only synthesized gates in the units'
cones, moves the clusters accordingly and puts the configuration's second spare flops on
``reg_clk``. Slacks are the flow's own, at SS for setup and FF for hold.

Partition
---------

Global placement is the same as release 1.1's, since the spares come after it. The spare stage
took 5 s and legalized the level with a greatest move of 2.7 um.

============================== ==================== ====================
figure                         release 1.1          spares (d2285a9)
============================== ==================== ====================
placed cells                   31,324               31,624
placed utilization             68.9%                69.1% (limit 70%)
setup after placement          +22.7 ps             +22.7 ps
clock tree stage, setup / hold +34.6 / +12.6 ps     +34.6 / +14.1 ps
setup skew (report)            224.35 ps            224.62 ps
global route, setup            -24.7 ps             -33.1 ps
global route, hold at FF       +11.0 ps             +11.0 ps
design area after global route 8,061 um2 (72%)      8,090 um2 (73%)
overflow                       0                    0
============================== ==================== ====================

The worst setup path on the global routes is in the path metric store in both builds
(``read_b`` of a read select into ``metric``), away from every spare cluster. Release 1.1's
route and ECO took the same paths from -24.7 ps to +15.7 ps in sign-off, so the 8 ps between
the builds lies in what the repairs recover.

Top
---

=============================== ==================== ==================== ====================
figure                          release 1.1          spares (first plan)  spares (a296160)
=============================== ==================== ==================== ====================
setup after placement           +180.5 ps            +180.5 ps            +180.5 ps
clock tree stage, hold at FF    +8.8 ps              +7.8 ps              +9.4 ps
global route, setup             +105.0 ps            +109.4 ps            +108.0 ps
global route, hold at FF / SS   +10.0 / +23.6 ps     +7.0 / +26.3 ps      +8.0 / +20.7 ps
top registers on ``core_clk``   2,455                2,531                2,527
their arrival at SS             320.1 to 336.2 ps    316.1 to 335.6 ps    314.2 to 336.8 ps
overflow                        0                    0                    0
=============================== ==================== ==================== ====================

The spare flops join the register groups under the spine (76 and then 72 on ``core_clk``), and
the register arrivals spread by 22.6 ps against 16.1 ps before. The hold repair on the global
routes ended with RSZ-0064 in both spare builds. With ``-verbose`` (the second build's stage run
again) it inserted about 55 buffers and took the worst endpoint from -0.2 ps to +8.0 ps, where
one scan shift endpoint (``g_bank[4].u_soft_bank.request_data[15]/SI``) stayed. The ECO rounds
repair hold to 10 ps of margin on the extracted wires, as they did in release 1.1. The check of
the spares on the first top's global route database passed counts, cells and distances, apart
from the spare flops' ``dont_touch`` and the configuration's clocks that the review then added.

The same top build was run again from its clock tree stage with the stage split in two
sessions (commit 6ce87fc, ``runs/make_signoff.rst``, section Release 1.2). Its global routes
gave setup +109.7 ps, hold +7.0 ps at FF and +21.5 ps at SS, no overflow, top registers at
314.1 to 332.0 ps and the partition pins at 116.2 to 117.7 ps at SS.

That top build went on to its detailed route at 7 threads, which ended with no violation after
49.8 minutes (11.7 GB at most). Its routed and extracted database read setup +94.1 ps at SS and
hold +5.7 ps at FF with 71 slew and capacitance violations, where release 1.1's read +94.7 ps,
+4.0 ps and 48. Its first ECO round put 77 buffers on the far loads of 50 nets, stopped once on
DRT-1231 (a pin without an access point, as in release 1.1), routed clean in its second
session and ended after 59.5 minutes with setup +93.1 ps at SS and hold +8.6 ps at FF (release
1.1's round 1: +91.2 ps and +9.8 ps). ``check_spares.py`` on the database of that round passed
every item: 600 spares and 600 tie cells, each FIRM and ``dont_touch`` with its inputs on its
tie net, every spare flop on its region's clock source (the configuration's on ``core_clk`` and
``reg_clk``), and the same greatest distances as at placement (27.4 um at most). Round 2 was
running when this record was written.

Decision
--------

Setup, utilization and the trees were near release 1.1's figures at both levels, so the
release run was started at a296160. The top's detailed route above ran beside the release run,
as a check of the routed flow with spares. Not run: a detailed route or ECO of the judged
partition, and the partition with the plan after review outside the release run, which builds
it.

Pictures and the release run's placement
----------------------------------------

``viterbi_decoder_spares_placed.png`` is the release run's placed partition (3_place.odb at
a296160), and ``hsscch_detector_spares_placed.png`` the top of the second top build above at
detailed placement, both with the spares and their tie cells in magenta (the partition by
``scripts/layout_image.py``, the top by the flow's ``layout_image.tcl``).

On the release run's placed partition, ``check_floorplan.py`` passed with 69.1% placed and
``scan/spares`` (20 spare flops, none on a chain). ``check_spares.py`` on the same database gave
these greatest distances to the nearest spare of each kind: decoder control 14.2 um, traceback
20.1 um, fetch unit 9.0 um and job intake 8.0 um, each spare flop on its region's clock. Its
cells item failed, as it must before the clock tree stage, on the 20 spare flops, which are not
yet ``dont_touch``.
