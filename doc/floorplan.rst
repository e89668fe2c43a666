Viterbi decoder floorplan
=========================

The ``viterbi_decoder`` partition is hardened once and placed three times at the top, in a row
along the south edge of the die. Its two survivor RAMs (fakeram7_64x256) stand in one column at
the south-east corner with their pins facing the logic, the path metric array and its shuffle
network fill the rest of the core, and every signal port is on the north edge, where the top's
band of banks, crossbar and scheduler runs. This document derives the outline, the keep-outs,
the pin order, the power grid, the clock tree and the port budgets, and gives the results of
each stage.

The flow synthesizes with OpenROAD-flow-scripts and then runs the project's own stages, each of
which writes a database under ``build/viterbi_decoder/results``:

================ =============================== ==========================================
make target      database                        stage
================ =============================== ==========================================
synth-           ``1_synth.odb``                 synthesis at SS (LVT; SLVT left to repair)
floorplan-       ``2_1_floorplan.odb``           outline, tracks, tie cells
macros-          ``2_2_macros.odb``              RAM column, halo and pin channel
pins-            ``2_3_pins.odb``                ports on the north edge
pdn-             ``2_4_pdn.odb``                 taps, end caps and the power grid
scan-            ``2_5_scan.odb``                scan flop replacement
global_place-    ``3_1_global_place.odb``        timing-driven global placement, chains
spares-          ``3_1_spares.odb``              spare cells, legalization
place-           ``3_place.odb``                 repair, detailed placement, placed timing
cts-             ``4_cts.odb``                   clock tree (``4_1_tree.odb``), then setup
                                                 and hold repair in a session of their own
global_route-    ``5_1_grt.odb``                 global route, repair on its parasitics
route-           ``5_2_route.odb``               detailed route, antenna check
eco-             ``5_3_eco.odb``                 repair on the extracted wires, five rounds
fill-            ``5_4_fill.odb``                filler and decap cells
final-           ``6_final.odb``                 DEF, netlist, SDC, SPEF, routed timing
gds-             ``6_final.gds``                 GDS streamed from the DEF
views-           ``views/``                      LEF abstract and Liberty views
================ =============================== ==========================================

Each target ends in ``-viterbi_decoder`` (for example ``make place-viterbi_decoder``). A stage
runs again only when the content of its scripts, settings, constraints or the previous stage
changes, so you restart from the stage that you edited. The flow runs on 8 threads, and
``VITERBI_CORES`` sets 1 to 8.

Outline
-------

The outline follows from the row of copies at the top and from the partition's area rule. The
three copies stand side by side in the top's core, which is 264.708 um wide, with a channel of
at least 1.08 um at each end and between neighbours, so a copy may be at most
(264.708 - 4 x 1.08) / 3 = 86.796 um wide. The width is that bound rounded down to whole pitches
of the 10.8 um M7 supply straps, 8 x 10.8 = 86.40 um (1,600 sites). Each pair of M7 straps is
centred in its pitch, so the pairs stand at the same places in R0 and MY copies.

The height is the fewest rows at which the cells and the two RAMs fill no more than 64% of the
outline (``VITERBI_START_UTILIZATION_MAX``). The cells are counted from the synthesized netlist
after the synthesis buffers are removed and each tie load is given a tie cell of its own, with
every flop at the area of its scan twin (SDFHx1 for DFFHQNx1):
7,408.8 / (0.64 x 86.40) = 133.98 um, rounded up to 497 rows of 0.27 um.

=========================================== ==================
item                                        value
=========================================== ==================
synthesized cells (buffers included)        32,098
synthesized cells without buffers           28,865
flops                                       4,428
cell area with scan flops                   4,296.6 um\ :sup:`2`
survivor RAMs, 2 x 33.25 x 46.80 um         3,112.2 um\ :sup:`2`
cells and RAMs                              7,408.8 um\ :sup:`2`
widest copy in the top's row                86.796 um
die, 1,600 sites by 497 rows                86.40 x 134.19 um, 11,594.0 um\ :sup:`2`
cells and RAMs over the die                 63.9%
core, with a 1.08 um margin all round       84.24 x 132.03 um, 11,122.2 um\ :sup:`2`
cells and RAMs over the core                66.6%
=========================================== ==================

The figures are those of the floorplan stage on the RTL of commit ac79a91, the run recorded as
split B in ``runs/viterbi_decoder_split.rst``, on which the final partition was built
(``runs/viterbi_decoder_final.rst``). The flop count comes from the synthesis statistics of the
same run. Placed, the cells, taps and RAMs fill 68.9% of the core, within the floorplan check's
70%. The partition leaves the top a band of 165.780 - 134.19 = 31.59 um over the row of
partitions, which routes with the banks in pairs (*HS-SCCH detector floorplan*, section
Partitions and banks).

The limit was 60% in the plan and was raised to 68% when the top's band overflowed at global
routing (``runs/hsscch_detector_global_route.rst``, ``runs/hsscch_detector_band.rst``). It was
then lowered to 64%, because the 68% partition placed at 73% of its core and missed setup once
routed (``runs/viterbi_decoder_split.rst``, rows L1 and V1 of *Design review*).

The floorplan stage derives the width and the height from the settings in
``flow/viterbi_decoder/config.mk`` (the top's core width, the number of copies, the channel, the
strap pitch and the limit) and from the netlist, and stops when the cells and RAMs fill more
than the limit. It writes the figures to
``build/viterbi_decoder/reports/2_1_floorplan_cells.txt``. A larger netlist makes the partition
taller, and the top's floorplan and macro stages stop when the band can no longer hold the
banks.

The RAM column reaches 96.48 um (two RAMs, each on the first row boundary that puts its pins on
M4 tracks), and its 2.16 um halo brings its top to 98.64 um. That leaves a band of 34.47 um
above the column, under the north pins, for the fetch, report and control logic, and a strip
45.6 um wide west of the column and its pin channel for the path metric store. The synthesized
logic is about 1.5 times the plan's first estimate of 2,800 um\ :sup:`2`, mostly in the path
metric store and its read and write networks (18,600 cells), so the partition is larger than
the plan's 74 x 133 um.

Survivor RAMs
-------------

The macro stage finds the two RAMs by their master, and the side of the master that carries
the signal pins by the pins' positions (all on the left M4 edge of fakeram7_64x256). It stacks
the RAMs against the east edge of the core, from the south edge up, in the orientation that
turns the pin edge west toward the logic (R0). Each RAM stands on the lowest row boundary that
puts the centres of its pins on M4 tracks, which lifts the first RAM to 2.16 um and the second
to 49.68 um. The pins are 24 nm tall and stand one track (48 nm) apart, so a pin between two
tracks can only be reached by a via at the pin itself, and with the RAMs on plain row
boundaries the detailed router stopped on ten nets at such pins (DRT-0255). The origins lie on the
site grid, and so on the manufacturing grid, and the RAMs are fixed.

The keep-outs are:

* a halo of 2.16 um all round each RAM, where the rows are cut, so that no cell is placed
  there and the pins keep their access;
* a channel of 3.24 um along the pin edge, outside the halo, held by a soft blockage. Global
  placement leaves it empty, while repair and hold buffers may use it. Each RAM input needs
  about 50 ps of hold at every corner, which takes up to five buffers an input after the clock
  tree is built.

Ports
-----

All 117 signal ports are on M5 on the north edge, spread evenly over the full width on the M5
tracks, 0.72 um apart. From west to east they are ordered by interface, and within an
interface by name and bit:

======== ===================================================================
order    ports
======== ===================================================================
1        ``job_*`` (22 ports)
2        ``fetch_*`` (32 ports)
3        ``report_*`` (52 ports)
4        ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
5        ``core_clk``, ``core_rst_n``
======== ===================================================================

No port is on the south, east or west edge. The copies are placed R0 or MY at the top, so the
order runs west to east or east to west, and the top's band reaches every port from above.

Power grid
----------

================= ============================================ =========================
layer             shape                                        role
================= ============================================ =========================
M1, M2            0.018 um rails on every row boundary         cell supply
M5                0.12 um straps, 5.4 um pitch                 also reach the RAMs' M4 pins
M6                0.288 um straps, 5.4 um pitch
M7                0.544 um straps, pairs centred in each       partition supply pins
                  10.8 um pitch of the die
================= ============================================ =========================

