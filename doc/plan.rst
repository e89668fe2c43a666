HS-SCCH detector
================

The detector is the HS-SCCH receiver of a handset modem that serves HSPA+ on up to four
downlink carriers. In every subframe it takes the soft bits of up to four control codes per
carrier from the despreaders, finds which code (if any) carries a message for this handset,
decodes that message and checks its UE-masked CRC. It is built in ASAP7 for an 800 MHz core
clock, with about 52,000 placed cells and 14 SRAM macros in the planned configuration of three
decoders.

This document is the specification. It describes the design and derives its sizes, budgets
and margins. What you see at the ports and registers, including every rule about subframes,
collisions and resets, is given in *Interface*. The review of this plan and the tests
that cover its findings are in *Design review*. The detailed physical design is in
*Floorplan*.

Levels and names
----------------

=========================================== ==========================================
item                                        name
=========================================== ==========================================
top level                                   ``hsscch_detector``
hardened partition (three copies)           ``viterbi_decoder``, instances ``u_decoder0``
                                            to ``u_decoder2``
decoder count parameter of the top          ``DECODERS`` (3, or 4 if the first synthesis
                                            calls for it)
modes                                       ``func``, ``shift``
clocks                                      ``core_clk`` (1.25 ns), ``reg_clk`` (5.0 ns),
                                            asynchronous; both 10 ns in ``shift``
resets (asynchronous assert, active low)    ``core_rst_n``, ``reg_rst_n``
=========================================== ==========================================

Data flow
---------

A subframe has three slots. In the first slot each carrier delivers part 1 of every code it
monitors (40 soft bits per code), in the second and third slots part 2 (80 soft bits per code).
The detector must choose the code from part 1 alone, because the data channel despreader needs
the decision before part 2 ends.

The data moves through these units, all on ``core_clk`` except the register block:

1. ``input_unit`` (one per carrier) saturates each 7-bit soft bit, removes the UE mask from
   part 1, places the soft bits at their trellis positions (punctured positions become
   erasures), and writes one 21-bit word per trellis step through an 8-word write FIFO.
2. ``soft_bank`` (two per carrier) wraps one fakeram7_64x21. The part-1 bank holds all four codes
   of its carrier (4 x 16 steps, 64 words), the part-2 bank holds the chosen code (37 steps).
3. ``scheduler`` queues every complete candidate and hands it to an idle decoder.
4. ``bank_crossbar`` carries a decoder's fetch request to the bank and the word back.
5. ``viterbi_decoder`` decodes one candidate at a time and reports the metric and the bits.
6. ``report_arbiter`` takes the reports round robin into a queue of ``DECODERS`` entries.
7. ``code_selector`` collects the part-1 reports of a carrier and decides on the code.
   ``crc_checker`` checks the part-2 report.
8. ``result_queue`` (8 entries) drives the 32-bit result port.

``register_block`` (on ``reg_clk``) holds the configuration. ``config_sync`` moves a snapshot of
it to the core domain and the counters back. ``mask_generator`` turns the H-RNTI of a snapshot
into the 40-bit part-1 mask.

Coding
------

The detector implements the HS-SCCH type 1 coding of 3GPP TS 25.212 (Multiplexing and channel
coding (FDD)). The convolutional codes are those of section 4.2.3.1, the CRC is the 16-bit CRC of
section 4.2.1.1, and the information fields, CRC attachment, rate matching and UE-specific
masking are those of section 4.6. Part 1 carries 8 bits (channelization-code set and modulation)
and is coded with 8 tail bits into 16 trellis steps. Part 2 carries 13 bits (transport-block
size, HARQ process, redundancy version, new-data indicator) and the 16-bit UE-masked CRC, which
with 8 tail bits make 37 steps. The bit positions are given once, in *Interface*.

Decoder pipeline
----------------

Branch metric
~~~~~~~~~~~~~

A soft bit that agrees in sign with the coded bit of a branch costs nothing. One that disagrees
costs its magnitude, and an erasure costs nothing. After saturation a magnitude is at most 63,
so one step costs at most 3 x 63 = 189.

