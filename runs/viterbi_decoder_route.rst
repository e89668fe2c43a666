Viterbi decoder from placement to GDS
=====================================

The partition was taken from the placed database through the clock tree, global and detailed
routing, fill and the final database to GDS, with ``make gds-viterbi_decoder`` and 8 threads.
The clock tree runs from the port through the clock gate with LVT buffers up to BUFx12, and the
RAM clock pins hang on the leaf nets of their nearest flops. Setup and hold are repaired after
the tree, with the constraints read again once the tree is built, and again on the global
routes, with the slow and fast corners loaded together and a hold margin of 15 ps.

First run: the router stopped at the RAM pins
---------------------------------------------

The first run reached global routing with no overflow and -5.4 ps of setup slack at SS, and the
detailed router then stopped in its first iteration, 70% through, on ten nets that end on RAM
pins::

    Failed to find a path between pin u_survivor_memory/g_ram\[0\].u_ram/u_ram/rd_out[0] and source aps:
    ( 309 107 3 ) (Idx) / ( 51870 1164 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_survivor_memory/read_data\[0\] in worker
      of routeBox ( 51870 0 ) ( 55860 3990 ).

The pins of fakeram7_64x256 are 24 nm tall and stand 48 nm apart, one M4 track each, along the
RAM's west edge. The RAMs stood on plain row boundaries, so their pin centres lay 24 nm (first
RAM) and 12 nm (second RAM) off the M4 tracks. Pin access found no planar access point on any of
the 1,042 RAM pins (``#macroValidPlanarAp = 0``, ``#macroValidViaAp = 1042``) and warned 521
times that no track passes through a pin's centre (DRT-0419). Reaching every pin by a via on the
pin itself left the router no path for some of them.

The macro stage now lifts each RAM to the lowest row boundary that puts its pin centres on M4
tracks, by 1.08 um for the first RAM and 0.54 um more for the second. Pin access then found a
planar access point on every RAM pin (``#macroValidPlanarAp = 1042``) and no DRT-0419 warning.
The placement, tree and global route were run again from the macro stage on.

Second run
----------

With the RAMs on the tracks the placement gave +30.2 ps at SS. The tree then put 478 BUFx8
leaf buffers under the gate, 4 to 5 levels deep, with about 340 ps of insertion delay to the
metric flops at SS. The repair after the tree inserted 1,643 hold buffers, whose worst
endpoints were RAM inputs (``addr_in``, ``wd_in``), and brought hold to +33.1 ps at SS and
+13.0 ps at FF. Global routing found no overflow on any layer (M3 62.5% used, M2 57.9%), and the
repair on its parasitics recovered setup from -40.1 ps to -8.5 ps with 26 buffers and six
cells swapped to SLVT, and added 88 hold buffers::

    M2              227892        131841           57.85%             0 /  0 /  0
    M3              319358        199574           62.49%             0 /  0 /  0
    M4              244013        123349           50.55%             0 /  0 /  0
    Total          1462275        635764           43.48%             0 /  0 /  0
    slow setup WNS -8.5 ps TNS -92.6 ps hold WNS 37.6 ps TNS 0.0 ps
    fast setup WNS 111.0 ps TNS 0.0 ps hold WNS 11.7 ps TNS 0.0 ps

The worst path at global route is still the add-compare-select loop. Its start, a read-select
flop (SDFHx1) of the path metric store, drives 22 fF at 277 ps of slew to its first fanout
buffer, and a butterfly's select (OA22x2, fanout 16) reaches the write multiplexers at 133 ps.
With -8.5 ps against an expected gain of 20 to 45 ps from the extracted wires, the run went on
to detailed routing unchanged.

The detailed route of the second run passed the point where the first one stopped and found
no unreachable pin, but it converged slowly. Each of its iterations over the whole die took 17
to 22 minutes on 8 threads::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 22638.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 5465.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 70% with 5059 violations.

The violations fell by only 7% in the third iteration, so the route would have needed many more
iterations than the time left, and it was stopped 70% through that iteration. The run ends at
global route, which is clean (no overflow). The views for the top level were written from that
database, with the tree and wires estimated from the global routes.

The sign-off run on that database then showed the likely cause. Its grid check found 10,506
supply pins on no net, all on cells added after the power grid stage (placement repair buffers,
tree buffers and hold buffers), because the placement, clock tree and global route stages never
ran ``global_connect``::

    FAIL  grid         6 of 7 items passed, 30 s
            fail pins: 10506 supply pins are on no net of their kind (global_connect ties cells
            that were added late): u_acs_array/g_butterfly[14].u_butterfly/place5092/VDD, ...

Each such pin overlaps a supply rail, where the router can count it as a short, and the violations
stalled at about the same number (5,059). The three stages now end with ``global_connect``. The
fix has not been run yet. The databases in ``build/viterbi_decoder`` predate it, and the next
``make route-viterbi_decoder`` reruns from detailed placement.

=============================== ============ ============ ============ ============ ============
figure                          run 1 CTS    run 1 global run 2 CTS    run 2 global run 2 detailed
=============================== ============ ============ ============ ============ ============
stage reached                   clock tree   global route clock tree   global route stopped
setup WNS at SS                 +5.0 ps      -5.4 ps      +1.8 ps      -8.5 ps      not timed
setup TNS at SS                 0 ps         -41.4 ps     0 ps         -92.6 ps     not timed
hold WNS at SS / FF             +31.0/+13.3  +30.6/+10.8  +33.1/+13.0  +37.6/+11.7  not timed
setup WNS at FF                 +125.2 ps    +120.4 ps    +116.0 ps    +111.0 ps    not timed
overflow                        not routed   0            not routed   0            0
DRC count                       not routed   not routed   not routed   not routed   5,059 at stop
design area (um2)               7,959        7,967        7,958        7,967        7,967
=============================== ============ ============ ============ ============ ============

Run 1 stopped in detailed routing (DRT-0255), so its global route is its furthest stage.

Sign-off on the global-routed database
--------------------------------------

``signoff run signoff/viterbi_decoder.toml -D stage=5_1_grt --out
build/signoff/full_viterbi_decoder`` ran whole in 12 minutes and ended::

    SIGNOFF FAIL viterbi_decoder (not signed off): 12 passed; failed: gatesim, grid, routing,
    power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
    exceptions, record

lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement and
macros passed. Every timing group, power and ir stopped at the extraction (no routed net),
routing found all 33,969 signal nets open and no routed net, and drc and lvs found no GDS, all
because the database has no detailed routes. grid found the 10,506 unconnected supply pins
described above. record has no row in ``runs/signoff.csv`` yet. gatesim failed 4 of 14 items,
the reset test with seeds 3 and 4 on both the synthesized and the final netlist, from every
start state::

    fail synth/test=reset,seed=3: ... ERROR at cycle 845: report_valid high during reset
    fail synth/test=reset,seed=4: ... ERROR at cycle 1379: report_valid high during reset

The bench passes on the RTL, so ``report_valid`` rises during a reset only in the gate-level
runs, which start from random or all-ones register values. This is a matter for the RTL or
the bench, not the layout.

Third run: the partition at 68%
-------------------------------

The partition was built again at 86.40 x 126.36 um (67.9% at the floorplan, *Floorplan*, section
Outline), so that the top's band routes, with ``global_connect`` at the end of
every stage. The synthesized netlist is the same as before.

The placement met timing with less margin (+4.4 ps, 73.1% of the core), and the tree with its
hold repair (2,071 hold buffers) ended at +6.0 ps at SS, hold +34.6 ps at SS and +14.1 ps at
FF. Global routing had no overflow, with M2 to M7 between 15% and 65% used. On the global
routes setup fell to -131.1 ps at SS (TNS -119,566.9 ps), against -40.1 ps at 60%, because the denser
core puts more of each net on M2 and M3. The repair on those routes brought it to +0.6 ps, and
after the incremental route of the repaired nets it read -34.5 ps (TNS -2,396.7 ps), with hold at
+28.6 ps at SS and +12.5 ps at FF::

    [INFO GRT-0096] Final congestion report:
    M2              188746        116547           61.75%             0 /  0 /  0
    M3              268080        174573           65.12%             0 /  0 /  0
    M4              206053        111963           54.34%             0 /  0 /  0

The detailed router started from 27,903 violations after its first iteration (22,638 at 60%),
and each iteration took about 27 minutes on 8 threads::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 27903.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 8001.

At that rate the router could not finish within the time left for this pass, and it keeps its
database only at its end. The route was therefore started again with three iterations
(``VITERBI_ROUTE_ITERATIONS = 3``), and the repair on the routed database was left out
(``VITERBI_ECO=0``), because its own detailed route would take as long again on a database with
thousands of violations. The routed database keeps the violations that remain after the third
iteration, and the final database, the GDS and the views come from it.

What failed or went unchecked
-----------------------------

* Detailed routing did not finish, so fill, the final database, the extraction, the GDS and the
  routed views were not made, and no routed timing, DRC or LVS figure exists.
* That the unconnected supply pins stalled the router is inferred from the counts, and not yet
  shown by a routed run with the fix.
* Timing above is OpenROAD's own, with both corners in one session and wires estimated from
  placement or global routes. It was not checked against sign-off's extraction.
* The sign-off run on the global-routed database (``-D stage=5_1_grt``) judges the function and
  logic checks on real files, while its layout, parasitic and deck checks cannot pass on a
  database without detailed routes.
* The global-route picture was not made, since the layout pictures show routed wires only from
  a routed DEF.

Fourth run: 68% with the loop fixes, uncapped
---------------------------------------------

The 68% partition of ``viterbi_decoder_split.rst`` (split A, flow of commit b816dc7 with
``VITERBI_START_UTILIZATION_MAX=0.68 PLACE_DENSITY=0.70``, 7 threads) went on from its global
routes, where setup stood at -31.4 ps at SS (TNS -0.91 ns) after the SLVT swap that follows
legalization, to detailed routing without a cap. The route stage now ends with a check of the
router's report, which fails on any violation or short. Run on the report of the third run's
capped route it failed as it should::

    router report 5_2_route_drc.rpt: 419 violations, 83 of them shorts
    Error: check_old.tcl, 2 the route has 419 violations (83 shorts)

The router converged slowly, as in every run at this size, stalled on seven violations for two
passes and then cleared them, ending clean after fourteen passes and 2 hours 12 minutes::

    Number of violations = 35303, 13596, 12719, 1638, 301, 157, 69, 32, 13, 13, 9, 7, 7, 0

The first three passes took about 25 minutes each. The last seven were two shorts of signal nets
to VDD on M3, at (23.13, 47.23) and (28.53, 90.43) um, and a cluster of end-of-line, cut-spacing
and short violations of five nets of the path metric store around (66, 107) um. Because the
router can stall like this for dozens of passes, the route stage now also rips up the signal nets
that it leaves in violation and routes them again on fresh guides, up to three rounds, before it
saves and checks the route (``reroute_violations`` in ``flow/common/route_check.tcl``, added after
this run had started). That step was tried on the third run's capped database (226 nets in
violation): the incremental global route and the router ran, and it was stopped in its first
router pass, so its outcome is not known.

On the extracted wires the routed partition missed setup at SS by 64.6 ps (TNS -12.84 ns), with
hold at +30.9 ps at SS and +11.6 ps at FF, and 317 slew and capacitance misses. The ECO stage
first swapped 875 cells to SLVT, which gained only 6.4 ps (8.7% SLVT after it): the worst paths
were then held by cells without an SLVT twin, the scan flops among them::

    before: WNS -64.6 ps, SLVT 2155 of 35986 cells (5.99%), budget 4318 (12.0%)
    round 1: 1229 paths below 10.0 ps, 875 cells swapped, WNS now -58.1 ps
    after: WNS -58.2 ps, SLVT 3118 of 35986 cells (8.66%)

It then repaired slew, capacitance, setup and hold, reaching +10.1 ps on the extracted wires of
the unchanged nets (62 cells resized, 23 of them up and 39 to another threshold voltage, and 39
buffers against 55 slew misses), and released 371 nets for routing again. Their reroute started
from the whole partition's state and stalled like the main route::

    Number of violations = 8924, 1816, 1063, 219, 128, 45, 17, 7, 7

It had not ended when this record was written, so the partition has no repaired database, final
database or GDS from this run. The ECO stages of both levels now end, like the route stage, with
the rip-up of the nets left in violation before their check.

The 64% split, which the flow now builds by default, was routed for two passes only (29,756
and 10,522 violations) before the top ruled out its band with the banks in the middle.