The M5 straps cross the RAMs, which block M1 to M4 only, and a macro grid drops vias from them
to the RAMs' M4 supply stripes. The vias between M6 and M7 are cut 78 nm apart, because the
arrays that the grid generator makes by default put the V6 cuts closer than the deck's 45 nm
spacing. The top joins the M7 pins from M8. The grid stage stops if a supply pin is left off
the grid.

Scan
----

The flow maps every register to DFFHQNx1, since DFFHQx4, which has no scan twin, is kept out of
synthesis. The scan stage then replaces each DFFHQN flop by the SDFH flop of the same drive
(keeping its name, nets and place) and joins its SE pin to ``scan_en``. No register of the
decoder has an asynchronous pin, so every flop is replaced. The clock gate keeps ``scan_en`` on
its SE pin from the RTL.

After global placement the flops are ordered row by row, alternating direction, and cut into
four chains of equal length, each fed from ``scan_in[k]`` and ending on ``scan_out[k]`` through a
buffer, in place of the tie cell of the RTL. SDFH has an inverting output, so every chain
inverts at each flop. The chain procedures are in ``flow/common/scan.tcl``, for the top level
too.

Port budgets
------------

The budgets count from the mean clock arrival at the registers, and the figures below are the
outside part, written as input and output delays. The request path (fetch register in the
decoder, edge 0, to the bank request register at the top, edge 1) and the return path (bank read
register, edge 3, to the decoder's branch-metric input register, edge 4) each take one cycle of
1,250 ps. The HS-SCCH detector specification (section Banks and access timing) gives the top
950 ps of each, for the route across the band, the per-bank arbiter or the return multiplexer
and the far register's setup, and the decoder 300 ps. The decoder spends its 300 ps, less the
40 ps of setup uncertainty, on clock to output, one port buffer and the route to the pin on the
output side, and on the pin, one buffer and the input register's enable multiplexer on the
input side. The ``job_*`` and ``report_*`` handshakes cross the same band between registers, so
they get the same split.

=========================================== =========== =========== ===============
ports                                       mode        outside     inside
=========================================== =========== =========== ===============
``job_*``, ``fetch_*``, ``report_*``        func        950 ps      300 ps
``core_rst_n``, ``scan_en``                 func        500 ps      750 ps
``scan_in[*]``, ``scan_out[*]``             func        625 ps      625 ps
``core_rst_n``                              shift       4,000 ps    6,000 ps
every other port but ``scan_en``            shift       6,000 ps    4,000 ps
=========================================== =========== =========== ===============

The reset and the scan enable reach all 4,428 registers through a buffer tree, so they keep
most of the cycle inside. In functional mode ``scan_en`` is left free, so its paths to the SE
pins and the clock gate are timed. In shift mode it is held at 1. Every minimum delay is 0.
Every port has a BUFx4_ASAP7_75t_L driver and a 10 fF load.

The constraints are in ``constraints/viterbi_decoder.func.sdc`` and
``constraints/viterbi_decoder.shift.sdc``, and ``signoff/viterbi_decoder.toml`` holds the same budgets
as limits.

Placed results
--------------

``make place-viterbi_decoder`` times the placed database at SS (0.63 V, 100 C) with the
functional constraints: scan flops and the clock gate in, 5% derates, 40 ps of setup
uncertainty and ideal clocks. Wires are estimated from placement. The table gives the run at
the 60% outline of 86.40 x 143.10 um with the RAMs on M4 tracks (``runs/viterbi_decoder_place.rst``)
and the current 64% outline, split B of ``runs/viterbi_decoder_split.rst``. The placed cell
counts and the SLVT share of split B were not recorded.

=========================================== ================== ==================
figure                                      60%, 143.10 um     64%, 134.19 um
=========================================== ================== ==================
worst setup slack                           +30.2 ps           +22.7 ps
total negative slack                        0 ps               0 ps
placed cells (taps excluded)                31,081             not recorded
placed cells without buffers                28,549             not recorded
utilization of the core (cells, taps, RAMs) 64.7%              68.9%
design area (cells and RAMs)                7,684 um\ :sup:`2`  7,663 um\ :sup:`2`
SLVT share                                  0%                 not recorded
=========================================== ================== ==================

In the 60% run the worst path is the add-compare-select loop: from a read-select register of
the path metric store, through its fanout buffers, the OR4 read multiplexer, the butterfly's
adder and comparator, and the metric store's write multiplexer, to a metric flop. The same
placement with the RAMs on plain row boundaries gave -1.9 ps, so the placer's spread from run
to run is about 30 ps here. At the 68% outline (split A) the same netlist placed at -13.0 ps.

``make check-viterbi_decoder`` holds the placed database to these targets (utilization, halo,
pin channel, RAM orientation and grid, pin sides and order, layers, scan share and chains), and
``make early-viterbi_decoder`` runs the early sign-off of the constraints and taps.

Utilization after placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placed check holds the core to 70% (cells, taps and RAMs). The clock tree, the timing
repairs and the hold buffers add cells after it. The partition of release 1.0 went from 68.9%
placed to 72.4% in its final database (``make signoff`` at 053c8f0), so its cell and RAM area
grew by 5.1%. ``make targets`` holds the final database of each level to 75%, which is the
placed limit with 7% of growth: the measured growth and two points of spread for a rebuild whose
repairs differ. A final figure above 75% means that the placed database was near its limit and
the repairs grew more than in the recorded runs, which is where the detailed router does worst
(the first route of the 68% outline, ``runs/viterbi_decoder_route.rst``). The top is held to the
same figure. Its band is far below it (33.5% in release 1.0).

Clock tree
----------

``core_clk`` enters at the middle of the north edge (43.2, 134.1 um) and drives the clock gate
and the 26 free-running registers of the wake-up logic in ``u_job_intake``. Every other register
and both survivor RAMs sit behind the gate (``u_clock_gate/u_icg``, an ICGx1 whose test enable
is ``scan_en``), on ``gated_clk``. Every flop is a scan flop, so shift mode clocks the same tree
through the gate, which ``scan_en`` holds open.

The tree has this structure:

============================ ===================================================================
part                         cells and placement
============================ ===================================================================
port to gate                 a BUFx12f at the clock pin, which drives the 66.6 um wire to the
                             gate at the middle of the core
gated tree                   a BUFx12 root after the gate and an H-tree of BUFx12 on three
                             levels (4, 16 and 64 branch buffers) over the logic west of the RAM
                             column
leaves                       about 470 SLVT leaf buffers from BUFx2 to BUFx16f, each driving 3
                             to 12 register clock pins, each sized so that its sinks lie nearest
                             the median leaf arrival at SS, with at most 40 ps of slew; a
                             register that the tree builder left on a branch net is moved to the
                             nearest leaf net first
survivor RAMs                one buffer of its own beside each RAM clock pin (25 fF in the
                             RAM's typical-only model, against about 0.6 fF for a flop), fed from
                             the branch net above the nearest leaf and sized with the leaves
wake-up registers            a free branch from the pin's buffer, balanced by delay buffers
                             against the gated leaves
============================ ===================================================================

The tree builder takes the gate as the only sink of the port's own tree and puts two BUFx12 in
series beside it, behind the unbuffered wire from the pin. The stage replaces them by the
buffer at the pin, which took the gate's output from 101.7 to 60.1 ps at SS and every sink
behind it by the same 41.6 ps. The hold repair keeps 40 ps of setup margin, so that it puts no
hold buffer on a path that the setup repair left near its margin. Every clock buffer is SLVT. Clock wires are estimated on M5, where the tree is routed, because
the platform's average wire resistance is 2.7 times that of M5, and clock nets are routed on M4
to M7. No register may hang on a branch buffer, because that puts it one stage ahead of every
other register. The RAM clock pins are taken off the net before the tree builder runs, because
it would otherwise put them on a macro tree of their own, clocked apart from the registers that
feed them.

Release 1.0 had 44.5 ps of skew at SS over the partition's sinks (``make clock-tree``) from
three causes:

- one register (``u_path_metric_store/metric[172][9]``) on a branch buffer, 17.6 ps ahead of
  every other sink;
- the RAM clock pins on ordinary leaf nets, which slowed those two leaf stages to 42 ps against
  26 to 32 ps elsewhere, so that the RAMs and the 16 registers beside them were the latest
  sinks (266.7 to 270.0 ps);
- unequal branches around the RAM column, which spread the leaf buffers' inputs by 11.5 ps in
  the estimate and 17.4 ps on the routed layout.

Each stage must reach these figures at SS, with SLVT clock buffers and the 5% late derate:

=================================== ================ ===================== ==================
figure                              clock tree stage global route          final layout
=================================== ================ ===================== ==================
skew over every sink, RAMs included 12 ps            16 ps                 20 ps
insertion, port to the latest sink  255 ps           262 ps                270 ps
worst slew on a clock pin           60 ps            60 ps                 60 ps
=================================== ================ ===================== ==================

The estimate at the clock tree stage tracked the routed layout to within 6 ps at the leaves in
release 1.0, which sets the stage figures. At FF the skew is about two thirds of that at SS.
The 270 ps of insertion, measured from the port with the constraints' driving cell, is derived
in section Clock budget of the top level. The constraints are then read again
with ``clock_tree_built`` set, so that the port budgets count from the tree's mean arrival.
Setup is repaired to a margin of 40 ps, for the routes, and cells on paths still short of it
are swapped to SLVT within 12% of all cells. Hold is then repaired with the slow and the fast
corner loaded together, to a margin of 15 ps, because timing across the hierarchy reads hold
inside a block a few ps worse than the block alone. The worst hold endpoints are RAM inputs,
which need 50 ps of hold at every corner.

Routing and finishing
---------------------

Signals are routed on M2 to M7 and the clock on M4 to M7. Global routing is followed by another
round of repair on its parasitics (setup to 40 ps, the SLVT swap, hold), an incremental route of
the nets that moved and, after legalization, a last SLVT swap that moves no cell. The detailed
router runs to its own limit (``VITERBI_ROUTE_ITERATIONS = 64``), the nets that it leaves in
violation are ripped up and routed again, and the stage fails on any violation, antenna
violation or open net that remains. The kit has no antenna rules, so the antenna check finds
nothing. Filler and decap cells then fill every gap in the rows. The final stage writes the DEF,
the netlist and the SDC, extracts the parasitics with the platform's rules and times the routed
layout at both corners. The GDS is streamed by the flow's own target from the DEF in the
results folder, where the layout's LEF paths resolve, so that the vias are kept.

Between detailed routing and fill, the ECO stage repairs the routed database in five rounds
(``VITERBI_ECO_ROUNDS``). Each round is a make step of its own (``eco_1-viterbi_decoder`` to
``eco_5-viterbi_decoder``) with its own content stamp, database (``5_3_eco_1.odb`` to
``5_3_eco_5.odb``) and reports, and runs in one openroad session on the extracted wires of the
round before. Only one session then holds memory at a time (up to 16 GB in the detailed
router), and a stopped run starts again at the round that failed. A round that finds setup and
hold at 10 ps of margin or more and no slew or capacitance miss changes nothing. Every round
first swaps cells on short paths to SLVT, then makes the changes below, and last repairs hold to
10 ps of margin:

========= ====================================================================================
round     changes
========= ====================================================================================
1, 2      ``repair_design`` and setup repair to 10 ps of margin
3, 4      a repeater half way to the far loads of each net over the slew limit, and of each net
          on a path below 10 ps whose farthest load lies beyond 35 um
5         the driver of each net within 20 ps of the slew limit (``VITERBI_ECO_SLEW_MARGIN``)
          swapped to its SLVT twin, then ``repair_design`` and setup repair as in rounds 1 and 2
========= ====================================================================================

From round 3 on, every unchanged cell is locked while the new cells are legalized. Each round
routes the touched nets again and saves the database before its own extraction, which would
drop the router's patches. A swap to a threshold-voltage twin keeps every pin in place, so round
5 normally routes nothing, and its slew margin stands whatever the earlier rounds' routes gave.
The last round fails the stage when its own timer still finds a slew or capacitance miss or a
negative slack. Every round runs at the stage's thread count (8 in ``make signoff``).
``VITERBI_ECO=0`` passes the routed database on unchanged.

The final partition (``runs/viterbi_decoder_final.rst``) routed clean after nine of the router's
passes in 1 h 58 min. Its ECO rounds 3 to 5 were run in folders of their own and adopted, and
its whole recorded sign-off run reads SIGNOFF PASS:

=============================== ==================================================
figure                          final partition, fifth ECO round
=============================== ==================================================
setup WNS at SS / TT / FF       +10.0 / +103.0 / +135.5 ps
hold WNS at FF / SS             +12.0 / +26.7 ps
slew, capacitance, fanout       no miss
router violations               0
static IR drop, worst rail      0.69%
power at TT on the workload     24.06 mW
=============================== ==================================================

Slacks at the RAM pins rest on the typical-only RAM models and are estimates. A repeat of round 3
at its pinned 7 threads on the recorded round-2 database routed clean with other router passes
and timed within 0.2 ps of the recorded round (``runs/make_signoff.rst``), so the committed flow
does not rebuild rounds 3 to 5 exactly. No ``make signoff`` from an empty build folder has been
recorded to its end.

The first full pass routed the 68% outline with the route capped at four passes and without the
ECO stage (``make gds-viterbi_decoder views-viterbi_decoder VITERBI_ECO=0``,
``runs/viterbi_decoder_route.rst``). Its routed column comes from the whole sign-off run on that
database:

=============================== ============== ============== ==============
figure                          clock tree     global route   routed
=============================== ============== ============== ==============
setup WNS at SS                 +6.0 ps        -34.5 ps       -72.3 ps
setup TNS at SS                 0              -2,396.7 ps    -36,930 ps
hold WNS at SS / FF             +34.6 / +14.1  +28.6 / +12.5  +19.9 / +11.2
hold buffers added              2,071          143            0
overflow or router violations   not routed     0              386 (76 shorts)
slew over 320 ps at SS          not checked    not checked    340 pins
placed cells                    n/a            n/a            34,072
design area (cells and RAMs)    7,951 um2      7,971 um2      7,934 um2
=============================== ============== ============== ==============

In that pass the router's violations fell from 27,903 after its first pass to 8,001, 7,332 and
419, and 1,585 of 13,526 endpoints missed setup in the add-compare-select loop. Static IR drop
was 0.73% (VSS) at 22.68 mW on the workload at TT. Rows V2 and V3 of *Design review* give the
fixes that followed.

Views for the top level
-----------------------

``make views-viterbi_decoder`` writes the LEF abstract and one Liberty view for each corner
(``viterbi_decoder_slow.lib``, ``_fast.lib``, ``_typical.lib``) to
``build/viterbi_decoder/views``. Each corner is written in an openroad session of its own,
because with several corners loaded every view gets the slow corner's clock-to-output, which
hides hold misses at the top. The constraints are the functional ones without
``set_driving_cell``, because the timing model would otherwise count the port's driver into
every arc. The views come from the final database with its extracted parasitics and its tree,
so every arc carries the insertion delay. ``VITERBI_VIEW_SOURCE=3_place`` writes early views
from the placed database instead, with ideal clocks. The final top was built on the views of the
final partition, after its fifth ECO round (``runs/hsscch_detector_final.rst``), and figures at
the top that rest on them are estimates. The abstract is 86.40 x 134.19 um and
blocks M1 to M7 over the core, so the partition is closed to the top's routing. Its VDD and VSS
pins are the eight M7 strap pairs, which the top reaches from M8.


HS-SCCH detector floorplan
==========================

The top level places the three ``viterbi_decoder`` partitions in a row along the south edge and
the eight bank RAMs (fakeram7_64x21) in four pairs along the north edge, one pair over the middle
of each quarter of the core. The top's own logic fills the band between the partitions' north
edges and the north edge of the die: the input units at the west end beside the soft-bit pins,
the crossbar and the scheduler in the middle, the register block under the register pins, and
the selector,
CRC checker and result queue at the east end beside the result pins. Every partition port is on
its north edge, so the request and return paths of the bank access run up into the band and
back without crossing a partition.

The flow synthesizes with OpenROAD-flow-scripts and then runs the project's own stages, each of
which writes a database under ``build/hsscch_detector/results``. The netlist goes to
``build/hsscch_detector/1_synth.v``:

================ =============================== ==========================================
make target      database                        stage
================ =============================== ==========================================
synth-           ``1_synth.v``                   synthesis at SS, partitions by their views
floorplan-       ``2_1_floorplan.odb``           outline, tracks, area report
macros-          ``2_2_macro_place.odb``         partitions, banks, rows and taps
pins-            ``2_3_pin_place.odb``           ports on the west, north and east edges
pdn-             ``2_4_pdn.odb``                 power grid up to M9
scan-            ``2_5_scan.odb``                scan flop replacement
global_place-    ``3_2_resized.odb``             global placement, chains, port buffers, repair
spares-          ``3_2_spares.odb``              spare cells, legalization
place-           ``3_3_detail_place.odb``        detailed placement, placed timing
cts-             ``4_1_cts.odb``                 clock trees (``4_1_cts_tree.odb``), then setup
                                                 and hold repair in a session of their own
global_route-    ``5_1_global_route.odb``        global routing, timing on the routes
route-           ``5_2_detail_route.odb``        detailed route, antenna check
eco-             ``5_3_eco.odb``                 repair on the extracted wires, four rounds
fill-            ``5_4_fill.odb``                filler and decap cells
final-           ``6_final.odb``                 DEF, netlist, SDC, SPEF, routed timing
gds-             ``6_final.gds``                 GDS merged with the partition's
views-           hand-off folder                 abstract, Liberty, netlist, SPEF, SDC
================ =============================== ==========================================

Each target ends in ``-hsscch_detector``. ``check-hsscch_detector`` holds the placed database to
the floorplan and scan targets, ``early-hsscch_detector`` runs the sign-off tool's early checks
on it, and ``image-hsscch_detector`` writes the layout picture to
``build/hsscch_detector/reports/3_3_detail_place.png``. A stage runs again only when the content
of its scripts, the constraints, the RTL or the stage before it changes. The flow runs on 4
threads, and ``HSSCCH_CORES`` sets 1 to 8. ``HSSCCH_DECODER`` names the folder of the partition's
abstract and timing views (``build/viterbi_decoder/views`` unless you set it), and
``HSSCCH_DECODER_AREA`` the partition's floorplan report, from which the floorplan stage reads
its cell and RAM area. When the default folder holds no views, as on a clean checkout, the
synthesis target first runs ``make views-viterbi_decoder``.

Outline
-------

The outline is a 1.6:1 rectangle, long side east-west, sized so that the synthesized cells of
every level, with every flop at the area of its scan twin, and all RAMs fill 56% of the die.
It was fixed at RTL freeze (commit baae1ca) from the synthesis of each level at that commit:

================================================== ===================
item                                               area
================================================== ===================
decoder cells with scan flops, 3 x 4,298.7         12,896.1 um\ :sup:`2`
survivor RAMs, 6 x 1,556.1                         9,336.6 um\ :sup:`2`
top cells with scan flops                          2,202.9 um\ :sup:`2`
bank RAMs, 8 x 5.51 x 11.20 um                     493.7 um\ :sup:`2`
all levels                                         24,929.3 um\ :sup:`2`
die at 56%                                         44,516.7 um\ :sup:`2`
================================================== ===================

A 1.6:1 rectangle of 44,516.7 um\ :sup:`2` is sqrt(44,516.7 x 1.6) = 266.883 um wide and
266.883 / 1.6 = 166.802 um tall. The die is rounded to whole sites of 0.054 um in width and
whole rows of 0.27 um in height, keeping at least the derived area:

========================================= ==================================
die width, 4,942 sites                    266.868 um
die height, 618 rows                      166.860 um
die area                                  44,529.6 um\ :sup:`2`
aspect ratio                              1.599
all levels over the die                   55.98%
core, inset 1.08 um west and east and     264.708 x 165.780 um
0.54 um south and north
========================================= ==================================

The cell areas leave out the synthesis buffers, which placement removes. The decoder's figure
is the one its floorplan stage reports, and the top's is that of the top's synthesis with the
partition's placed views (``make synth-hsscch_detector``), in which the partitions are black
boxes, so the top's 2,202.9 um\ :sup:`2` does not depend on the views. The floorplan stage reads
the partition's report, counts the top's cells and banks, writes all the figures above to
``build/hsscch_detector/reports/2_1_floorplan_area.txt``.

The outline stays as frozen. The changes after the freeze (*HS-SCCH detector*, section RTL
freeze) add top cells, so all levels now fill more than 56% of the die: 56.11% in the release
1.2 run at commit fddba20, with decoder cells of 3 x 4,296.6 um\ :sup:`2` and top cells of
2,265.5 um\ :sup:`2`. The floorplan stage reports this and goes on, and the floorplan check fails
on it. The miss is listed in ``signoff/pending``.

The outline bounds each partition. Three partitions and four channels of at least 1.08 um must
fit the core's width, and a bank of 11.20 um with its clearance must fit above them, so a
partition may be at most 86.796 um wide. The partition is 86.40 x 134.19 um (*Viterbi decoder
floorplan*, section Outline), which leaves a band of 165.780 - 134.19 = 31.59 um for the top.
The floorplan and macro stages stop when a partition is too wide for the row or too tall for
the banks.

Partitions and banks
--------------------

The macro stage finds the partitions and the banks by their masters and places them in name
order. The partitions stand on the south edge of the core with equal channels of 1.38 um
between them and at both ends, so that no two partitions abut and their edge rails never meet.
Each copy is turned R0 or MY so that its ``fetch_*`` pins, found by their positions in the
abstract, lie nearest the middle of the core. With the partition's own abstract, ``u_decoder0``
is turned MY and the other two stay R0.

The banks stand in four pairs on the highest row that fits them under the north edge of the
core, one pair centred on the middle of each quarter of the core's width. Banks 2c and 2c+1 hold
part 1 and part 2 of carrier c. The first of each pair is turned MY and the second R0, so that
the pin edges of the pair face each other across a gap of a quarter of the partition's width
less two banks (21.60 - 2 x 5.51 = 10.58 um, about 10.5 um once snapped to sites), which holds
that pair's bank registers and arbiters. Between the pairs the band keeps its whole height.
All eight banks in one row over the middle partition, as in the 68% layouts, took 13.5 um of
the 31.59 um band there, and global routing overflowed under them by 21,498 tracks
(``runs/hsscch_detector_band_b.rst``). With the banks in pairs the band routes globally without
overflow (``runs/hsscch_detector_final.rst``). The macro stage
stops if the banks would overlap the partitions.

Rows are cut 2.16 um around every macro, and rows narrower than 2.16 um are dropped, so the
channels between partitions hold no cells and every RAM pin keeps room for its routes and hold
buffers. ``cut_rows`` runs twice, because one pass leaves rows where the halos of a bank and a
partition overlap. Well taps stand every 25 um along each row.

Pins
----

Every top-level port is on the west, north or east edge, and none is on the south edge. Each group
is spread evenly over its stretch of edge, on the M4 tracks of the west and east edges and the
M5 tracks of the north edge, 0.084 um deep into the die:

========== ============================ ==================================================
edge       stretch                      ports, in order
========== ============================ ==================================================
west       the band, top quarter first  per carrier 0 to 3: ``softN_valid``, ``softN_ready``,
                                        ``softN_part``, ``softN_code[1:0]``,
                                        ``softN_data[13:0]``, from north to south
east       the band                     ``result_valid``, ``result_ready``,
                                        ``result_data[31:0]``, from north to south
north      above the first partition    ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``,
                                        from west to east
north      20 um about the middle       ``slot_strobe``, ``core_rst_n``, ``core_clk``,
                                        ``reg_clk``, ``reg_rst_n``
north      above the last partition     ``reg_req``, ``reg_write``, ``reg_ack``,
                                        ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
                                        ``reg_rdata[31:0]``
========== ============================ ==================================================

Within a bus the bits run from 0 up. ``core_clk`` enters above the banks, in the middle of the
row of partitions, so that the tree reaches the three partitions' clock pins over equal
distances. Every port that switches gets a buffer next to it in placement.

Power grid
----------

================= ============================================ ============================
layer             shape                                        role
================= ============================================ ============================
M1, M2            0.018 um rails on every row boundary         cell supply
M5                0.12 um straps, 5.4 um pitch                 top logic
M6                0.288 um straps, 5.4 um pitch                top logic, banks
M7                0.544 um straps, 10.8 um pitch               top logic
M8                1.6 um straps, 10.8 um pitch, whole core     joins the partitions' M7 pins
M9                1.6 um straps, 10.8 um pitch, whole die      supply pins
================= ============================================ ============================

The M5 to M7 straps stop 1.5 um east and west of the partitions, which keeps them out of the
channels beside the partitions and out of the outlines, whose abstracts block M1 to M7 but for
their M7 supply pins. The grid stage stops if a core strap enters a partition. The M8 straps run over the partitions and drop vias onto every M7 supply pin that
they cross. Each bank gets M5 straps 1.08 um apart over its M4 supply stripes, joined to the
core's M6 straps that cross it. The vias from M6 to M7 and from M7 to M8 are cut 78 nm apart and
those from M8 to M9 114 nm apart, because the arrays that the grid generator makes by default
break the deck's via spacing above M6. Only the M9 straps reach the die's edge and form the
supply pins. The M8 straps end at the core. The grid stage checks that every supply shape of
both nets is connected.

The static drop is limited to 3% of the supply per rail, of which the top may take 2% and each
partition 1%, because the two drops add. The analysis counts 2.5 mW for each fakeram7_64x256
(15 mW for the six) and 0.4 mW for each fakeram7_64x21 (3.2 mW for the eight), and the top is fed
on its M9 straps. The flow gives M8 and M9 the resistance of the kit's extraction rules,
which the platform leaves out. At 21.6 um the M8 and M9 straps left the top 2.46% against its
2%, so their pitch is now 10.8 um (row V4 of *Design review*). The final layouts meet both
shares, and ``make targets`` sums the two levels per rail (``make signoff`` at commit 2715c6e,
``runs/hsscch_detector_final.rst``):

=========================== ======= =========== ===========
level                       share   VDD         VSS
=========================== ======= =========== ===========
``viterbi_decoder``         1%      0.64%       0.69%
``hsscch_detector`` top     2%      1.29%       1.51%
sum                         3%      1.94%       2.20%
=========================== ======= =========== ===========

The partition's figures come from its own whole sign-off run (``runs/viterbi_decoder_final.rst``).

Scan
----

The scan stage replaces each DFFHQN flop by the SDFH flop of the same drive, with the procedures
in ``flow/common/scan.tcl``, and joins its SE pin to ``scan_en``. The first two flops of each
reset synchronizer have an asynchronous clear and no scan twin. The stage stops if any other
flop lacks one.

After a first global placement the flops are stitched by location into sixteen chains, 4 x
``DECODERS`` + 4, and the design is placed again for timing:

============== ============================== ============================================
chains         clock                          flops
============== ============================== ============================================
0 to 11        ``core_clk``                   inside the partitions, four each, in
                                              decoder order (``scan_in[4d+3:4d]``)
12 to 14       ``core_clk``                   the top's, in one snake along strips of
                                              eight rows (2.16 um), cut into three of 817
                                              or 818 flops
15             ``reg_clk``                    the top's register side, 341 flops
============== ============================== ============================================

A chain never mixes clocks, and one that would end on a synchronizer's first stage ends on the
flop before it instead. Every chain output reaches its ``scan_out`` port through an AND gate
with ``scan_en``, so the scan outputs stay low in functional mode, where the constraints time
no scan path.

The snake runs along strips because the first placement is not legal, and rows keyed by exact y
hold one flop each. Until release 1.2 the top's chains ran in y order across the whole band. In
the release 1.2 run the top's global routes took 341,930 um of wire with 1,700 tiles over, at
the gap between the first two partitions, and 163,944 um with none once the snake used strips
(``runs/make_signoff.rst``, section Release 1.2). ``make scan-flush-hsscch_detector`` shifts data through all 16 chains of the final
netlist, and ``make scan-flush-viterbi_decoder`` through the partition's four chains of 1,107
flops. Both passed in
``make signoff`` at commit 2715c6e (``runs/hsscch_detector_final.rst``).

Clocking
--------

``core_clk`` enters at the middle of the north edge (133.45, 166.82 um), exactly above the
middle partition's clock pin, and drives three kinds of sink: the clock pins of the three
partitions, the eight bank RAMs and the top's 2,455 registers in the band. ``reg_clk`` has a
tree of its own over the register block's 282 registers, balanced against nothing, since the
two clocks are asynchronous and its port budgets count from its own mean arrival.

The top's ``core_clk`` tree is a spine of placed buffers, which the clock tree stage builds by
script from the floorplan (``flow/hsscch_detector/cts.tcl``). It finds the port, the partitions'
clock pins and the bank RAMs by query, takes every sink off the port's net and places these
BUFx12f buffers:

======= ========================================= ====================================== ========================
level   buffers                                   position                               drives
======= ========================================= ====================================== ========================
1       two roots                                 the band's lowest row, under the port  two drivers each
2       four partition and band drivers           half a partition pitch either side of  a partition pin each,
                                                  the port, in the same row              or the band
3       two band taps                             beside the roots                       two band drivers each
4       four band drivers                         one pair pitch either side of the      a pair tap each
                                                  port, in the same row
5       four pair taps                            in the 10.5 um gap between a pair's    bank buffer and
                                                  RAMs                                   register group tap
6       four bank buffers                         in the same gap, north of the tap      the pair's two RAM
                                                                                         clock pins
6       four register group taps                  at the centre of their group           the group's tree
======= ========================================= ====================================== ========================

Every spine net has one driver and one load, or two loads side by side, so that the router lays
each wire as one straight run or one L of the planned length. The spine runs along the band's
lowest row (y = 137.2 um), below the bank RAMs, whose M1 to M4 obstructions turned the first
routes from the port into detours. The port's net runs 28 um straight down the band between
pairs 1 and 2. The partitions' clock pins lie at the middle of their north edges, the mirrored
copy ``u_decoder0`` (MY) included, on one line 87.82 um apart, and the port lies above the
middle one. Each partition pin is so reached at depth 2 over 43.9 um along x and 2.5 um down,
and the driver that stands where a fourth partition would be fed feeds the band. Each pair tap
is reached at depth 5 over equal wires.

The registers are split by x into four groups of equal count (614), and group n hangs on pair
tap n through a tap buffer at the group's centre. Equal counts give the tree builder trees of
equal depth: with groups by nearest pair, the group of 1,005 came out 22 ps late on the global
routes. The tree builder is given only the four group nets and ``reg_clk``
(``clock_tree_synthesis -clk_nets``), so it leaves the spine as placed, and builds each group's
tree with BUFx4, BUFx8 and BUFx12 and sink clustering. Clock wires are estimated on M5 and routed
on M4 to M7.

The partitions' insertion is read from their timing views at each corner (``min_clock_tree_path``
and ``max_clock_tree_path`` of ``core_clk``). The slow view's late-derated maximum lay within
2.4 ps of the mean arrival at a partition's sinks in release 1.0's whole-design check, so it is
the partitions' mean at SS. The stage adds BUFx4 stages ahead of both band taps, the same number
on each, while each brings the registers' mean nearer the partitions' mean less 16 ps, and sizes
the last stage (BUFx2 to BUFx6f) to the drive that lands nearest. The 16 ps are the growth of
the register trees from this stage's estimate to the global routes, measured on this floorplan.
Each pair's bank buffer gets delay stages in the same way, until its RAMs lie 10 ps ahead of the
mean of the register group on the same pair tap. The lead gives the bank RAM inputs hold and
keeps the RAMs inside the common window.

The global route stage balances the three partition pins again on its own routes, because the
router lays their equal runs on M2, M4 or M6 as congestion allows (one pin came out 12.6 ps late
on one build). Each earlier pin's driver takes the weaker drive that lands it nearest the latest
pin at SS, inside the incremental route after the repair.

Release 1.0 built the tree with the tree builder over the registers and the partitions' pins,
and hung each bank's clock buffer on the net above the leaf buffer of the bank's request
register. The wire from that net's driver to the buffer belonged to no balanced tree, so the
bank RAMs were clocked 383.0 to 450.6 ps at SS, behind wires of up to 190 ps of slew, while the
top's registers spread from 332.5 to 405.9 ps and the partitions' sinks from 327.9 to 374.8 ps.

After the tree the stage reads the constraints again with ``clock_tree_built`` set, so that
port budgets count from the tree's mean arrival, repairs setup, then hold at SS and FF together
with 10 ps of margin, and legalizes the new cells. It reports the clock arrivals at the top's
registers, each bank and each partition in ``build/hsscch_detector/reports/4_1_cts.clock.txt``.
Shift mode clocks the same tree at 10 ns. No cell of the tree changes with the mode, so its
arrivals are those of ``func``, and shift hold is repaired with the flow's scan enable left
free.

Clock budget
~~~~~~~~~~~~

Every ``core_clk`` sink of the whole design is aimed at one common mean arrival M: the
partitions' sinks, the top's registers and the bank RAMs. The port budgets at both levels count
from their own level's mean arrival, so the two means must agree, and every sink must lie
within 30 ps of M, the window that the port budgets allow a port register. That gives the 60 ps
of skew over the whole design. The add-compare-select loop allows about 20 ps of local skew
(plan, section Add-compare-select), which is the partition's own skew target. A path between
the levels shares only the root of the tree (partition 2 also shares the east branch), so the
5% derates cost it about 10% of the unshared clock path, on top of the 40 ps of setup
uncertainty. The whole design's insertion is held to 400 ps at SS, which keeps that cost to
about 40 ps, and the worst paths between the levels, the bank request and return paths, had at
least +287.6 ps of slack at SS in release 1.0 (``doc/bank_access.rst``).

The spine reaches the partitions' pins through three buffers over about 120 um of wire (60 um
from the root to a branch, 56 um from the branch to a tap, 4 um to the pin). Its arrival P is
measured on the placed spine, with the 5% late derate, at the clock tree stage, and is about
120 ps at SS. The insertion of the whole design is then about M + 15 ps, the top's sinks being
spread over about 30 ps, and it must stay 15 ps under 400 ps to leave room for the routes
(release 1.0 moved 6 ps from the estimate to the routed layout) and for the top's deeper IR drop,
which static timing does not see (1.5% at the top against 0.7% in the partition in release 1.0,
about 10 ps on the top's clock path). So M is at most 370 ps, the partition's sinks may lie at
most 250 ps after its pin on average, and with its 20 ps of skew its latest sink at most 260 ps
after its pin. ``make clock-tree`` measures the partition alone from its port, driven by the
constraints' BUFx4, which adds about 13 ps against the top's BUFx12 tap (release 1.0: 270.0 ps
alone, 257.4 ps behind the pin in the whole design), so the partition alone is held to 270 ps. The earlier target of 360 ps assumed 40 ps of the
top's tree ahead of a partition pin, which no tree from a north-edge port to pins 32 um south
and up to 88 um aside can reach.

At each stage the top's tree must reach, at SS:

=================================== ================ ===================== ==================
figure                              clock tree stage global route          final layout
=================================== ================ ===================== ==================
P, the arrival at a partition pin   120 ps           120 ps                125 ps
mean of the top's registers         M ± 5 ps         M ± 8 ps              M ± 10 ps
every top register and bank RAM     M ± 25 ps        M ± 28 ps             M ± 30 ps
bank RAM ahead of the registers     5 to 15 ps       5 to 15 ps            5 to 15 ps
that launch into it
whole design, insertion             375 ps           380 ps                385 ps
worst slew on a clock pin           80 ps            80 ps                 80 ps
=================================== ================ ===================== ==================

At FF the same figures apply scaled by the ratio of the corners' arrivals (about 0.63), and
``make clock-tree`` judges skew and insertion at SS, TT and FF. The partition's stage figures are
those of its section Clock tree, with 270 ps of insertion on the final layout, measured alone.

The bank RAMs move from 383.0 to 450.6 ps in release 1.0 to about M - 10 ps. Paths into the banks
so lose up to about 90 ps of setup, which the request paths' +287.6 ps can give, and gain as much
hold. Paths from the top's registers into the partitions gain hold when the top's registers
move later, and paths out of the partitions into the top's registers lose it, by as much as the
two levels' means differ. Hold at FF is aimed at +10 ps or more at the bank RAM inputs and at
the partitions' ports. It is repaired at both corners in the clock tree and global route stages,
and judged on the final layouts by flat timing and by sign-off at both levels.

The worst slew on any pin of the top's tree is held to 80 ps at SS, and the partition's to
60 ps, against Liberty limits of 320 ps for cells and 227 ps for the RAM clock pins (the RAMs'
figures rest on their typical-only models and are estimates).

Scan chains never mix clocks or levels (section Scan), so no shift path crosses between
``core_clk`` and ``reg_clk`` or between a partition and the top. Hops between the top's
quarters stay inside its three ``core_clk`` chains and are timed in ``shift`` at SS and FF by
sign-off, and the flow repairs their hold with the scan enable left free. The crossing between
``reg_clk`` and ``core_clk`` is bounded by ``set_max_delay`` of one core period on each bundle,
with its reason in the constraints, and checked by sign-off's crossing check.

Clock tree targets
~~~~~~~~~~~~~~~~~~

``make clock-tree`` measures both trees on the final netlists with their extracted parasitics,
in ``func`` and ``shift`` and at SS, TT and FF, one sta session each (``scripts/clock_tree.tcl``).
Release 1.0.1's run reports SS and FF only.
It walks ``core_clk`` from the port through the buffers, the clock gates and the partitions'
clock pins, so the whole design's figures count every copy's registers and RAMs at the top's
arrival plus the copy's own. It fails when one of these targets is missed:

=========================================== ========= ==================================================
figure                                      target    reason
=========================================== ========= ==================================================
skew of the decoder's sinks, RAMs included  20 ps     the add-compare-select loop's budget
insertion delay, whole design               400 ps    the derates' cost within the 40 ps of setup
                                                      uncertainty
insertion delay of the decoder alone        270 ps    section Clock budget: 400 ps less the spine, the
                                                      margins and the top's spread, measured from
                                                      the port's BUFx4 driver
skew over all sinks of the whole design     60 ps     every sink within 30 ps of the mean
=========================================== ========= ==================================================

It also reports the slew at every pin of the tree with its margin to the Liberty limit (320 ps
for cells, 227 ps for the RAM clock pins), and the worst slew at each kind of pin: the cells
behind the partition's clock pin (in each copy at the top), buffers and inverters, clock gates,
RAM clock pins and register clock pins. It fails on any pin over the plan's bound, 60 ps in the
partition and 80 ps at the top (section Clock budget), at every corner.

Placed results
--------------

The figures below come from the top's first placement and clock tree
(``runs/hsscch_detector_place.rst``, ``runs/hsscch_detector_cts.rst``), with the banks in one row
over the middle and the placed views of the 60% partition (86.40 x 143.10 um, ideal clocks
inside the partition and wires estimated from its placement), so they are estimates. Wires at
the top are estimated from placement. Every figure is at SS with 5% derates and the
functional constraints, with the scan enable left free.

=============================================== ============================ ============================
item                                            placed                       clock tree built
=============================================== ============================ ============================
top cells (taps aside)                          17,492, 2,263 buffers        19,468, 4,197 buffers
top cell area                                   2,399.1 um\ :sup:`2`         2,580.1 um\ :sup:`2`
cells and taps over the band's rows             53.5%                        57.4%
worst setup slack, core_clk                     +112.9 ps                    +78.5 ps
total negative slack                            0 ps                         0 ps
worst hold slack, SS and FF                     not timed                    +17.5 and +8.5 ps
clock arrival at the top's registers            ideal                        189 to 236 ps, mean 205 ps
clock arrival at the banks                      ideal                        214 to 302 ps
clock arrival at the partitions' pins           ideal                        167 to 191 ps
=============================================== ============================ ============================

The worst path runs from the ``result_carrier`` register of the code selector to an entry of the
result queue, through 9 gates and 6 buffers. Hold repair added 1,549 buffers, mostly on
the scan paths between neighbouring flops and on the bank RAMs' inputs.

The request path (decoder fetch register to bank request register) and the return path (bank
read register to decoder branch-metric input register) of every decoder-bank pair have these
worst setup slacks after the tree, in ps. The part inside the partition comes from its timing
view, so the slacks are estimates:

======== ========= ========= ========= ========= ========= =========
bank     request   request   request   return    return    return
         decoder 0 decoder 1 decoder 2 decoder 0 decoder 1 decoder 2
======== ========= ========= ========= ========= ========= =========
0        +321.7    +345.2    +453.1    +676.9    +672.4    +621.2
1        +333.8    +326.1    +439.2    +601.6    +676.0    +589.7
2        +285.1    +278.8    +396.3    +585.0    +588.1    +568.6
3        +372.0    +359.8    +451.4    +564.6    +563.5    +574.0
4        +237.8    +271.7    +363.7    +570.2    +639.2    +589.3
5        +224.1    +292.9    +364.2    +580.8    +629.0    +599.7
6        +347.1    +397.8    +464.9    +562.7    +631.8    +574.5
7        +308.1    +319.9    +431.4    +572.0    +622.0    +596.0
======== ========= ========= ========= ========= ========= =========

Each stage writes the table to ``build/hsscch_detector/reports/STAGE.pairs.txt``. Note that with
ideal clocks the timer adds a partition's clock tree path to its outputs' launch, so at the
placement stage those views' 10,324 ps shows in every request slack. After the tree, with
propagated clocks, it no longer enters. With that path taken out of a copy of the views, the
placed request slacks are +240.0 to +468.1 ps and the return slacks +593.0 to +733.4 ps.

``make check-hsscch_detector`` and ``make early-hsscch_detector`` run on the placed database. The
early sign-off passes every check that it runs (lock, placement, sdc, constrained and
exceptions) and ends SIGNOFF PARTIAL, as an early run must. The floorplan check passes its
utilization, pin, layer, scan flop and keep-out items and fails three kinds of item whose rules
were written for the partition: the placed utilization counts the partitions' outlines, the
banks of each pair face each other rather than the core's centre, and the chain trace expects
four chains and stops at the partitions' scan pins and the AND gates on the scan outputs.

Routing and finishing
---------------------

In a band of 22.68 um over partitions at 60%, global routing overflowed by 120,217 tracks,
nearly all on the horizontal layers (``runs/hsscch_detector_global_route.rst``). The 31.59 um band
of the 64% partition routes with the banks in pairs. The global-route stage leaves a fifth of M2
and M3 and a tenth of M4 to M7 to the detailed router, runs 60 extra iterations (30 left four
tiles one track over in one column at x = 93 um), stops on any overflow and repairs setup and
hold on the global routes. The detailed router is stopped at 16 passes
(``HSSCCH_ROUTE_ITERATIONS``), the nets that it leaves in violation are ripped up and routed
again, and the stage fails on any violation, antenna violation or open net that remains. One
violation once held the router for nine passes of up to 6 minutes each.

The ECO stage first checks the routed top against the partition's final abstract
(``abstract_check.py``) and bars any region that only the final abstract obstructs. It then
repairs the routed database in four rounds, each on the extracted wires of the round before.
Each round is a make step of its own (``eco_1-hsscch_detector`` to ``eco_4-hsscch_detector``)
with its own content stamp, database (``5_3_eco_1.odb`` to ``5_3_eco_4.odb``), parasitics and
reports, run in one openroad session after the previous round's session has exited, so a
stopped run starts again at the round that failed. ``eco-hsscch_detector`` passes the last
round's database on as ``5_3_eco.odb`` once its wires keep out of the final abstract's
obstructions. Release 1.0.1 ran the four rounds as one step.

========= ====================================================================================
round     changes
========= ====================================================================================
1         the nets that cross the new obstructions routed again, a buffer of its own for each
          group of far loads on nets over 300 ps of slew, ``repair_design``, and setup and hold
          to 10 ps of margin
2         the same on the extracted wires of round 1
3         on each net still over the slew limit, a tie cell beside each load of a constant net,
          and elsewhere the strongest driver of its family and a repeater half way to loads
          beyond 40 um, then hold
4         as round 3 on what round 3 leaves, and each register clock pin over 60 ps of slew at
          SS moved to a nearer leaf buffer. The stage then fails on any slew or capacitance miss
          or register clock pin over 60 ps that remains.
========= ====================================================================================

``HSSCCH_ECO=0`` passes the routed database on. Fill and the final stage follow, and the GDS is
merged with the partition's. ``make views-hsscch_detector`` writes the hand-off views to
``build/handoff/hsscch_detector``: the GDS, the abstract, one Liberty view a corner, each
written in a session of its own, the netlist, the SPEF and the SDC.

The final top was built by this flow on the partition's final views at 8 threads, with round 4
run by the ECO stage's own command (``runs/hsscch_detector_final.rst``, commits b2ba662 and
2715c6e). Its detailed route was clean, and after round 4 the flow's timer read setup +95.4 ps at
SS and hold +9.6 ps at FF, with no slew or capacitance violation. Its whole sign-off run in
``make signoff`` at commit 2715c6e reads SIGNOFF PASS, with the partition by its timing views,
so the slacks are estimates. The whole-design clock tree misses its targets (section Clock tree
targets). The README gives the figures of both levels and the flat timing.