Path metric width
~~~~~~~~~~~~~~~~~

The longest candidate (part 2) has 37 steps, so a path from state 0 costs at most
37 x 189 = 6,993, which is below 8,192 = 2\ :sup:`13`. Every other state starts at 8,192. A path
from a wrong start state therefore always costs more than any path from state 0 and can never
win at state 0, and no metric exceeds 8,192 + 6,993 = 15,185 < 2\ :sup:`14`. Path metrics are
14-bit unsigned, never normalized and never wrap.

The decoder also sums the magnitudes of all soft bits of the candidate (S, at most 6,993, 13
bits) and reports M = S - 2C, where C is the final metric of state 0. M is the correlation of
the soft bits with the decoded code word. Unlike C alone it grows with signal strength, so a
silent code (S = 0, M = 0) cannot beat a transmitted one. M lies between -6,993 and 6,993 and
is reported as a 16-bit signed value.

Add-compare-select and the in-place map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state s is the last 8 input bits (s[7] newest). A step takes predecessors 2j and 2j + 1 to
successors j (input 0) and j + 128 (input 1), for j = 0 to 127. One butterfly handles one j, so
a step is 128 butterflies. With 16 butterflies (32 ACS units) a step takes 8 cycles.

The 256 metrics stay in 256 x 14 flops. State s is kept at location rotl\ :sup:`t`\ (s) at step t
(rotate left by t within 8 bits). The two predecessors of a butterfly then sit at locations L
and L xor 2\ :sup:`t mod 8`, and because rotl(j) = 2j and rotl(j + 128) = 2j + 1 the successors
land in exactly those two locations at step t + 1. Each butterfly reads and writes the same two
flops, and only the selection of the 16 pairs in a cycle changes from step to step. The read and
write networks around the flops form the shuffle network.

When the two sums of an ACS are equal, the even predecessor (decision 0) wins. The reference
model uses the same rule, and the decoded bits and metrics must match it exactly.

The ACS recursion is one cycle: metric flop, read network, 14-bit add, compare, select, metric
flop. At the slow corner it gets 1,250 ps less 40 ps of setup uncertainty, less about 60 ps of
on-chip variation (5% of the remaining path) and about 20 ps of local skew inside the
decoder, which leaves about 1,130 ps.

Step register
~~~~~~~~~~~~~

The word fetched for step k + 1 arrives during step k in the branch-metric input register. At
each step boundary it moves to the step register, from which the eight branch metrics of the
step are formed, so a prefetch never changes the metrics in the middle of a step.

Survivors and traceback
~~~~~~~~~~~~~~~~~~~~~~~

A step produces 256 decisions, gathered 32 a cycle and written as one 256-bit word, because the
RAM has no write mask. A candidate of 37 steps needs 37 of the 64 words of a fakeram7_64x256.
Each decoder has two such RAMs (A and B) and alternates between them by candidate. The
traceback of one candidate starts at state 0 and reads the other RAM one word a cycle (16 or 37
cycles) while the next candidate runs, so it never adds to the candidate rate.

Cycles per candidate
~~~~~~~~~~~~~~~~~~~~

A candidate takes 8 cycles per step plus about 8 cycles of start and hand-over: 16 x 8 + 8 = 136
cycles for part 1 and 37 x 8 + 8 = 304 cycles for part 2. A decoder accepts its next job while it
traces back the current one, so candidates run back to back.

One ``clock_gate`` (ICGx1 with test enable) drives every register of a decoder except its
wake-up logic. It is open while the decoder's reset is asserted and from the acceptance of a job
until its report has been taken.

Banks and access timing
-----------------------

A part-1 bank holds 4 codes x 16 steps = 64 words of three 7-bit soft bits, which is exactly one
fakeram7_64x21. A part-2 bank holds the 37 steps of the chosen code. There are 8 banks, two per
carrier, with the bank index {carrier, part}.

