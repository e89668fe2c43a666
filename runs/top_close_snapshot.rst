Test for a part-2 close changed by a later snapshot
===================================================

In ``input_unit`` of commit 8257952 the close of part 2 was decided again in every cycle while
the closing part-1 transfer waited for ``part2_queued``. When a snapshot that enabled the
transfer's code neither in the subframe's snapshot nor in the newest one landed during that
wait, the transfer was dropped and the carrier stayed in part 2 with its count. ``crc_checker``
had already taken the close request, so it still queued the incomplete result, and the subframe
gave a second part-2 result later. Commit 6431ab5 keeps the close once it has been requested
(``part2_close_request`` in the close condition of OPEN2). The case below fails on the RTL of
8257952 and passes on the mended RTL.

The case
--------

The wait is only long enough for a snapshot to land when the result queue is full, so the
testbench gets a stimulus opcode, READY_HOLD, that holds ``result_ready`` at 0 until it is
released. The reference model follows the rule with the hold: a part-1 transfer that closes part
2 while 8 results wait keeps its close until the release, and is then judged by the newest
snapshot. The case close_snapshot is generated from the model and runs in ``+test=review``
(seeds 1 and 2) after snapshot_part2. It has two rounds, each of them as follows:

1. CARRIER_EN 0xF and CODE_EN 0x1111 are applied, and ``result_ready`` is held at 0.
2. The round's carrier detects code 0 and takes 10 of its 40 part-2 transfers. Seven silent
   subframes on higher carriers fill the result queue. A dropped transfer after each carrier's
   last silent subframe is taken only after that decision, so the SYNC that follows waits for
   the full queue.
3. Code 1 of the carrier is applied, and one code-1 part-1 transfer closes part 2. Its
   incomplete result waits for room in the queue.
4. A snapshot that enables only code 2 of the carrier is applied, and the port is released.
5. Once the incomplete result has left the port, carrier 0 (round a) gets its other 30 part-2
   transfers of code 0, followed by 2,000 idle cycles. Carrier 1 (round b) gets a clean code-2
   subframe.

The expected words are the part-1 result with code 0, one incomplete part-2 result, then nothing
more on carrier 0 and the code-2 detection with crc_ok 1 on carrier 1. COUNT_CRC_OK must read 0
after round (a), and COUNT_CRC_FAIL 2 after round (b).

On 8257952
----------

``make bench-hsscch_detector BENCH_CORES=4`` was run on a checkout of 8257952 with the model,
testbench and case files of this change copied in. It failed 2 of 16 bench items, the two review
runs, each with 6 errors in close_snapshot and none in the other cases::

   FAIL  bench        14 of 16 items passed, 52 s
           fail run/test=review,seed=1: BENCH FAIL (6 errors), ...
           fail run/test=review,seed=2: BENCH FAIL (6 errors), ...

From the run with seed 1::

   result 80000800 carrier 0 entry 1 at cycle 66283
   ERROR at cycle 66726: unexpected result 89f80000 on carrier 0
   ERROR at cycle 68562: register 0024 read 00000001, expected 00000000
   result 90000800 carrier 1 entry 4 at cycle 69635
   ERROR at cycle 69642: carrier 1 result 5: expected 5d5a04b0, got 90000800
   ERROR at cycle 69851: carrier 1 result 6: expected 9cdc8000, got 5d5a04b0
   ERROR at cycle 70166: register 0028 read 00000003, expected 00000002
   ERROR at cycle 70318: unexpected result 9cdc8000 on carrier 1

The run with seed 2, which has random stalls and host gaps, gave the same errors at other
cycles. Carrier 0 completed the part 2 that had already been closed (89f80000, crc_ok 1), and
carrier 1 gave a second incomplete result at its first code-2 transfer.

A first form of round (b) sent the code-2 subframe right after the release, and it passed on
8257952. The first code-2 transfer was then held before the incomplete result was queued, and it
took the ``part2_queued`` pulse of the dropped close as its own. The round now waits for the
incomplete result first.

On the mended RTL
-----------------

The same command on the branch (RTL of 6431ab5) passed::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 55 s
   figures: bench_part1_decision_cycles=808

From the run with seed 1::

   result 80000800 carrier 0 entry 1 at cycle 66283
   result 90000800 carrier 1 entry 4 at cycle 69635
   result 5d5a04b0 carrier 1 entry 5 at cycle 69846
   result 9cdc8000 carrier 1 entry 6 at cycle 70313
   BENCH PASS

The incomplete results leave as the 9th word after each release, behind the 8 results that
filled the queue.

============================== ============================= ===========================
item                           RTL of 8257952                mended RTL (6431ab5)
============================== ============================= ===========================
carrier 0 part-2 words         80000800, 89f80000            80000800
COUNT_CRC_OK after round (a)   1                             0
carrier 1 words of round (b)   58e004b0, 90000800, 90000800, 58e004b0, 90000800,
                               5d5a04b0, 9cdc8000            5d5a04b0, 9cdc8000
COUNT_CRC_FAIL after round (b) 3                             2
``+test=review``, seeds 1, 2   BENCH FAIL, 6 errors each     BENCH PASS
other ten runs                 BENCH PASS                    BENCH PASS
============================== ============================= ===========================

The case adds about 5,500 and 7,500 core cycles to the two review runs (89 us and 118 us of
simulated time in all). ``make cases`` leaves every other case file unchanged, and
``hsscch_model.py --selftest`` checks the kept close. With the close judged again at the release
instead, the self-test fails with "part 2 gave []".

Coverage and mutants
--------------------

``signoff run signoff/hsscch_detector.toml --only coverage,mutants -j 4 --out build/signoff/cm``
on the branch passed in 16 minutes, with the same figures as the row of 331dcab in *Mutants and
coverage*, so that table gets no row::

   PASS  coverage     3 of 3 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 947 s

========================== ========================================================
figure                     value
========================== ========================================================
lines                      99.73% (1,105 of 1,108)
branches                   99.46% (556 of 559)
mutants, all (bar 85%)     29 of 30 caught, 1 more proved equivalent
mutants, control (bar 70%) 15 of 20 caught, 1 more proved equivalent
========================== ========================================================

The points not reached are the default items of the two case statements of ``input_unit``
(lines 192 and 320, the latter at 319 before 6431ab5) and the negative runner-up of
``code_selector`` (line 156). The six survivors are those argued in *Mutants and coverage*
(``survivor_ram.sv:12`` in ``u_decoder2``, ``config_sync.sv:172`` and ``:251``,
``fetch_unit.sv:89``, ``decoder_control.sv:100`` and ``code_selector.sv:219``). None of them lies
in the mended code.

Not run
-------

The variant without a stall, in which an APPLY lands in the few cycles between the close request
and the queueing of the incomplete result, is not in the case. With room in the queue that
window is about three ``core_clk`` cycles, and an APPLY crosses from ``reg_clk`` through
synchronizers, so the bench cannot place it there from the ports. The words also differ with
where it lands (no close, a kept close, or a code-1 subframe), and more than one of them is
allowed. The bench ran with three decoders only. Gate-level runs, equivalence and the rest of
sign-off were not run, and no layout was made.
