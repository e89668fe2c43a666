Interface
=========

``hsscch_detector`` takes the soft bits of up to four control codes on each of four carrier
ports, gives its decisions on one result port and is configured through a register port on a
clock of its own. Its decoders are copies of the ``viterbi_decoder`` partition, whose ports are
given at the end. The testbenches are written from this document, and the design behind it is
described in *HS-SCCH detector*.

Top-level ports
---------------

Every output but ``scan_out`` comes from a register. Every input reaches a register through at
most its enable and reset gating, except ``reg_addr``, which reaches the read-data register
through the read multiplexer, and ``result_ready``, which reaches the result queue's registers
through the queue's shift selection. Each ``scan_out`` bit is the last flop of its chain through
an AND gate with ``scan_en``, so it is 0 whenever ``scan_en`` is low.

======================= ===== ============== ===========================================================
port                    dir   width          description
======================= ===== ============== ===========================================================
``core_clk``            in    1              core clock, 1.25 ns
``reg_clk``             in    1              register port clock, 5.0 ns, asynchronous to ``core_clk``
``core_rst_n``          in    1              core domain reset, asynchronous assert, active low
``reg_rst_n``           in    1              register domain reset, asynchronous assert, active low
``softN_valid``         in    1              carrier N (N = 0 to 3) offers a transfer
``softN_ready``         out   1              carrier N accepts a transfer
``softN_data``          in    14             two 7-bit two's complement soft bits, first in [6:0]
``softN_code``          in    2              code 0 to 3
``softN_part``          in    1              0 for part 1, 1 for part 2
``result_valid``        out   1              a result word is offered
``result_ready``        in    1              the receiver takes the word
``result_data``         out   32             result word
``slot_strobe``         in    1              high for one ``core_clk`` cycle at each slot boundary
``reg_req``             in    1              register transfer request
``reg_write``           in    1              1 for a write, 0 for a read
``reg_addr``            in    16             byte address
``reg_wdata``           in    32             write data
``reg_ack``             out   1              transfer acknowledge
``reg_rdata``           out   32             read data, valid with ``reg_ack`` of a read, else 0
``scan_en``             in    1              scan shift enable, also the decoders' clock gate test enable
``scan_in``             in    4 x DECODERS+4 scan chain inputs
``scan_out``            out   4 x DECODERS+4 scan chain outputs, tied low in the RTL and stitched by the flow
======================= ===== ============== ===========================================================

The soft-bit, result and strobe ports are on ``core_clk``, the register port on ``reg_clk``.
With ``scan_en`` low the scan inputs are ignored.

Soft-bit ports
--------------

A transfer takes place at every rising edge of ``core_clk`` at which ``softN_valid`` and
``softN_ready`` are both high. ``softN_ready`` does not depend on ``softN_valid`` in the same
cycle, and the despreader may raise or drop ``softN_valid`` at any time. ``softN_ready`` is high
in at most every second cycle, so a port takes at most one transfer every two cycles.

A soft bit is 7-bit two's complement. A positive value means that the coded bit 0 is more
likely, a negative value 1, and 0 is an erasure. The input unit turns -64 into -63, so
magnitudes are 0 to 63.

For each code a subframe has 20 part-1 transfers and 40 part-2 transfers. Transfer j of a code
and part (counted from 0) carries the received bits r\ :sub:`2j+1` in [6:0] and r\ :sub:`2j+2`
in [13:7]. All part-1 transfers of a subframe come before its part-2 transfers on each port, and
the transfers of the four codes may be interleaved in any order.

Coding and bit positions
------------------------

The coding is HS-SCCH type 1 of 3GPP TS 25.212 (Multiplexing and channel coding (FDD)). The
information fields, CRC attachment, rate matching and UE-specific masking follow section 4.6,
the convolutional codes section 4.2.3.1 and the CRC section 4.2.1.1. Bit positions below are
1-based and counted in transmission order.

Information bits
~~~~~~~~~~~~~~~~