A fetch goes through five register edges:

====== ============================================================ ====================
edge   register                                                     place
====== ============================================================ ====================
0      decoder fetch register (``fetch_*`` outputs)                 decoder north edge
1      bank request register, after the per-bank arbiter            beside the bank
2      the RAM samples address and enable                           bank
3      bank read register (read data and destination tag)           beside the bank
4      decoder branch-metric input register (``fetch_*`` inputs)    decoder north edge
====== ============================================================ ====================

The word is at the decoder's input register 4 cycles after the request when nobody else wants
the bank. The decoder asks for step k + 1 at the start of step k, which has 8 cycles. With three
decoders on one bank a request can wait 2 cycles, and with four decoders 3 cycles, so the word
always lands within the step.

The request path (edge 0 to 1) and the return path (edge 3 to 4) cross the partition boundary.
Both are full-cycle paths between registers. The decoder keeps 300 ps of each (clock to output
and the route to its pin on the output side, pin to register and setup on the input side) and
the top gets 950 ps (the route, the per-bank arbiter or the return multiplexer, and the setup
of the bank register). The decoder's constraints therefore put 950 ps of external delay on
every ``job_*``, ``fetch_*`` and ``report_*`` port, measured from the mean clock arrival.

Reads win over writes at a bank. The writes wait in the input unit's 8-word FIFO. One transfer
can complete up to four steps (the last part-2 transfer completes steps 33 to 36, the first one
steps 0 to 2), and ``softN_ready`` is a register, so it can only stop the transfer after the one
being accepted. The FIFO therefore keeps room for two full transfers: ready is high only if 4
words fit beyond every queued word and every word of a transfer accepted in the current cycle.
A bank is read at most three times in 8 cycles (once per decoder and step), so the FIFO drains
at least 5 words in every 8 cycles, while a carrier's 20 part-1 transfers create only 16 words.

Part-1 decision budget
----------------------

All 16 part-1 candidates can complete in the last cycles of the slot. The busiest of three
decoders then runs ceil(16 / 3) = 6 of them.

=================================================== ========
step                                                cycles
=================================================== ========
last soft bit accepted to its bank write            5
scheduler to decoder                                2
6 candidates x 136                                  816
last traceback, report and report queue             22
code selection                                      6
result queue to the port                            2
total (limit 1,024)                                 853
=================================================== ========

The margin is 171 cycles (17%). With four decoders the busiest one runs 4 candidates and the
estimate falls to 853 - 2 x 136 = 581 cycles.

The limit holds when every enabled code delivers its 20 part-1 transfers. Otherwise the decision
follows the close at the first part-2 transfer or the second strobe.

The workload run of the top-level testbench (``+test=workload``) measures each subframe from the
last part-1 soft bit accepted to the last carrier's part-1 result on the port, with
``result_ready`` held high, and prints the worst as ``FIGURE part1_decision_cycles N``. In the
top's mutant run of *Mutants and coverage* (``signoff run signoff/hsscch_detector.toml --only
design,bench,mutants``, RTL of commit ac79a91) it gives 808 cycles, for the subframe in which
the last part-1 transfers of all four carriers arrive in the same cycle. That is 45 cycles under
the estimate and 216 under the limit.

Selection
---------

For each carrier the selector takes the metric M of every enabled code whose part 1 is
complete. The rule, with the ratio threshold and the metric floor, is in *Interface*.
The floor applies whenever fewer than two candidates are complete, because the ratio test has
no runner-up then, whatever the number of enabled codes.

As an example (the silent-code case of the testbench, values from
``model/hsscch_model.py --selftest``), code 0 carries the message with 39 soft bits of magnitude
30 and one of magnitude 5 with the wrong sign, and code 1 is silent. Code 0 gets S = 1,175,
C = 5 and M = 1,165, code 1 gets M = 0, and code 0 is detected. Selection on C alone would have
chosen the silent code.

Configuration and subframes
---------------------------

