Viterbi decoder placed in the top's outline
===========================================

The partition was placed again on the outline that the top's row of three copies allows,
86.40 x 143.10 um, in place of 89.64 x 150.66 um. The floorplan stage now derives the width
from the top's core width (264.708 um), the three copies and their 1.08 um channels, rounded
down to whole 10.8 um pitches of the M7 supply straps, and the height from the fewest rows at
which the cells, with scan flops, and the two RAMs fill no more than 60% of the outline. The
M7 strap pairs are centred in each pitch, so R0 and MY copies have their supply pins in the
same places. The run is ``make place-viterbi_decoder`` with 8 threads, on the RTL of the
previous run. This run and the one with the RAMs on tracks (below) were made before commit
41a68a7, which records them with their flow changes.

The floorplan report reads::

    cell area with scan flops: 4298.7 um2
    macro area: 3112.2 um2
    widest outline for 3 copies in 264.708 um: 86.796 um
    die: 86.40 x 143.10 um (1600 sites, 530 rows), 12363.8 um2
    core: 84.24 x 140.94 um
    starting utilization of the outline: 59.9%

The smaller core holds the same logic at 62.4% instead of 57.0% at the start. Placed timing at
SS lost 26 ps, all on the add-compare-select loop, which was already the worst path. It runs
from a read-select register of the path metric store through three fanout buffers (190 ps),
the OR4 read multiplexer, the butterfly's adder and comparator and the write multiplexer to a
metric flop, 1,188 ps against 1,186 ps required::

    ^ u_path_metric_store/read_b[9]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   104.7
    ^ u_path_metric_store/place5763/Y (BUFx6f_ASAP7_75t_L)               293.1
    v u_path_metric_store/_15828_/Y (OR4x1_ASAP7_75t_L)                  487.0
    v u_acs_array/g_butterfly[1].u_butterfly/_886_/Y (OAI22x1_ASAP7_75t_L) 1105.1
    v u_path_metric_store/metric[241][8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1187.8
                                                                         -1.9   slack (VIOLATED)

The miss of 1.9 ps is well inside the target of -62 ps for placed timing, and the repair after
the clock tree closed it (+5.0 ps at SS), so no change was made for it. The placement was then
run again after the RAMs were lifted onto M4 track boundaries for the detailed router (see the
routing record). That run placed the same logic at +30.2 ps, which shows how much of the
difference is the placer's spread from run to run rather than the outline.

===================================== ============== ============== ==============
figure                                old outline    new outline    RAMs on tracks
===================================== ============== ============== ==============
die (um)                              89.64 x 150.66 86.40 x 143.10 86.40 x 143.10
stage reached                         placement      placement      placement
worst setup slack at SS               +24.0 ps       -1.9 ps        +30.2 ps
total negative slack at SS            0 ps           -3.4 ps        0 ps
hold slack                            not timed      not timed      not timed
overflow                              not routed     not routed     not routed
DRC count                             not routed     not routed     not routed
placed cells (taps excluded)          30,804         31,116         31,081
cells and RAMs over the outline       54.9%          59.9%          59.9%
utilization of the core               59.0%          64.7%          64.7%
design area (cells and RAMs, um2)     not recorded   7,687          7,684
===================================== ============== ============== ==============

``make check-viterbi_decoder`` passed every item on both new databases (utilization 64.7% of
the core against 70%, halo, pin channel, RAM orientation and column, pins, scan chains of 1,083
flops each, layers). The early sign-off on the first of them ended SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing. Hold, clock trees and routing are not
judged at this stage. The picture shows the placed partition with its RAM column on the east
side, the pin channel west of it and the M7 strap pairs.

.. image:: viterbi_decoder_place.png
