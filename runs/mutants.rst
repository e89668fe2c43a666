Mutants and coverage
====================

Both levels were first run with ``signoff run signoff/NAME.toml --only design,bench,mutants`` and
``--only coverage`` on the frozen RTL (commit baae1ca) after the near-tie decoder jobs and the
cases near_ties, noise_metrics and strobe_close were added (the "after" rows, recorded in commit
aa91e01). The earlier runs had passed the bars with five decoder survivors and nine top
survivors. After the decoder's read selects were registered in four copies (commit ac79a91)
both levels were run again, the top with the counter check after register resets described
below (recorded in commit 00e87a3):

.. code-block:: sh

   signoff run signoff/viterbi_decoder.toml --only design,bench,mutants -j 2 --out build/signoff/h1_mutants_dec
   signoff run signoff/hsscch_detector.toml --only design,bench,mutants -j 2 --out build/signoff/h1_mutants_top

============================ ================ ================ ================ =============
level                        all (bar 26)     control (bar 14) lines            branches
============================ ================ ================ ================ =============
``viterbi_decoder`` before   26 of 30         not recorded     100%             100%
``viterbi_decoder`` after    29 of 30         19 of 20         100%             100%
``hsscch_detector`` before   27 of 30         15 of 20         99.7%            99.5%
``hsscch_detector`` after    29 of 30         15 of 20         99.73%           99.45%
``viterbi_decoder`` ac79a91  28 of 30         19 of 20         not run          not run
``hsscch_detector`` ac79a91  29 of 30         15 of 20         not run          not run
``hsscch_detector`` 331dcab  29 of 30         15 of 20         99.73%           99.46%
============================ ================ ================ ================ =============

The decoder's draw changed with the new ``path_metric_store`` and now includes a chip enable of
the survivor RAMs (``survivor_memory.sv:35``). Coverage was not run again at ac79a91.

The top's row at 331dcab is the mended top level with the tests of *Tests for five defects of
the top's RTL*, run with ``--only coverage,mutants -j 3``. Its six survivors are among those
argued below, with ``config_sync.sv:154`` and ``:225`` now at lines 172 and 251.

Counter reads after a register reset
------------------------------------

A register reset clears the register side's copies of the three counters, and the counters
themselves are not affected. The next status copy from the core restores the copies. The
``reg_reset`` run now ends with 48 register resets of the minimum length, started at every
``core_clk`` offset so that some land in each phase of the status handshake. After each one the
bench reads ``COUNT_DETECT`` back to back until it returns the count (7 after the reg_reset
case) and fails if that takes more than 10 ``reg_clk`` cycles from the rise of ``reg_rst_n``.
The 10 cycles are the 4 edges that release the register side, 3 for the next status copy, 2 for
the read and 1 for the position of the pin's rise within its cycle.

The design returns the count within 9 cycles at worst, in the top's mutant run above
(``+test=reg_reset`` with seed 2) and in RTL runs with seeds 1 to 4. A copy of the RTL in build/
without the reset of ``status_ack`` was built with ``tb/bank_access.sh rtl`` and run with
``+test=reg_reset``. There a reset that falls while ``status_ack`` is high holds it high through
the reset, the copy in flight is lost and the next one needs one more handshake. The count then
returns after 12 cycles. The run fails on 19 of the 48 resets with seed 1, and with seed 2 it
stops at its limit of 20 errors::

   ERROR at cycle 6814: COUNT_DETECT took 12 reg_clk cycles to return after a register reset, limit 10

The top's survivor ``config_sync.sv:225`` is not that fault. The mutant removes the hold term of
``status_ack`` (``status_request_synced & status_ack``), so the acknowledge becomes a pulse of one
``reg_clk`` cycle instead of staying high until the request falls. Run alone with
``+signoff_mutant=92`` on the mutant run's bench, the new check returns the count within 9 cycles
for seeds 1 to 4, as the design does. It stays a survivor, with its argument below.

Survivors that no port shows
----------------------------

Each of these survived every bench run of the mutant runs above. For the decoder, signoff's
proof did not decide them within its time. For the top, the proof did not run, because Yosys was
killed (status -9) while it prepared the design. The arguments are from the RTL, and apart from
the counter check for ``config_sync.sv:225`` no other run was made for them.

* ``traceback.sv:137``, reset of ``release_valid`` lost: ``report_valid`` clears in the first
  reset cycle, so the flag is 0 from the second. Only a one-cycle reset shows it, and resets are
  at least 16 cycles.
* ``traceback.sv:94``, ``active`` never set: it matters only if another job ends during a
  traceback. A traceback takes about 40 cycles, and a job of 16 or 37 steps (the only lengths
  that ``job_steps`` takes) at least 128.
* ``survivor_memory.sv:35``, ``read_ram == ram[0]`` stuck at 1 in the chip enable: RAM A also
  reads whenever the traceback reads RAM B. The traceback takes only the word of ``read_ram``,
  and each word it uses comes from its own read two cycles earlier, because ``read_ram`` changes
  only when a traceback starts and one starts only after the last word of the one before has
  arrived. A write to RAM A in that cycle has its chip enable set anyway.
* Survivor RAM ``we_in`` stuck at 1 (``u_decoder2``): a traceback read becomes a read and a
  write of the word just read. The read returns the old word, and the job after it rewrites
  every step first.
* ``config_sync.sv:154``, ``snapshot_check1`` inverted: the snapshot is applied one core cycle
  earlier, and again in every cycle until the request falls, with the same captured values. A
  capture is discarded only if the request stays high for less than two core cycles, which the
  5 ns and 1.25 ns clocks never allow.
* ``config_sync.sv:225``, hold of ``status_ack`` lost: the acknowledge lasts one ``reg_clk``
  cycle. The core samples it every 1.25 ns, so it never misses the 5 ns pulse, and the status
  handshake only runs a little faster. Counter reads can then be one copy newer, which the
  interface allows.
* ``fetch_unit.sv:89``, ``word_step`` capture inverted: ``word_step`` equals ``pending_step``
  whenever a step is used, because no fetch is issued between a fetch and its return.
* ``decoder_control.sv:100``, ``done_ram`` capture inverted: traceback takes a finished job at
  once, since the next job can start only when the other RAM is free.
* ``code_selector.sv:219``, ``engine == COMPARE`` stuck at 1: ``detected`` is read only in the
  output state, and its inputs cannot change between the two states because ``softN_ready`` is
  0 from the close until the decision.

The one uncovered branch of ``code_selector`` (a runner-up with a negative metric) cannot be
reached: no part-1 coded position is constant over the 256 codewords, so the correlation
averaged over the codewords is 0 and the best path's M = S - 2C is never negative.