The earlier run in ``runs/hsscch_detector_route.rst``, with the banks in one row on the 68%
partition's 39.42 um band, reached zero router violations in seven passes, with +90.5 ps of
setup at SS and +12.7 and +0.3 ps of hold at SS and FF on the extracted wires.

Spare cells
===========

Both levels carry spare cells in their base layers, so that a functional change after the base
masks are frozen can be made in the metal and via layers alone. The plan is
``flow/common/spares.json``. The ``spares-`` stage of each level reads it after global
placement, ``scripts/check_spares.py`` measures the final databases against it in ``make
signoff``, and *Integration*, section Spare cells, tells the chip team how to find and use
them.

Kinds and counts
----------------

A control change of the kind that this design is likely to see (a status bit, a reset value, a
decode term, an enable) needs a few gates and at most one or two registers. The spares come in
clusters of 15 cells, each cluster the same:

=========== ======================== ======= ================================================
kind        cell                     count   use
=========== ======================== ======= ================================================
inverter    INVx1_ASAP7_75t_L        3       inversions, a buffer from two
buffer      BUFx2_ASAP7_75t_L        1       a delay or a split load
nand2       NAND2x1_ASAP7_75t_L      3       AND and OR terms, any function from several
nor2        NOR2x1_ASAP7_75t_L       2       AND and OR terms
aoi21       AOI21x1_ASAP7_75t_L      1       an enable or a clear on a held value
oai21       OAI21x1_ASAP7_75t_L      1       the same, inverted
xor2        XOR2x2_ASAP7_75t_L       1       a parity or compare term; XNOR with an inverter
mux2        AO22x1_ASAP7_75t_L       1       a 2:1 multiplexer, with an inverter on the select
flop        SDFHx1_ASAP7_75t_L       2       a register, as every register of both levels
=========== ======================== ======= ================================================