=========== ==================================================== ===========
sequence    bits, first bit first                                count
=========== ==================================================== ===========
part 1      x\ :sub:`ccs,1..7`, x\ :sub:`ms,1`                   8
part 2      x\ :sub:`tbs,1..6`, x\ :sub:`hap,1..3`,              13 + 16
            x\ :sub:`rv,1..3`, x\ :sub:`nd,1`, then the masked
            CRC c\ :sub:`1..16`
UE identity x\ :sub:`ue,1..16` = HRNTI[15] down to HRNTI[0]      16
=========== ==================================================== ===========

Convolutional codes
~~~~~~~~~~~~~~~~~~~

Both codes have constraint length 9 and start in state 0, and 8 zero tail bits follow the
information bits. The encoder register is r[8:0] = {u, s[7:0]}, with u the new input bit, s[7]
the previous input and s[0] the oldest. Output i is the parity of r AND G\ :sub:`i` (bit 8 of
G\ :sub:`i` taps u), the outputs of one input bit follow in the order G\ :sub:`0`, G\ :sub:`1`,
G\ :sub:`2`, and the next state is {u, s[7:1]}.

=========== =============================== ======== ==============================
code        generators (octal)              steps    coded bits
=========== =============================== ======== ==============================
rate 1/3    G0 = 557, G1 = 663, G2 = 711    16 / 37  z\ :sub:`1..48` / z\ :sub:`1..111`
rate 1/2    G0 = 561, G1 = 753              24       b\ :sub:`1..48` (UE mask)
=========== =============================== ======== ==============================

Coded bit z\ :sub:`m` belongs to trellis step t = (m - 1) div 3 and field f = (m - 1) mod 3.

Rate matching
~~~~~~~~~~~~~

Part 1 removes positions 1, 2, 4, 8, 42, 45, 47 and 48 of z\ :sub:`1..48`, which leaves
r\ :sub:`1..40`. Part 2 removes positions 1 to 8, 12, 14, 15, 24, 42, 48, 54, 57, 60, 66, 69, 96,
99, 101, 102 and 104 to 111 of z\ :sub:`1..111`, which leaves r\ :sub:`1..80`. r\ :sub:`k` is the
k-th position that is not removed.

UE mask
~~~~~~~

x\ :sub:`ue,1..16` is coded with the rate 1/2 code into b\ :sub:`1..48`, and the part-1
positions are removed from it, which leaves the mask c\ :sub:`1..40`. The transmitter inverts
r\ :sub:`k` where c\ :sub:`k` = 1, so the input unit computes the unmasked soft bit as
-r\ :sub:`k` where c\ :sub:`k` = 1 and r\ :sub:`k` otherwise. Part 2 is not masked.

CRC
~~~

The CRC covers the 21 bits x\ :sub:`ccs,1..7`, x\ :sub:`ms,1`, x\ :sub:`tbs,1..6`,
x\ :sub:`hap,1..3`, x\ :sub:`rv,1..3`, x\ :sub:`nd,1`, first bit first, with the generator
D\ :sup:`16` + D\ :sup:`12` + D\ :sup:`5` + 1. As a register: crc[15:0] starts at 0, and for each
bit b the feedback is b xor crc[15], crc is shifted left by one, and 0x1021 is added (xor) when
the feedback is 1. The parity bits of the standard are p\ :sub:`k` = crc[16 - k]. The HS-SCCH
attaches them in reverse order and masks them with the UE identity:
c\ :sub:`k` = p\ :sub:`17-k` xor x\ :sub:`ue,k` = crc[k - 1] xor HRNTI[16 - k] for k = 1 to 16.
The first CRC bit after x\ :sub:`nd,1` is therefore crc[0] xor HRNTI[15]. A part-2 result passes
when the 16 decoded bits after x\ :sub:`nd,1` equal c\ :sub:`1..16` computed from the carrier's
decided part-1 bits, the decoded part-2 bits and the carrier's H-RNTI.

Bank word
~~~~~~~~~

