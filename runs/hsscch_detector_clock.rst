Top clock spine
===============

The top's ``core_clk`` tree was rebuilt from the clock plan (*Floorplan*, sections Clocking and
Clock budget) in a folder of its own, on the top's placed database and the partition's final
views of release 1.0, which ``make signoff`` built at commit 053c8f0. Every stamp from synthesis
to detailed placement was skipped on its content, so only ``make cts-hsscch_detector`` and
``make global_route-hsscch_detector`` ran, at 3 threads. No detailed route was run, so every
figure here is an estimate: the partitions' sinks are taken as the pin arrival plus release
1.0's offsets behind the pin (212.5 to 257.4 ps at SS), the wires are placement estimates at the
clock tree stage and global-route parasitics at global route, and the RAMs have typical-only
models.

Release 1.0's tree
------------------

At the same stages, release 1.0's tree put the bank RAMs 30 to 40 ps behind the registers, and
the global routes spread it further. Its final ``make clock-tree`` read 450.6 ps of insertion and
122.7 ps of skew at SS, with 189.8 ps of slew at the input of ``bank_clock_buffer7``.

Tries
-----

The first spine (try 2) had a root under the port driving two branch buffers with two taps
each. On the placement estimate it met the targets (53.7 ps of skew, 380.5 ps insertion), but on
the global routes the partition pins spread over 124.4 to 154.1 ps: the root's net took 150 um
of guides for 118 um of span, and the west branch reached ``u_decoder1``'s tap over M4 with 84 ps
of slew. Giving every spine net one load (try 3) brought the pins within 0.9 ps on the estimate
and 35 ps apart on the global routes, because ``clock_root_west`` left the port at y = 164.7 um
and detoured round the bank RAMs' M1 to M4 obstructions (120 um for 71 um of span).

Try 5 moved the whole spine into the band's lowest row, below the RAMs, where each net to a
partition pin became a straight M4 run of 44 to 45 um, and split the registers into four groups
of equal count. With groups by nearest pair, the 1,005-register group had come out 22 ps late on
the global routes. The register trees then grew 16.4 ps from the estimate to the global routes
while the spine did not move, so try 6 aimed the registers 16 ps ahead::

    hsscch_detector: register groups at 317.0, 311.4, 314.9, 316.7 ps under the pair taps, partitions' sinks at 344.0 ps
    hsscch_detector: 1 delay stages on the band branches, 0 on the partition taps; registers at 332.1, 326.5, 330.0, 331.8 ps, partitions' sinks at 344.0 ps
    hsscch_detector: bank pair 0 on 3 delay stages, -0.8 ps from its target

On try 6's global routes ``u_decoder1``'s pin came 12.6 ps late: the router put 15 um of its
46 um run on M2, where try 5's routes had been plain M4. Try 7 ran the same script again and
printed every line the same, so the stages repeat at 3 threads. Try 8 added the balance of the
partition pins to the global route stage, which gave the two early drivers weaker cells::

    hsscch_detector: u_decoder0/core_clk driven by clock_spine_west0 (BUFx10_ASAP7_75t_L), 1.7 ps ahead of the latest clock pin
    hsscch_detector: u_decoder2/core_clk driven by clock_spine_east0 (BUFx8_ASAP7_75t_L), 1.6 ps ahead of the latest clock pin

Two more tries stopped on script errors, and one because the script was edited while it ran.

Results
-------

========================================= =============== =============== =============== ===============
figure, ps                                release 1.0     release 1.0     try 8           try 8
                                          clock tree      global route    clock tree      global route
========================================= =============== =============== =============== ===============
top registers, SS                         329.7 to 371.6  337.5 to 410.7  323.6 to 332.8  336.0 to 348.9
bank RAMs, SS                             366.3 to 413.5  388.2 to 452.3  316.9 to 320.5  325.8 to 328.6
partition pins, SS                        113.6 to 123.9  118.4 to 127.1  99.9 to 100.6   108.3 to 108.7
partitions' sinks, SS                     326.1 to 381.3  330.9 to 384.5  312.4 to 358.0  320.8 to 366.1
whole-design skew, SS (target 60)         87.4            121.4           45.6            45.3
whole-design insertion, SS (target 400)   413.5           452.3           358.0           366.1
whole-design skew, FF                     not measured    not measured    35.7            35.1
worst clock slew, SS / TT / FF            not measured    not measured    71.0 / - / 65.3 72.6 / 67.9 /
                                                                                          66.1
setup WNS, SS                             +143.3          +100.1          +146.5          +117.5
worst hold, FF                            +6.9            +4.4            +7.2            +9.7
hold at the bank RAM inputs, FF           not measured    not measured    +8.3            +10.0
hold at the partitions' inputs, FF        not measured    not measured    +30.9           +35.4
worst pair slack, request / return, SS    not measured    327.6 / 329.2   not measured    313.2 / 356.8
========================================= =============== =============== =============== ===============

Try 8's clock tree column is try 6's, whose clock tree stage try 7 repeated. Every top sink now
lies inside the partitions' own spread at SS, so the whole-design skew is the partition's.
``reg_clk``'s tree reached its 282 registers at 156.2 to 166.3 ps at SS. In ``shift`` (judged on
try 5's global routes) the arrivals are the same and the worst hold is +10.0 ps at FF.

Routed preview on release 1.0.1's partition views
-------------------------------------------------