The kit has no 2:1 multiplexer cell, so the multiplexer is an AO22 whose select is inverted by
an inverter of the same cluster. Every register of both levels is an SDFH scan flop (SDFHx1 in
most places), so the spare flop is the same cell. Each spare has a TIELOx1 of its own beside it
that holds all of its inputs low, so 30 cells make a cluster.

============================ ================ ==================
                             viterbi_decoder  hsscch_detector
============================ ================ ==================
clusters                     10               40
spares                       150              600
tie cells                    150              600
spare flops                  20               80
cell area, spares and ties   25.5 um2         102.1 um2
============================ ================ ==================

Where they are placed
---------------------

The clusters go where changes are likeliest. At the top these are the code selector, the CRC
checker, the result queue, the register block and the configuration (``u_config_sync`` and
``u_config_store``), the scheduler and the four input units. In the partition they are the
decoder control, the traceback, the fetch unit and the job intake. The datapaths (the path
metric array, the ACS butterflies, the branch metrics and the banks) get none of their own.

Each unit is found by a query of the data flow. Its registers are found by name, and its
gates are the synthesized gates in the fan-in cones of their data pins (not clock, scan enable
or scan input), back to the next register, macro or port. In the partition a cone also stops
at a cell whose name places it in another unit. The top's synthesis names only registers, which
is why the query follows the wires. A cone passes through the buffers that the flow adds
(repair, hold and tree cells) without counting them, so the placed and the final database give
the same cells. Logic that feeds only a macro or an output port, and no register of a named
unit, belongs to no region.