Each carrier works on one configuration for a whole subframe. It takes the newest snapshot
that the core has applied when the subframe opens, and keeps it until its part-2 result is
queued, so part 1 is unmasked and part 2 checked with the same H-RNTI. Part 1 closes when every
enabled code is complete, at the carrier's first part-2 transfer, or at the second slot strobe,
so a lost transfer or an absent code never blocks a port. Part 2 closes at 40 transfers or at
the first part-1 transfer whose code the subframe's snapshot or the newest one enables, so a new
code set never leaves it open. The exact rules are in *Interface*.

Modes, resets and crossings
---------------------------

Resets
~~~~~~

Each reset goes through ``reset_sync``: two flops with asynchronous clear, then two plain flops.
The logic sees both edges of the reset synchronously, two edges after the assertion and four
edges after the release. The two flops with asynchronous clear are the only flops without scan.
Every other flop has a synchronous reset or none (pure data).

The minimum lengths follow from what a reset must clear:

* ``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles. The assertion reaches the
  logic after 2 edges, the decoders' registered reset after 3, the clock gate's latch opens on
  the next edge, and the deepest reset path inside a decoder (control state to the gate's
  enable) needs 2 more edges. That is 6 edges, and 16 covers a pulse that starts just after an
  edge with more than a factor of two to spare.
* ``reg_rst_n`` must stay low for at least 8 ``reg_clk`` cycles. The assertion reaches the logic
  after 2 edges, and the request of ``config_sync`` must then stay low long enough for the core
  side (2-flop synchronizer and a 2-cycle hold check) to see it fall. 6 ``reg_clk`` cycles are
  about 24 ``core_clk`` cycles, far more than the 4 needed.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

``config_sync`` is the only crossing. It moves the snapshot to the core and the status back with
a four-phase request and acknowledge and held data, through ``sync_cell`` (two flops). The
receiver captures the word at the rising edge of the synchronized request and applies it only if
the request is still high two cycles later. The sender loads its held word only in the cycle in
which it raises the request, once the previous handshake has closed, and its reset leaves the
word as it is. A capture that races the sender's reset therefore takes the whole old word, for
any wire delays within the 1,250 ps bound, and is either applied or discarded. This relies on the
reset lengths. After the sender's reset the request stays low for at least 18 ``core_clk``
cycles (22.5 ns) on the status side and 10 ``reg_clk`` cycles on the snapshot side before the
next word is loaded, while a capture follows the fall of the request by at most one wire delay
and three receiver cycles (16.25 ns on the register side, 5 ns on the core side). A reset of
either side returns its own half to idle, and the other half recovers when it sees the request
or acknowledge low.

A sixth ``sync_cell`` carries the core's synchronized reset to ``reg_clk``. The register side
clears its copy of the configured flag (STATUS [1]) while it sees the core in reset, because the
core sends no status then.

APPLY takes the shadow values at its write into a queued snapshot register in ``config_sync``,
which is sent once the previous transfer has closed, so writes that complete later wait for the
next APPLY. A register reset loads the reset values into it.

Scan
~~~~

The design has full scan with muxed-D flops. ``scan_en`` selects shift and is also the test
enable of every decoder clock gate, so the decoders shift with their gates open. There are
4 x ``DECODERS`` + 4 chains (16 with three decoders): four inside each decoder, three on
``core_clk`` at the top and one on ``reg_clk``. No chain mixes clocks or ends on the first stage
of a synchronizer. The RTL declares the scan ports and ties ``scan_out`` low, and the flow
stitches the chains. In ``shift`` both clocks run at 10 ns.

Clocking
--------

``core_clk`` clocks the input units, banks, crossbar, scheduler, selector, CRC checker and result
queue, and each decoder behind its clock gate. The clock pins of the eight banks are on the
top's core clock tree, and the decoders' insertion delay is balanced against the top's
registers at the partition pins. ``reg_clk`` clocks only the register block and its side of
``config_sync``.