The input unit stores one 21-bit word per trellis step: field 0 (G0) in [6:0], field 1 (G1) in
[13:7] and field 2 (G2) in [20:14], each a soft bit of -63 to 63. Removed positions hold 0. A step
is complete when every position of it that is not removed has arrived. Steps with no such
position complete together with the step before them, or for part-2 steps 0 and 1 with step 2.
One transfer completes at most four steps: the last part-2 transfer completes steps 33 to 36,
the first completes steps 0 to 2, and the last part-1 transfer completes steps 14 and 15.

The part-1 bank of carrier c holds code k, step t at address 16k + t. The part-2 bank holds step
t of the chosen code at address t.

Subframe rules
--------------

Each carrier follows these rules on its own.

Configuration
~~~~~~~~~~~~~

A carrier is idle after a reset, after its part-2 result and after a part-1 decision that
detected no code. An idle carrier looks at the newest snapshot that the core has applied. A
part-1 transfer for a code that is enabled there (``CARRIER_EN`` bit and ``CODE_EN`` bit both
set) opens a subframe, and the carrier keeps a copy of that snapshot (enables, H-RNTI, threshold
and floor) until the subframe ends. A newer snapshot waits as the core's newest one.

Unless it is dropped, a part-1 transfer that arrives before the carrier's part-2 result is queued
waits in the holding register, with ``softN_ready`` at 0, until the result is queued. It then
counts as the carrier's first part-1 transfer. Any snapshot applied between its arrival and that
moment may be the one it is judged by.

Transfers that are dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transfer below is accepted and dropped, with no other effect:

* any transfer to a carrier whose ``CARRIER_EN`` bit is 0 in the snapshot it looks at,
* a part-1 transfer for a code that is not enabled in that snapshot while the carrier is idle
  or part 1 is open (it opens no subframe),
* a part-1 transfer while part 2 is open for a code that is enabled neither in the subframe's
  snapshot nor in the newest one (it does not close part 2),
* a part-1 transfer beyond the 20th of a code while part 1 is open,
* a part-2 transfer while the carrier is idle (no decision pending, for example after a reset or
  when no code was detected),
* a part-2 transfer for any code other than the detected one, and part-2 transfers beyond the
  40th.

Part 1
~~~~~~

Part 1 closes at the first of:

a. every enabled code of the carrier has all 20 transfers,
b. the carrier's first part-2 transfer is accepted,
c. the second ``slot_strobe`` after the transfer that opened the subframe.

A candidate is complete if its 20 transfers were accepted before the close. Incomplete
candidates are left out of the selection. In case (b) the part-2 transfer is accepted into a
holding register, and after the decision it is processed like any later part-2 transfer.
``softN_ready`` can still be 1 in the cycle after the close and is 0 from then until the
carrier's part-1 decision. A part-1 transfer accepted at the end of that cycle is dropped, and a
part-2 transfer accepted there is held and processed after the decision as in case (b). A
transfer accepted in the same cycle as a ``slot_strobe`` counts as earlier than that strobe.
Strobes may be any number of cycles apart, and each cycle in which ``slot_strobe`` is high counts
as one strobe.

Part 2
~~~~~~

After a detection the 40 part-2 transfers of the detected code are stored (37 steps). When the
40th has arrived, part 2 is decoded, the CRC is checked with the subframe's H-RNTI, the part-2
result is queued and the carrier becomes idle.

If a part-1 transfer arrives while the carrier still waits for part-2 transfers, and its code
is enabled in the subframe's snapshot or in the newest snapshot that the core has applied
(``CARRIER_EN`` bit and ``CODE_EN`` bit both set there), part 2 closes first. The close is
decided when the transfer reaches the carrier, and a snapshot applied after that does not undo
it. A part-2 result
with crc_ok = 0 and incomplete = 1 is queued and the count is cleared. The transfer is then
treated as the first part-1 transfer of a new subframe with the newest snapshot, which drops it
if that snapshot does not enable its code.

Selection
---------

Each candidate is reported with M = S - 2C (see `Decoder report`_). Over the complete candidates
of the carrier, best is the largest M (the lower code wins a tie) and runner-up the second
largest. THRESHOLD is unsigned Q4.4 and FLOOR unsigned, and all comparisons are signed.