The stage splits each unit's cells into the planned number of parts. It seeds the parts at the
farthest cells, then moves each part's centre to the point whose Manhattan distance to the
part's farthest cell is smallest, and repeats. A cluster is laid at each centre, moved 3 um
clear of any macro, and the whole level is legalized with it.

================= ============================================= ==========
level             region                                        clusters
================= ============================================= ==========
viterbi_decoder   decoder control                               3
viterbi_decoder   traceback                                     4
viterbi_decoder   fetch unit                                    2
viterbi_decoder   job intake                                    1
hsscch_detector   code selector                                 5
hsscch_detector   CRC checker                                   3
hsscch_detector   result queue                                  4
hsscch_detector   register block                                2
hsscch_detector   configuration                                 4
hsscch_detector   scheduler                                     2
hsscch_detector   input unit, each of four                      5
================= ============================================= ==========

The plan holds every cell of the named units within 35 um (Manhattan) of the nearest spare of
each kind. The input units and the code selector spread over most of the top's band, from the
soft-bit pins in the west to the banks in the east, so they need the most clusters. The
figures follow from the query on the global placement of release 1.1 (``spares.py`` and
``check_spares.py`` run on that run's placement databases at commit bf4ab09, with this plan).
The greatest distance to the nearest spare of a kind, over all kinds, was 20.1 um in the
partition (traceback, to a mux2) and 27.4 um at the top (input unit 3, to an inverter). The
margin to 35 um covers the cells that legalization and the repairs move after placement. The
35 um hold for the first gate of a kind. A cluster stocks one xor2, mux2, aoi21 and oai21, so a
change that needs several of one kind in one place takes the next ones from farther clusters.

Ties, protection and clocking
-----------------------------

Every input of a spare, and a spare flop's D, SE and SI, is on the net of its own tie cell
(``<spare>_tie_net``). A metal edit frees an input by cutting it from that net, and the tie cell
is left with whatever inputs remain. Spare outputs are left unconnected. The kit's TIEHI is not
placed, since every spare input is held low and a change that needs a constant 1 takes an
inverter on a tie net.

The stage makes every spare and tie cell FIRM after legalization. The detailed placer, the
clock tree builder and the ECO rounds then treat them as fixed. The combinational spares, every
tie cell and every tie net are ``dont_touch``, so the repairs neither resize, buffer nor remove
them. The database itself then refuses to rewire them (ODB-0372 for a pin on a ``dont_touch``
net) or to destroy them (ODB-0362), so an ECO must lift ``dont_touch`` from the spare and its
tie net before it rewires them.

A spare flop becomes ``dont_touch`` only at the end of the clock tree stage, since the tree
builder must connect its clock pin and stops on a ``dont_touch`` sink (ODB-0370). The ECO's move
of a clock pin to a nearer leaf buffer lifts and restores it. Before the tree is built, each
spare flop takes the clock net of most of its region's registers (``gated_clk`` in the
partition, ``core_clk`` in the job intake, ``reg_clk`` in the register block and ``core_clk``
elsewhere at the top). Where a second clock drives at least a fifth of the region's registers,
as ``reg_clk`` does for 169 of the configuration's 520, the second flop of each cluster takes
that clock. The tree then balances them as ordinary sinks. Their D input is a constant and their output has no load, so they start and end no
timed path, and no repair has a reason to touch them. The trees gain 20 sinks in each
partition (18 on ``gated_clk`` and 2 on the free-running branch, against 4,428 flops) and 80 at
the top (72 on ``core_clk`` and 8 on ``reg_clk``, against 2,733 registers). ``make clock-tree``
counts them among the registers in its insertion and skew figures, which is the stricter
reading, since they end no timed path. An unclocked spare flop would have
cost nothing in the tree now, but using it would hang a new load on a leaf net after the tree
is frozen, and an unclocked register fails the flow's ``check_setup``.