================= ======== ======================= ====================
clock             period   setup uncertainty       hold uncertainty
================= ======== ======================= ====================
``core_clk``      1.25 ns  40 ps                   10 ps
``reg_clk``       5.0 ns   150 ps                  10 ps
both in shift     10 ns    as above                10 ps
================= ======== ======================= ====================

The setup corner is SS, 0.63 V, 100 C with 5% on-chip variation, and hold is also checked at FF.
The outside share of each port path is 625 ps for the soft-bit ports, 560 ps for the result
port, 500 ps for the slot strobe and 2.0 ns for the register port, each in and out. Every port
but ``reg_addr`` and ``result_ready`` goes straight to or from a register, so each side keeps the
rest of the cycle for one wire and one register.

Corrected size
--------------

The statement of work puts the detector at about 52,000 placed cells. With ``DECODERS`` = 3 it
synthesizes to 113,088 cells and places about 121,000 (taps and fill aside), with the same 14
SRAM macros, and that is the planned size. Every unit below carries a function of this
specification, and none was padded or cut to meet a count. The gap comes from the first estimate
of 2,800 um\ :sup:`2` of cells per decoder and 900 um\ :sup:`2` at the top. In ASAP7 the path
metric store alone, with its read network and write multiplexers around 3,584 metric flops,
maps to about 18,800 small cells, and the four input units and the result queue make the top
more than twice its estimate.

One decoder partition, from ``make synth-viterbi_decoder`` at commit ac79a91
(``build/viterbi_decoder/reports/synth_stat.txt``, which keeps the hierarchy):

=================================================== =========== =========== ===========
unit                                                instances   cells each  total
=================================================== =========== =========== ===========
``path_metric_store``, without its read selects     1           18,559      18,559
``read_select``                                     4           64          256
``acs_butterfly``                                   16          494         7,904
``branch_metric``                                   1           2,361       2,361
``survivor_memory`` (and 2 fakeram7_64x256)         1           1,150       1,150
``traceback``                                       1           1,090       1,090
``decoder_control``                                 1           371         371
``fetch_unit``                                      1           281         281
``job_intake``                                      1           116         116
``acs_array``, ``clock_gate``, top module's own     1           10          10
one decoder, of which 3,233 synthesis buffers                               32,098
=================================================== =========== =========== ===========

The top's synthesis flattens the design before mapping, so its statistics give no units. The
split below comes from ``scripts/unit_cells.tcl``, which is not part of the flow. It reads the
design that ``make synth-hsscch_detector`` elaborated
(``build/hsscch_detector/results/1_1_yosys_canonicalize.rtlil``), synthesizes it without
flattening, maps it to the same LVT libraries at SS with the same cells kept out and writes the
cells of every module to ``build/unit_cells/unit_cells.txt``. Run with ``yosys -c
scripts/unit_cells.tcl`` on the top's RTL of commit baae1ca, it gives 15,195
cells. The flow's flat netlist has 15,211 once its 1,581 buffers and 2 tie cells are left out,
so the split holds to within a few cells:

=================================================== =========== ============== ===========
unit                                                instances   cells each     total
=================================================== =========== ============== ===========
``input_unit`` with its ``mask_generator``          4           1,417 to 1,497 5,784
``soft_bank``                                       8           237            1,896
``code_selector``                                   1           1,610          1,610
``result_queue``                                    1           1,311          1,311
``config_sync`` with its five ``sync_cell``         1           1,134          1,134
``config_store``                                    1           927            927
``report_arbiter``                                  1           660            660
``register_block``                                  1           571            571
``bank_crossbar``                                   1           523            523
``crc_checker``                                     1           467            467
``scheduler``                                       1           275            275
``reset_sync``                                      2           8              16
``hsscch_detector``'s own cells                     1           21             21
top logic mapped by unit                                                       15,195
=================================================== =========== ============== ===========

The whole design:

=================================================== =========== =========== ===========
item                                                instances   cells each  total
=================================================== =========== =========== ===========
``viterbi_decoder``, synthesized (commit ac79a91)   3           32,098      96,294
top logic, synthesized (frozen RTL)                 1           16,794      16,794
all levels, synthesized                                                     113,088
``viterbi_decoder``, placed (layout of ea8af3f)     3           34,072      102,216
top logic, placed (layout of ea8af3f)               1           19,025      19,025
all levels, placed                                                          121,241
fakeram7_64x256                                     6           1           6
fakeram7_64x21                                      8           1           8
=================================================== =========== =========== ===========

The placed counts come from the whole sign-off runs of the layouts of commit ea8af3f (*First
whole sign-off runs*), whose partition synthesized to 31,894 cells. The partition of commit
ac79a91 synthesizes 204 cells more, for the read-select registers of each butterfly group, so
its layout will place a few hundred cells more than the table shows.

Floorplan and power
-------------------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle with its long side east-west, sized so that the synthesized
cells (scan flops included) and all SRAMs fill 56% of the core. It is fixed at RTL freeze from
the synthesized areas. The first estimate is:

=================================================== ================
item                                                area (um\ :sup:`2`)
=================================================== ================
decoder logic, 3 x 2,800                            8,400
top logic                                           900
survivor RAMs, 6 x 1,556                            9,336
soft-bit banks, 8 x 62                              496
total                                               19,132
outline at 56%                                      34,200
=================================================== ================

The 3,584 metric flops of one decoder alone take 1,306 um\ :sup:`2` as SDFHx1. A 1.6:1 rectangle
of 34,200 um\ :sup:`2` is about 234 x 146 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit baae1ca. Later changes need a reason from a report, a review or a
failing test, and are listed with that reason at the end of this section. The outline is fixed
from the synthesis of the frozen RTL, with the synthesis buffers left out and every flop at the
area of its scan twin:

=================================================== ===================
item                                                area (um\ :sup:`2`)
=================================================== ===================
decoder cells with scan flops, 3 x 4,298.7          12,896.1
survivor RAMs, 6 x 1,556.1                          9,336.6
top cells with scan flops                           2,202.9
soft-bit banks, 8 x 5.51 x 11.20 um                 493.7
all levels                                          24,929.3
die at 56%                                          44,516.7
=================================================== ===================

A 1.6:1 rectangle of 44,516.7 um\ :sup:`2` is sqrt(44,516.7 x 1.6) = 266.883 um wide and
166.802 um tall. On whole sites (0.054 um) and rows (0.27 um), keeping at least that area, the
die is 266.868 x 166.860 um, 44,529.6 um\ :sup:`2`, and all levels fill 55.98% of it. The
outline stays fixed after the freeze, and with the changes listed below all levels fill 56.11%
of it (release 1.2 run at fddba20), over the 56% of the statement of work.
*Floorplan* derives the partitions and the band from this outline.

Changes after the freeze:

============================================================================= ========================================================================================================
change                                                                        reason
============================================================================= ========================================================================================================
the decoder's two assertions start after the first reset (simulation only)    gate-level runs from an arbitrary start state failed them while the reset was still high
four copies of the path metric store's read-select register                   one copy fed 224 multiplexer inputs through three buffer levels, the worst path of the routed partition
``input_unit`` drops a part-1 transfer taken in the cycle after part 1 closes the registered strobe left ``softN_ready`` at 1 there, and the transfer ended the detected code's part 2
``input_unit`` closes part 2 on a part-1 transfer of the newest snapshot      a snapshot without the detected code left part 2 open, and the carrier took no subframe again
``config_sync`` clears STATUS [1] through a synchronizer of the core reset    the core sends no status while in reset, so STATUS [1] read 1 through the whole reset
``config_sync`` sends the shadow values taken at the APPLY write              a queued APPLY took the shadow values as its transfer started, with later writes in them
``config_sync`` keeps each held word through its sender's reset               the reset changed the word under a capture, and a slow request wire let the mixture be applied
``input_unit`` keeps a requested part-2 close until its result is queued     a snapshot landing during the close dropped the transfer, and the subframe gave a second part-2 result
============================================================================= ========================================================================================================