========================== ==========================================================
complete candidates        a code is detected when
========================== ==========================================================
two or more                best > 0 and 16 x best >= THRESHOLD x max(runner-up, 0)
exactly one                best >= FLOOR
none                       never
========================== ==========================================================

Result port
-----------

A word leaves at every rising edge of ``core_clk`` at which ``result_valid`` and
``result_ready`` are both high. While ``result_valid`` is high and ``result_ready`` low, the word
stays unchanged. Each carrier produces one part-1 result per subframe and, after a detection,
one part-2 result.

Part-1 result
~~~~~~~~~~~~~

======== ======================================================================================
bits     content
======== ======================================================================================
[31:30]  2'b01
[29:28]  carrier
[27]     detected
[26:25]  detected code, 0 if none
[24:17]  decoded x\ :sub:`ccs,1..7`, x\ :sub:`ms,1` with x\ :sub:`ccs,1` in bit 24, 0 if none
[16]     0
[15:0]   best M (signed), 0 if no candidate is complete
======== ======================================================================================

Part-2 result
~~~~~~~~~~~~~

======== ======================================================================================
bits     content
======== ======================================================================================
[31:30]  2'b10
[29:28]  carrier
[27]     crc_ok
[26:25]  code
[24:12]  decoded x\ :sub:`tbs,1..6`, x\ :sub:`hap,1..3`, x\ :sub:`rv,1..3`, x\ :sub:`nd,1` with
         x\ :sub:`tbs,1` in bit 24, also when the CRC fails, 0 when incomplete
[11]     incomplete (part 2 closed early, crc_ok is then 0)
[10:0]   0
======== ======================================================================================

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all of
them until it samples ``reg_ack`` high. The block raises ``reg_ack`` for exactly one ``reg_clk``
cycle, one cycle after it first samples ``reg_req`` high (ack(t + 1) = req(t) and not ack(t)).
A transfer completes in the cycle where ``reg_req`` and ``reg_ack`` are both high, and for a read
``reg_rdata`` is valid in that cycle and 0 otherwise. The host may keep ``reg_req`` high for a
back-to-back transfer, one every two cycles. Addresses are byte addresses of 32-bit words and
bits [1:0] are ignored. Unmapped addresses read 0 and ignore writes, and bits outside the listed
fields read 0.

======= ================ ======== ================================================= ==========
address name             access   fields                                            reset
======= ================ ======== ================================================= ==========
0x0000  ID               RO       32'h5343_4431
0x0004  CARRIER_EN       RW       [3:0] carrier enables                             0
0x0008  CODE_EN          RW       [15:0], bit 4c + k enables code k of carrier c    0
0x000C  HRNTI            RW       [15:0] H-RNTI, x\ :sub:`ue,1` in bit 15           0
0x0010  THRESHOLD        RW       [7:0] ratio threshold, unsigned Q4.4              0x18 (1.5)
0x0014  FLOOR            RW       [14:0] metric floor, unsigned                     0x0100
0x0018  APPLY            W1, RO   write [0] = 1 sends a snapshot, read [0] pending  1 until the
                                                                                    reset values
                                                                                    are applied
0x001C  STATUS           RO       [0] apply pending, [1] core configured
0x0020  COUNT_DETECT     RO       [15:0] part-1 decisions with a detection          0
0x0024  COUNT_CRC_OK     RO       [15:0] part-2 results with crc_ok = 1             0
0x0028  COUNT_CRC_FAIL   RO       [15:0] part-2 results with crc_ok = 0             0
======= ================ ======== ================================================= ==========

Writes to CARRIER_EN through FLOOR change only the shadow registers. A write of 1 to APPLY
copies them into the snapshot and sends it to the core, and the pending flag stays set until the
core has applied it. With both clocks running and neither domain in reset, the flag clears within
40 ``reg_clk`` cycles of the last APPLY write. APPLY [0] and STATUS [0] also read 1 while the last
snapshot is sent again after a core reset. A write of 0 to APPLY does nothing. STATUS [1] is 1
when the core has applied a snapshot since its last reset.

The counters wrap at 16 bits. They live in the core domain, are cleared by a core reset only and
are copied to the register side continuously, so a read can be a few ``reg_clk`` cycles old.
A result is counted when it enters the result queue, which can be before it leaves the port.
COUNT_CRC_FAIL includes incomplete results.