Scan
----

The chains are stitched in the global placement stage, before the spares exist, so no spare
flop is on a chain. The floorplan check counts the spare flops apart from the design's flops
and fails if one of them is on a chain. The chains, their lengths and the scan flush are as in
release 1.1. Scan coverage of the design's logic does not change. The spares' own faults cannot
be tested by scan, since every spare input is tied and no output is observed, and the test
flow must leave them out of the fault list. A spare flop that an ECO puts into use becomes a
register outside the chains, and the logic that it closes is then tested only through the
functional path. Stitching it in as well would change a chain's order and length.

Area
----

The partition's placed database stood at 68.9% against the placed check's 70%, and its final
database at 72.4% against 75% (section Utilization after placement). Both checks divide the
area of the cells, taps and RAMs by the core's area. The spares and their ties add 25.5 um2, or
0.23% of the partition's 11,122 um2 core, which leaves about 0.9 points at
placement and 2.4 at the final stage. A second set of the same size would still fit at
placement, but the cells that the repairs add grow with the placed density, so the plan keeps
to one. The top's band is near 33%, and its 102.1 um2 of spares move it by about 0.3 points.

The spares draw only leakage and, for the spare flops, clock power. Against the top's 2,733
registers the 80 spare flops add about 3% to the register clock load, and the partition's 20
about 0.5%. The static IR drop is judged on the release run.