The top of main (commit c44bf9c, whose top flow is release 1.1's) was built on a fresh clone,
with release 1.0.1's partition views (``build/viterbi_decoder/views`` and
``2_1_floorplan_cells.txt`` copied from that run), by ``make final-hsscch_detector
HSSCCH_CORES=8`` from synthesis, beside the release 1.1 run, 06:20 to 08:48 UTC on 2026-12-28.
It is a check of the top's flow from the clock tree to the final database, not a release: the
partition views are not release 1.1's.

========================= ========== ==============================================================
stage                     wall (min) result
========================= ========== ==============================================================
clock tree                6.5
global route              6.0
detailed route            40.3       clean
ECO round 1               28.3       before: +104.5 ps at SS, FF hold +7.7 ps, 35 slew and
                                     capacitance items; 65 buffers on 48 nets, 423 nets routed;
                                     session 1 stopped by DRT-1231 (``u_result_queue.entry[101]``
                                     SE), session 2 routed clean: +100.1 ps, FF hold +9.7 ps
ECO round 2               27.8       session 1 stopped by DRT-1231 on the same pin, session 2
                                     routed clean: +99.4 ps, FF hold +10.1 ps
ECO round 3               23.5       18 changes on 9 nets, 111 nets routed: +100.0 ps, +10.2 ps
ECO round 4               3.0        0 slew and capacitance items, no change
final                     2.6
========================= ========== ==============================================================

The retry of a round in a new session, with the nets around the named pin routed again, ran at
the top here for the first time on a real failure, twice, and routed clean each time.

``make clock-tree`` on that final database with release 1.0.1's partition netlist and
parasitics failed all six sessions before measuring anything::

    FAIL: 88 driven nets have no parasitics: clock_band_east0/Y clock_tap_pair2/A clock_band_east1/Y ...

The spine's buffers and their output nets had the same names (``spine_buffer`` in
``flow/hsscch_detector/cts.tcl``). SPEF names a net's inner nodes ``NET:N``, and where an
instance ``NET`` exists OpenSTA's reader takes the node for a pin of that instance, finds none
(``Warning 1652: ... pin clock_root_west:100 not found``) and drops the net's parasitics. Every
session that read the top's SPEF, the ECO rounds' own timing among them, so timed the spine
without its wires, and the ECO figures above are optimistic on the clock paths by that much.
Commit bf4ab09 names each spine net ``NAME_net``, as the partition's tree already names its
nets. No whole-design figure came from this preview. The release 1.1 run, which had reached the
top's first ECO round on the same fault, was stopped and started again at bf4ab09, so its top is
built again from the clock tree stage.

Release 1.1's final layouts
---------------------------

The release 1.1 run built the top from its clock tree stage at bf4ab09 on the release's own
partition views, through detailed route, four ECO rounds and the final stage
(``runs/make_signoff.rst``, section Release 1.1). Its ``make clock-tree`` read both levels'
final netlists and SPEF and passed all twelve sessions; at SS in ``func`` (excerpt)::

    group                             sinks  first ps   last ps   mean ps   skew ps
    banks                                 8     313.3     320.5     317.3       7.1
    top registers                      2455     324.1     340.4     333.1      16.3
    u_decoder0 gated registers         4402     315.2     332.9     324.8      17.7
    u_decoder1 gated registers         4402     315.7     333.4     325.3      17.7
    u_decoder2 gated registers         4402     324.0     341.7     333.6      17.7
    all sinks                         15753     313.3     341.7     328.7      28.4
    difference of the means                5.2 ps (top registers 333.1, partitions' sinks 327.9)

    decoder      top leaf driver              arrival ps     driver to sinks ps
    u_decoder0   clock_spine_west0/Y               100.5      214.7 to   232.5
    u_decoder1   clock_spine_west1/Y               101.3      214.4 to   232.2
    u_decoder2   clock_spine_east0/Y               107.9      216.1 to   233.8

    kind of pin                pins  worst ps  at
    partition clock pin           6      45.8  u_decoder2/clkbuf_port/A
    buffers and inverters      5509      65.1  clock_banks0/Y
    clock gates                   6      33.2  u_decoder2/u_clock_gate/u_icg/CLK
    RAM clock pins               14      52.9  g_bank[1].u_soft_bank.u_bank_ram.u_ram/clk
    register clock pins       15739      44.1  u_decoder1/u_path_metric_store/metric[100][11]$_DFF_P_/CLK

Against the global-route estimate of the same run (registers 320.1 to 336.2 ps, banks 312.0 to
323.6 ps), the routed top moved the registers by 4 ps and the banks by 1 to 3 ps.
``u_decoder2``'s pin is 6.6 to 7.4 ps later than the other two, which the spine's east branch
carries from the global routes (119.2 against 117.6 ps there); it stays within the skew target.
The worst clock slew, 65.1 ps at the spine buffers that drive the bank pairs, is within the
plan's 80 ps. This closes the items of the list below for release 1.1's layouts, except the
bank RAMs' exclusion from the ECO's far-sink move, which changed nothing in this run (0 register
clock pins over 60 ps in round 4).

Not checked
-----------

- No detailed route, repair, final database or ``make clock-tree``. The figures rest on release
  1.0's partition views and offsets, and the new partition's tree changes them.
- The router may lay the spine's runs differently again in detailed routing. The pins were
  balanced at SS only (5.1 ps apart at FF), and the band and pair taps are not balanced again.
- The worst bank RAM clock pin has 58.8 ps of slew at SS. The top's ECO round 4 moves a register
  clock pin over 60 ps at SS to a nearby leaf buffer and does not leave the RAMs out.
- The 16 ps of register growth is this floorplan's.
- The judging sessions used a script outside the repository, with one corner loaded at a time.