Resets
------

Each reset clears its own domain only, and while a domain is in reset its ports accept nothing.
The logic sees a reset two clock edges after ``core_rst_n`` or ``reg_rst_n`` falls and four edges
after it rises. ``softN_ready``, ``result_valid`` and ``reg_ack`` are 0 from the third rising
edge of their clock after the reset pin falls. A transfer up to that edge is made before the
reset, and a soft-bit transfer is then dropped with every transfer in progress.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum
     - effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Every carrier becomes idle, and every transfer in progress, candidate, report and queued
       result is dropped. The counters are cleared. The decoders are reset with their clock gates
       open. After the reset the core asks the register side for the last applied snapshot, and
       every ``softN_ready`` stays 0 until it has been applied. The register side keeps its
       registers, and its counter copies keep their last values until the core sends new ones.
       A STATUS read that completes at the 6th rising edge of ``reg_clk`` after ``core_rst_n``
       falls, or later, returns 0 in bit 1 until the core has applied a snapshot after the
       reset.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - The shadow and snapshot registers return to their reset values, and the register block
       sends those values to the core as if APPLY had been written (APPLY [0] reads 1 until they
       are applied). Subframes that are open keep their own snapshot and finish normally.
       Subframes that open after the reset values arrive see every carrier disabled. The counters
       are not affected, but the register side's copies of them and of STATUS [1] read 0 until
       the next status copy from the core arrives. After a reset of the minimum length, with the
       core out of reset and the counts steady from 8 ``reg_clk`` cycles before ``reg_rst_n``
       falls, a counter read that completes at the 10th rising edge of ``reg_clk`` after
       ``reg_rst_n`` rises, or later, returns the counts.
   * - both
     - each its own minimum
     - Everything returns to reset values. At power-up, assert ``reg_rst_n`` at least 3
       ``reg_clk`` cycles before ``core_rst_n`` is released. Until the register domain has been
       reset, the core can apply whatever snapshot that side holds. Later the two resets may be
       asserted and released in any order.

A reset shorter than its minimum is not allowed. A transfer offered in the first cycle after a
reset ends waits. ``reg_ack`` follows once the synchronizer releases the register block, and
``softN_ready`` rises once the core has applied its snapshot.

Either clock may be stopped low while the other runs. Snapshots and status copies wait until it
runs again, and the register side's copies keep their values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - Decoders reading one bank in the same cycle
     - The per-bank arbiter serves one read per cycle, round robin. The order is free. A read waits at most ``DECODERS`` - 1 cycles and its word still lands within the decoder's step.
   * - A decoder read and an input-unit write on one bank
     - The read wins. The write waits in the input unit's FIFO.
   * - Write FIFO filling up
     - ``softN_ready`` is 1 only if 4 words fit beyond every queued word and every word of a transfer accepted in the current cycle. No word is lost.
   * - Reports of several decoders in one cycle
     - The report arbiter takes one report per cycle, round robin, and the others hold their report until taken. The order is free and every report is taken exactly once.
   * - Result queue full
     - Producers wait. No result is lost. Results of one carrier leave in the order they were produced. The order across carriers is free.
   * - Part-1 and part-2 candidates waiting for a decoder
     - The scheduler's order is free. Every candidate is decoded once.
   * - Part-2 transfer before the part-1 decision
     - The first one is held and closes part 1. ``softN_ready`` stays 0 until the decision.
   * - Part-1 transfer while part 2 is open
     - Closes part 2 with an incomplete result if the code is enabled in the subframe's snapshot or the newest one (see `Part 2`_), else dropped.
   * - Transfer and ``slot_strobe`` in one cycle
     - The transfer counts as earlier than the strobe.
   * - Register writes during a subframe
     - They change the shadow registers only. After APPLY the snapshot is used by subframes that open after it has been applied. Open subframes keep their own.
   * - Register write and APPLY
     - The register port handles one transfer at a time. APPLY sends the shadow values present when the APPLY write completes. A later write waits for the next APPLY.
   * - APPLY while one is pending
     - The shadow values present at the newest APPLY write are sent once the pending one completes. The pending flag stays set until then.
   * - Snapshot applied in the cycle a carrier opens a subframe
     - The carrier takes either the previous or the new snapshot, never a mixture. The order is free.
   * - Core reset during a snapshot transfer
     - The core side returns to idle and applies the snapshot after its reset, which is also the last applied one.
   * - Register reset during a snapshot transfer
     - The core discards a capture whose request does not stay high for two cycles. The reset values follow as a new snapshot.
   * - Counter reads
     - A read returns the last copy, a few ``reg_clk`` cycles old. The three counters are copied together. During and after a core reset the copies keep their old values until the core sends new ones.
   * - Read of APPLY or STATUS as a snapshot lands
     - Returns 1 or 0. The order is free.