The change set on paper
-----------------------

The plan was sized against two changes, worked here onto the final netlist of release 1.1. The
top's synthesis gives the same netlist again from the same RTL. The mapping onto the final
layouts of this release, with the spare taken for each gate and its distance, is in *Releases*,
section Release 1.2.

The first change makes Part-1 result bit [16] equal to 1 when the carrier's decision used the
ratio rule (two or more complete candidates). The code selector enters its MULTIPLY state only
for such a decision, and leaves it before the result is offered. Its engine returns to IDLE for
at least one cycle after each result, and a decision without the ratio rule passes from IDLE
straight to COMPARE. A flag that is set in MULTIPLY and cleared in IDLE thus carries the bit:

============================== =================================== ===========================
new logic                      spares (region)                     nets it joins
============================== =================================== ===========================
flag register                  1 flop (code selector)              its clock from the spare's
                                                                   own clock net
next flag =                    1 oai21, 1 inverter (code           the state decodes of MULTIPLY
MULTIPLY or (flag and not      selector)                           and IDLE, and the flop's QN
IDLE)
flag out                       1 inverter (code selector)          the flop's QN
bit [16] of the queue's push   1 mux2, 1 inverter (result queue)   ``take_part2``, part-2 bit
data                                                               [16] and the flag, in place
                                                                   of the AND2 that forms it
