Tests for the strobe count and the apply-pending flag
=====================================================

Two one-line changes of the top level's RTL passed every run of the top-level testbench and
every other check of ``make ci`` at commit f3ea7e5:

======== ============================== ========================================================
fault    line                           change
======== ============================== ========================================================
A        ``input_unit.sv``, line 345    ``strobe_count <= 2'd2;`` removed, so a count of 1 stays
                                        1 at the second strobe instead of becoming 2
B        ``config_sync.sv``, line 115   ``transfer_busy = snapshot_request & snapshot_release``
                                        instead of ``|``, so ``transfer_busy`` is always 0
======== ============================== ========================================================

Each is now shown at the ports of ``hsscch_detector`` by a test written from *Interface*. The RTL
is unchanged.

Why the runs missed them
------------------------

Fault A matters only when the second strobe after a part-1 transfer comes while that transfer
is held and part 1 is not yet open (``strobe_counting`` true outside OPEN1). In OPEN1 the
combinational ``strobe_close`` closes part 1 in the cycle of the second strobe whatever the
register holds, and WAIT1 clears the count. The held transfer waits long enough for two strobes
only while it closes part 2 and the result queue is full, and no case strobed in that wait.
*Interface*, section Part 1, item (c), closes part 1 at the second ``slot_strobe`` after the
transfer that opened the subframe, so a subframe opened by such a transfer must close part 1 as
it opens.

Fault B leaves APPLY [0] and STATUS [0] at ``apply_request`` alone, which falls when the transfer
starts, a few ``reg_clk`` cycles after the write, while the core applies the snapshot some
cycles later. No run read the flag at a time when the core could not yet have applied. A case
transfer sent after WAIT_APPLIED and a SYNC sees the old snapshot only if it reaches the input
unit before the snapshot does, and with fault B no result of any run changed. *Interface*,
section Register map: the pending flag stays set until the core has applied the snapshot.

Tests
-----

======== ================================ ==================================================================
fault    test                             what it drives and checks
======== ================================ ==================================================================
A        case close_strobes in            CARRIER_EN 0xF, CODE_EN 0x1111, ``result_ready`` held at 0.
         ``+test=review`` (seeds 1 and 2) Carrier 0 detects code 0 and takes 10 part-2 transfers, and 7
                                          silent subframes on carriers 1 to 3 fill the result queue. A
                                          code-0 part-1 transfer (all soft bits 0) closes part 2 and is
                                          kept, two strobes pass, and the port is released. Carrier 0 must
                                          give the incomplete part-2 result, then a part-1 result with no
                                          detection and M = 0 (no complete candidate), then a clean code-0
                                          subframe's detection and its part 2 with crc_ok 1.
B        APPLY in core reset in           A core reset of 400 ``core_clk`` cycles. Two ``reg_clk`` cycles
         ``+test=core_reset +seed=1``     after the fall, APPLY is written, and APPLY and STATUS are read in
                                          turn with two reads queued until the reset ends. Every read that
                                          completes while ``core_rst_n`` is low must have bit 0 at 1 (the
                                          core cannot apply in reset), at least 16 of them. STATUS must then
                                          read 2'b10 within 40 ``reg_clk`` cycles of the rise.
======== ================================ ==================================================================

The reference model now counts strobes while a part-1 transfer is kept behind a part-2 close, and
the subframe that the transfer opens at the release closes part 1 at once when two have passed.
``make cases`` writes the two new case files and the case README, and leaves every other case
file unchanged. ``hsscch_model.py --replay`` and ``--selftest`` pass, and the self-test has a
step for the rule. In a copy of the model without the rule, that step fails ("after the release
carrier 0 gave ['80000800']") and so does the replay of close_strobes ("register 0024 reads 0,
file says 1").

The 40-cycle bound is the one *Interface* gives from an APPLY write with both domains running,
counted here from the rise of ``core_rst_n``, where the waiting transfer can first complete.

Runs
----

The bench was built with Verilator 5.046 (``--binary --timing``, as the sign-off builds it, with
the C++ compiled at ``-O0``) three times: on the RTL of f3ea7e5, and on copies with fault A and with fault B, each with the new
testbench and case files. Runs ``+test=review +seed=1``, ``+test=review +seed=2`` and
``+test=core_reset +seed=1``:

================================ ====================== ====================== ======================
run                              RTL of f3ea7e5         fault A                fault B
================================ ====================== ====================== ======================
``+test=review +seed=1``         BENCH PASS             BENCH FAIL (5 errors)  BENCH PASS
``+test=review +seed=2``         BENCH PASS             BENCH FAIL (5 errors)  BENCH PASS
``+test=core_reset +seed=1``     BENCH PASS             BENCH PASS             BENCH FAIL (3 errors)
================================ ====================== ====================== ======================

With fault A, seed 1 (seed 2 gave the same words at other cycles)::

   result 80000800 carrier 0 entry 1 at cycle 71682
   ERROR at cycle 71885: carrier 0 result 2: expected 40000000, got 49a2021c
   ERROR at cycle 71890: carrier 0 result 3: expected 489e04b0, got 80000800
   ERROR at cycle 71899: carrier 0 result 4: expected 88225000, got 40000000
   ERROR at cycle 72202: register 0024 read 00000000, expected 00000001
   ERROR at cycle 72210: register 0028 read 00000002, expected 00000001

Part 1 stayed open, took 19 transfers of the clean subframe behind the kept one and detected a
wrong message (49a2021c), whose part 2 then failed. On the RTL of f3ea7e5 the part-1 result
40000000 leaves one cycle after the incomplete result 80000800 (cycles 71682 and 71683).

With fault B::

   ERROR at cycle 9962: register 001c reads 00000000 while the core is in reset after an APPLY, pending bit not 1
   ERROR at cycle 9970: register 0018 reads 00000000 while the core is in reset after an APPLY, pending bit not 1
   ERROR at cycle 9978: register 001c reads 00000000 while the core is in reset after an APPLY, pending bit not 1
   APPLY in core reset of 400 cycles: 1 reads during the reset with bit 0 at 1, 47 at 0; STATUS 2 17 reg_clk cycles after the reset

The first read after the write still saw ``apply_request``. On the RTL of f3ea7e5 all 48 reads
during the reset had bit 0 at 1, and STATUS read 2'b10 17 ``reg_clk`` cycles after the rise.

close_strobes adds 2,044 and 2,516 core cycles to the two review runs (72,886 and 96,971 in all),
and the new check 484 core cycles to the core_reset run (10,422 in all).

Sign-off function checks
------------------------

``make ci-function-hsscch_detector BENCH_CORES=12`` (``signoff run signoff/hsscch_detector.toml
--only lock,design,bench,coverage,mutants``) on the RTL of f3ea7e5 with this testbench, model and
case files passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 823 s
   figures: bench_part1_decision_cycles=808

Lines 99.73% (1,105 of 1,108), branches 99.46% (556 of 559), mutants 29 of 30 (all) and 15 of 20
(control), each with one more proved equivalent: the figures of the row of 331dcab in *Mutants
and coverage*, with the same six survivors. Neither fault A nor fault B is in the sign-off's draw.