Decoder partition
-----------------

``viterbi_decoder`` runs on ``core_clk`` behind its own clock gate. Its ``core_rst_n`` is already
synchronous (the top's synchronized reset, registered once more), so the partition has no
synchronizer. Every output comes from a register, and every input goes to a register.

================= ===== ====== ===================================================================
port              dir   width  description
================= ===== ====== ===================================================================
``core_clk``      in    1
``core_rst_n``    in    1      synchronous, active low
``scan_en``       in    1      shift enable and clock gate test enable
``scan_in``       in    4
``scan_out``      out   4      tied low in the RTL
``job_valid``     in    1      a candidate is offered
``job_ready``     out   1      the decoder takes it
``job_bank``      in    3      bank index {carrier, part}
``job_base``      in    6      first address: 16 x code for part 1, 0 for part 2
``job_steps``     in    6      16 or 37
``job_tag``       in    5      {part, carrier[1:0], code[1:0]}, returned in the report
``fetch_valid``   out   1      one-cycle request pulse
``fetch_bank``    out   3
``fetch_addr``    out   6
``fetch_rvalid``  in    1      one-cycle pulse with the word
``fetch_rdata``   in    21     bank word
``report_valid``  out   1      held until taken
``report_ready``  in    1
``report_tag``    out   5
``report_metric`` out   16     M = S - 2C, signed
``report_bits``   out   29     decoded information bits
================= ===== ====== ===================================================================

A job is taken when ``job_valid`` and ``job_ready`` are both high, and the decoder may take its
next job while it traces back the current one. The decoder has at most one fetch outstanding.
The word comes back exactly 4 cycles after ``fetch_valid`` when nobody else wants the bank, and
later by the cycles lost to arbitration. The decoder must tolerate up to 3 lost cycles without
losing cycles of its own. It asks for step k + 1 at the start of step k. A report is taken when
``report_valid`` and ``report_ready`` are both high, and it stays unchanged until then.

Decoder report
~~~~~~~~~~~~~~

The decoder runs the Viterbi algorithm over the job's steps with these rules, which the reference
model follows exactly:

* State s holds the last 8 input bits (s[7] newest). Successor j (input 0) and j + 128
  (input 1) have the predecessors 2j (decision 0) and 2j + 1 (decision 1).
* The branch cost of a step is the sum, over the three fields, of the magnitude of every soft
  bit whose sign disagrees with the coded bit of the branch (positive agrees with 0, negative
  with 1, 0 costs nothing).
* The metrics start at 0 for state 0 and 8,192 for every other state. Each ACS keeps the
  smaller sum, and when the sums are equal it takes the even predecessor (decision 0).
* The traceback starts at state 0 after the last step. C is the final metric of state 0 and S
  the sum of the magnitudes of all soft bits of the job.

``report_bits`` holds the decoded inputs of steps 0 to steps - 9, the first in bit steps - 9.
Part 1 uses [7:0] with x\ :sub:`ccs,1` in bit 7, and part 2 uses [28:0] with x\ :sub:`tbs,1` in
bit 28 and c\ :sub:`16` in bit 0. Unused upper bits are 0.

Bench case files
----------------

The files in ``tests/cases/`` are written by ``model/gen_cases.py``. Their format is given in the
README of that directory.