============================== =================================== ===========================

In release 1.1 the queue's push data bit [16] is one net, the output of an AND2 of the part-2
select and part-2 bit [16], which feeds all eight entries. The entries already hold bit [16],
since part-2 results use it.

The second change sets THRESHOLD's reset value to 0x20 instead of 0x18. Only two registers have
a reset: the shadow register in the register block and the queued snapshot
(``snapshot_queued``) in ``u_config_sync``, from which every snapshot sent to the core is
loaded. The held snapshot and the core's copies (snapshot capture, latest and carrier copies)
have none. Bits 3 and 4 change their reset from 1 to 0, and bit 5 from 0 to 1. The gates below
are those of release 1.1's netlist, in which the held snapshot carried the reset:

======== =========================================== ==========================================
bit      release 1.1 next state                      new next state, from spares
======== =========================================== ==========================================
3, 4     AO21: (A1 and A2) or reset                  NOR2(NAND2(A1, A2), reset), 1 nand2 and
                                                     1 nor2 each
5        OA211: (A1 or A2) and B and not reset       NAND2(OAI21(A1, A2, B), not reset),
                                                     1 oai21 and 1 nand2
======== =========================================== ==========================================

Each register thus needs 3 nand2, 2 nor2 and 1 oai21, which the register block's two clusters
and the configuration's four hold twice over. The old gates stay in place without a load. If
the nearest oai21 is taken or too far, two inverters and two nand2 of one cluster do the same.
Most two- and three-input gates can be built from one cluster's three nand2 and three
inverters, at the cost of delay; an XOR or a wider gate takes cells of a second cluster.

Checks
------

``make spares`` runs ``scripts/check_spares.py`` on both final databases. For each region it
compares the count of every kind with the plan, and checks each spare's cell, FIRM status,
supplies, tie net, load and ``dont_touch``. It traces each spare flop's clock to its source (a
port or the partition's clock gate) and fails unless that source clocks at least a fifth of the
region's registers. For every cell that the query finds in the named units, it takes the
Manhattan distance to the nearest spare of each kind and fails above 35 um. After a change that
uses spares, ``SPARES_USED`` names a file that lists them, and the check leaves them out of the
cell checks and the distances.

``make spares-fault`` writes a copy of the partition's final database without the cluster
``spare_traceback_1`` and the four clusters in the north-west corner, and with ``dont_touch``
lifted from one spare. It passes only if the check fails on the counts, on the distances of the
fetch unit and on that spare. Both targets run in ``make signoff`` as the step ``spare cells``.