Placement
~~~~~~~~~

The three decoder partitions stand in a row along the south edge. Each is sized from its
synthesis so that cells and RAMs start at no more than 64% of its area, which gives 86.40 x
134.19 um (63.9%) and leaves the top a band of 31.59 um (*Floorplan*, section Outline). The band
to the north holds the 11.2 um banks and the top's logic. The first estimate was 60%, about
74 x 133 um at (2,800 + 2 x 1,556) / 0.6 = 9,850 um\ :sup:`2`, with a band of about 13 um for
1,400 um\ :sup:`2` of top cells and banks. The top came out at 2,700 um\ :sup:`2` with its
banks, and its band over partitions at 60% could not be routed. A limit of 68% then routed the
top but left the partition 73% full once placed, so the limit is now 64% (*Design review*,
rows L1 and V1). The outline as a whole stays at 56%.

Inside a partition the two 64x256 RAMs are stacked in one column along one side with their
pins (on the M4 edge) facing the logic, and the metric array sits beside them. The ``job``,
``fetch`` and ``report`` ports are on the partition's north edge. The copies are placed R0 or MY.

The top's band runs along the north edge: the input units at the west end beside the soft-bit
pins, the eight banks in four pairs along the north edge, one pair over each quarter of the
core, the crossbar and scheduler in the middle, the register block by the north pins, and the
selector, CRC checker and result queue at the east end beside the result pins. No pin is on the south edge.

With four decoders the same rules give an outline of about 44,700 um\ :sup:`2`
(267 x 167 um) and partitions of about 64 x 154 um. The floorplan, the scan ports and the list of
decoder-bank pairs follow ``DECODERS``.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals use M2 to M7 at both levels, and the partitions are closed to top-level routing. The
supplies use M1 and M2 rails and M5 and M6 straps in the partitions, whose supply pins are on
M7 straps. The top adds M8 and M9 over the whole die, joins the partitions' M7 pins from M8 and
is fed on its M9 straps.

The static IR drop limit is 3% per rail for the whole path. Because the drops of the two levels
add, 2% (12.6 mV at 0.63 V) is given to the top and 1% (6.3 mV) to the decoder. The SRAMs are
taken at 2.5 mW per 64x256 (15 mW for six) and 0.4 mW per 64x21 (3.2 mW for eight).

Threshold voltage
~~~~~~~~~~~~~~~~~

Cells are LVT first. SLVT is used only where timing needs it and is limited to 32% of all
cells.

Verification
------------

The reference model (``model/hsscch_model.py``) implements this specification at transfer level:
mask, unmask, depuncturing, bank words, the Viterbi decoder with the tie rule, selection, part 2,
the UE-masked CRC, result words and the subframe rules. Its self-test (``make model-check``) checks
a noiseless round trip (metric S exactly, the right bits), a CRC that passes with the right H-RNTI
and fails with another, the selection rules, one subframe through the whole model, part 2 closed
by a code of a newer snapshot, and a close that waits for a full result queue and is kept through a
later snapshot. ``make cases`` runs it and writes the bench cases into
``tests/cases/``, whose README gives the file format.

The top-level testbench compares every result word with the model and the decoder's own bench
compares every report. A unit bench of the crossbar and banks measures the access latency from
every decoder to every bank. RTL simulation has no wire delays, so ``config_sync`` also has a
bench of its own (``make crossing-delays``, Icarus) in which every wire between its clocks has a
transport delay: 600 ps on the request and acknowledge wires with 50 to 400 ps on the bits of the
words, then 1,200 ps with 50 to 1,200 ps, then 50 ps with 50 to 1,200 ps. At six phases of
``reg_clk`` against ``core_clk`` it walks core resets across the status copies and register
resets around the core's first edge out of reset and across a snapshot transfer, and fails on
any status copy or applied snapshot that is not a whole word. The runs that cover each review
finding are listed in *Design review*.
