make signoff from an empty build folder
=======================================

Result
------

``make signoff`` from an empty build folder ran to its end at commit 053c8f0 on 2026-12-27,
after two earlier starts in the same folder whose finished stages it kept on their content
stamps (sections below). Its status file reads::

    pass  viterbi_decoder layout and views
    pass  signoff viterbi_decoder
    pass  floorplan viterbi_decoder
    pass  scan flush viterbi_decoder
    pass  four-state simulation viterbi_decoder
    pass  hsscch_detector layout and views
    pass  floorplan hsscch_detector
    pass  scan flush hsscch_detector
    pass  four-state simulation hsscch_detector
    FAIL  clock trees
    pass  flat timing
    pass  signoff hsscch_detector
    pass  targets

    SIGNOFF PASS viterbi_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hsscch_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off, and every project step passes but ``clock trees``, the one row of
``signoff/pending``, so the command ends with status 2. The last start took 5 hours (06:15 to
11:15 UTC, peak 18.7 GB in one process). ``runs/signoff.csv`` was renewed by its two sign-off
runs (``SIGNOFF_RECORD=--record``), and ``doc/generated/pair_slack.rst``,
``doc/generated/release_1.0_status.rst`` (``make release-notes``), ``doc/pin_order.rst`` and the
layout pictures come from its build folder.

What was run first
------------------

``make signoff SIGNOFF_CORES=8`` at commit b2ba662, on a fresh clone of the repository whose
``build`` folder was empty, with HOME set to an empty folder. It started at 23:10 UTC on
2026-12-26, beside other runs of 8 threads (15 cores in all).

Where it stood
--------------

The run did not end. At 03:44 the kernel's out-of-memory killer stopped the router of the
partition's third ECO round (15.8 GB), in its second pass. Beside it ran, on the same 47 GB
machine, the recorded ``make signoff`` of the final layouts (``runs/hsscch_detector_final.rst``)
with the top's sign-off and two timing sessions. The eco stage failed, and ``make signoff`` went
on as it is written to: the partition's sign-off ended in ERROR on its missing final database,
and the top's layout step started the partition's eco stage again from round 1. That run was
stopped at 04:13, since it could not end in the session. The stamps of every partition stage up
to detailed routing are kept, so the same command in the same folder starts again at the eco
stage. No verdict of this run exists.

The run beside it added to the load, but the cause lay in the flow. The partition's ECO script
started each round with ``exec openroad`` at its own end, so the session of every earlier round
stayed alive, with its whole database loaded, until the last round returned. Memory grew by one
database a round, and whether the stage fits on the machine depends on how many late rounds
route, which depends on a router that does not repeat. A run of the same command alone on the
machine failed the same way (section "A clean checkout at 9c61018" below).

Stage times of the partition (from the stamps and logs of the run)::

    synthesis                     23:08 to 23:12
    floorplan, macros, pins,      to 23:13
    supplies, scan
    global and detailed place     to 23:16
    clock tree                    to 23:29
    global route and repair       to 23:59
    detailed route                to 01:42  (1 h 43 min, 0 violations)
    ECO round 1                   to 02:31  (238 nets routed again)
    ECO round 2                   to 03:15  (20 nets routed again)
    ECO round 3                   03:15 to 03:44, stopped in the router's second pass (16 nets
                                  to route again; 832 violations after its first pass)

The stage times of the records add to about 10 hours on this machine for the whole command, more
than one 8-hour session.

What it showed
--------------

Each stage of the partition that ended was compared with the database recorded for the signed-off
layout (``runs/viterbi_decoder_final.rst``), which was built in several runs and adoptions:

- ``1_synth.odb`` to ``4_cts.odb``: byte for byte the same.
- ``5_1_grt.odb``: the files differ, but its DEF (written from each by ``write_def``) and its
  route guides are the same.
- ``5_2_route.spef``: the same but for its date line.
- ECO rounds 1 and 2: the same log lines (slew and capacitance violations, each swap round's paths,
  cells and WNS, the nets routed again). Round 2's database, extracted at the start of round 3,
  gives the same SPEF as the recorded round-2 database but for its date line.
- ECO round 3: the same 16 nets to route again as the recorded round, but 832 router violations
  after the first pass against the recorded round's 846. The recorded rounds 3, 4 and 5 ran in
  folders of their own at 7, 6 and 6 threads (their scripts are kept outside the repository),
  while ``make signoff`` runs every stage at 8; the router's result depends on its thread count.
  So from round 3 on, a clean ``make signoff`` builds a partition that differs from the recorded
  one, and whether it closes is not known until it runs. The recorded partition is not what the
  committed flow builds at 8 threads.

The synthesis netlist ``1_2_yosys.v`` differs from the recorded one in text only (source paths
in its attributes); the database read from it is the same.

Not shown by this run: the partition's ECO rounds 3 to 5 to their end, its fill, GDS and views,
both sign-off runs, the top's layout from an empty folder, and the project's checks after them.

Round 3 repeated at the recorded thread count
---------------------------------------------

The partition's ECO script now pins each round's thread count to the one its recorded round ran
at (8, 8, 7, 6 and 6 for rounds 1 to 5; commit 46495f8). Round 3 alone was then run again at 7
threads, in a folder of its own, on the recorded round-2 database, with the committed ECO script
and the command of the eco stage (``VITERBI_ECO_ROUND=3``, ``VITERBI_ECO_ROUNDS=3``). Every log
line up to the detailed router equals the recorded round's: 45 slew and capacitance violations,
8 repeaters on 8 nets, +10.4 ps on estimates, 35,496 cells locked, 16 nets to route again. The
router did not repeat::

    router violations by pass, 7 threads
    recorded round 3     846  139  62  10  4  4  0
    repeat               834  147  82  11  6  6  0      (24 minutes)

    extracted after the round      slow setup WNS   fast hold WNS
    recorded                       +10.1 ps         +12.0 ps
    repeat                         +10.1 ps         +12.2 ps

So the ECO's detailed route of a few nets on a routed database does not repeat from run to run,
even at one thread count and on the same database, while the partition's full detailed route
and ECO rounds 1 and 2 did repeat. The recorded rounds 3 to 5 cannot be rebuilt exactly. The
repeat routed clean and timed within 0.2 ps of the recorded round, so the rebuilt partition is
expected to close as the recorded one did; that is shown only by running it, which the next
``make signoff`` from an empty folder does.

The same folder, resumed at 053c8f0
-----------------------------------

The same command was started again in the same folder, with the clone at commit 46495f8 (the
thread pin of the partition's ECO rounds) and the options ``SIGNOFF_TIMING_JOBS=2
SIGNOFF_RECORD=--record``, alone on the machine. The stamps of the partition's stages through
detailed routing matched, and those stages were skipped. At 05:57 the out-of-memory killer
stopped the router of ECO round 2 again, because a whole ``signoff --release`` run of the
partition had been started beside it in the main build folder. That attempt was stopped, and
the command was started once more at 06:15 at commit 053c8f0, whose flow files equal those of
46495f8 (later commits change documents and add ``make release-notes``). The machine ran nothing
else beside it from then on. The partition's stages through detailed routing were skipped again
on their stamps, so every partition stage of this run comes from one flow content, built in
this folder from an empty ``build``.

The partition's eco stage ran from 06:15 to 08:25, with each round at its pinned thread count:

===== ============== ==================================== ======================================
round nets routed    router violations by pass            after the round, extracted
===== ============== ==================================== ======================================
1     238            5,839  914  577  72  13  2  2  0     not timed (round 2 times it)
2     20             700  73  55  5  5  0                 SS setup -12.7 ps, FF hold +11.9 ps
3     16             862  145  86  10  5  5  0            SS setup +10.0 ps, FF hold +12.2 ps
4     0              not run                              SS setup +10.2 ps, FF hold +12.2 ps
5     0              not run (no change needed)           as round 4
===== ============== ==================================== ======================================

Rounds 1 and 2 gave the recorded figures again. Round 3 put the same 8 repeaters on the same 8
nets and routed clean with other passes than the recorded round (846 first) and the repeat
above (834 first). Unlike the recorded round, it left no slew miss, so round 4 placed no
repeater (it swapped 2 cells to SLVT within its margin) and round 5 found nothing to repair.
Fill, final, GDS and views followed by 08:30.

The partition's whole sign-off in the same command (with ``--record``) read::

    SIGNOFF PASS viterbi_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== ========================= =========================
figure                         this run                  recorded final partition
============================== ========================= =========================
setup at SS / TT / FF          +10.2 / +104.2 / +135.6   +10.0 / +103.0 / +135.5
hold at FF / SS                +12.2 / +26.8             +12.0 / +26.7
worst slew at SS               319.7 ps (limit 320)      317.5 ps
static IR drop, VDD / VSS      0.64% / 0.69%             0.64% / 0.69%
power at TT on the workload    24.06 mW                  24.06 mW
placed cells                   35,504                    35,505
router and DRC violations      0 / 0                     0 / 0
============================== ========================= =========================

Slacks are in ps. Figures at the RAM pins rest on the typical-only RAM models and are estimates.
The partition's floorplan check, scan flush and four-state simulation passed in the same
command. The worst slew pin (``u_path_metric_store/place4141/A``, 319.7 ps) is the one that
the recorded round 5 mended by an SLVT driver. Here it lies 0.3 ps inside the limit, so no
round repaired it.

The top in the same run
-----------------------

The top was built from synthesis on the partition's views of this run, beside the partition's
sign-off and netlist checks, from 08:31 to 10:41 UTC. Its detailed route was clean after its
eighth pass (violations by pass 9,059  1,973  1,618  133  37  11  11  0). The eco stage ran its
four rounds in one stage:

===== ============================================ ============= ===============================
round changes                                      nets routed   after the round, SS (flow's)
===== ============================================ ============= ===============================
1     82 buffers on the far loads of 56 nets,      672           setup +79.6 ps, hold +28.1 ps
      repair
2     30 buffers on the far loads of 22 nets       174           setup +79.6 ps, hold +28.2 ps
3     19 changes on 10 nets over the slew limit    117           setup +79.1 ps, hold +27.6 ps
4     no register clock pin over 60 ps, no slew    2             setup +79.1 ps, hold +27.6 ps
      or capacitance miss left
===== ============================================ ============= ===============================

Its sign-off and the project's checks then ran side by side. The figures, against those of the
top recorded in ``runs/hsscch_detector_final.rst`` (built the same way on the recorded
partition's views):

=================================== ======================== ========================
figure                              this run                 recorded top
=================================== ======================== ========================
setup at SS (sign-off)              +85.3 ps                 +95.4 ps
hold at FF / SS (sign-off)          +3.7 / +24.6 ps          +9.6 / +31.7 ps
flat timing, setup SS / hold FF     +10.2 / +9.0 ps          +10.0 / +9.6 ps
request slack of the 24 pairs       +287.6 to +497.3 ps      +230.7 to +477.7 ps
return slack of the 24 pairs        +314.5 to +655.7 ps      +265.9 to +660.2 ps
static IR drop, VDD / VSS           1.29% / 1.51%            1.29% / 1.51%
IR sum with the partition           1.935% / 2.195%          1.935% / 2.195%
power at TT on the workload         99.16 mW                 99.19 mW
standard-cell area                  2,515.2 um2              2,531.8 um2
SLVT share, all levels              6.89%                    6.88%
whole-design clock tree at SS       450.6 ps, skew 122.7 ps  454.8 ps, skew 126.1 ps
=================================== ======================== ========================

The top's sign-off times it with the partition as its timing view, so its slacks are
estimates, and slacks at the RAM pins rest on typical-only RAM models. Flat timing reads both
netlists with their extracted wires. After the command, ``make pin-order`` (pins unchanged but
for the commit in the header), ``make images``, ``make handoff-gather`` and
``make bank-access-gates`` (4 cycles on all 24 pairs) ran on the same build folder and passed.

The top's part of make signoff, before the run
----------------------------------------------

The top that this run would build (from synthesis on the partition's final views) was built on
its own beside it, from the partition's recorded final build, at 8 threads as in make signoff
(``runs/hsscch_detector_final.rst``, "The top by the committed flow on the partition's final
views"). Its sign-off failed on two slew pins and one clock pin; a fourth ECO round was added to
the flow (commit 2715c6e), and that top is the one recorded as final.

A clean checkout at 9c61018
---------------------------

``make signoff`` with its defaults (``SIGNOFF_CORES=8``, ``SIGNOFF_TIMING_JOBS=4``, no
``--record``) was run on a fresh clone at 9c61018 (release 1.0), with ``build`` an empty link to
a cache folder and an empty HOME, alone on the machine (15 cores, 47 GB), from 11:44 UTC on
2026-12-27. It did not rebuild the release:

============================ =============== ===================================================
partition stage              ended (UTC)     result
============================ =============== ===================================================
synthesis to clock tree      11:58
global route and repair      about 12:18
detailed route               about 13:52     clean; violations by pass 29,756  10,522  9,608
                                             1,088  167  35  8  8  0
ECO round 1                                  238 nets routed again (5,839  914  577  72  13  2
                                             2  0); SS setup -42.6 ps extracted
ECO round 2                                  20 nets (700  73  55  5  5  0); SS setup -12.7 ps
ECO round 3                                  8 repeaters on 8 nets, 16 nets (832  148  80  11  6
                                             6  0); SS setup +10.1 ps, FF hold +12.1 ps, but 4
                                             slew and capacitance violations left
ECO round 4                  about 15:01     1 repeater, 2 nets to route again; stopped in its
                                             route
ECO round 5 (orphaned)       after 15:01     8 slew and capacitance violations on round 4's
                                             result, 1 driver swapped to SLVT, nothing routed
============================ =============== ===================================================

At about 15:01 the kernel's out-of-memory killer stopped a session while round 4 routed::

    Out of memory: Killed process ... (openroad.bin) total-vm:14895828kB, anon-rss:14287068kB

The sessions of rounds 1, 2 and 3 held 12.7, 12.8 and 13.6 GB, each only waiting for its child,
and round 4 held 7.6 GB and was growing. The killer chose round 3's session. Round 2's session
then reported ``child killed`` and the stage failed, while the orphaned round 4 went on, routed
clean and started round 5, which wrote the stage's files after make had given up. At about 15:23
the top's layout step started the partition's eco stage again from round 1, while that orphan
could still write the same files. The run was stopped there, since it could not end in its
window, and the partition's sign-off ended ``SIGNOFF FAIL viterbi_decoder`` on missing files.
The partition's scan flush and four-state steps could not run.

Round 3's router gave a fourth first-pass count (846, 834 and 862 in the earlier runs, 832 here).
Unlike the run of release 1.0 it left slew misses, so round 4 had to route, and round 4's reroute
doubled the misses that round 5 saw. The late rounds as written did not settle whether a rebuilt
partition meets the slew limit.

The fix (commit 8a76941):

- Each ECO round is a make step of its own (``eco_1-viterbi_decoder`` to
  ``eco_5-viterbi_decoder``) with its own database, reports and content stamp. Only one session
  holds memory at a time, and a stopped run starts again at the round that failed.
- The last round swaps the driver of each net within 20 ps of the slew limit to its SLVT twin.
  The twin keeps every pin in place, so nothing is routed after the swap and the margin stands
  whatever the earlier rounds routed. It then fails the stage on any slew or capacitance miss or
  negative slack that its own timer still finds.
- Every round runs at the stage's thread count. The pins of 8, 8, 7, 6 and 6 threads are gone,
  since no pin made the late rounds repeat.
- ``flow/common/stamp.sh`` runs each step in a process group of its own and ends what is left of
  it when the step exits, so a failed or stopped step leaves no session behind. It also records
  each step's wall time and the peak memory of its largest process, and ``make signoff`` prints
  them in ``build/signoff/stage_usage.txt``.
- In ``make signoff`` a step fails at once, without running, when a layout step that it needs
  failed. With ``SIGNOFF_CORES=9``, which the partition's rules refuse, the partition's layout
  step failed and the twelve steps after it read ``FAIL ... (not run: a step that it needs
  failed)`` within a second.

The last round was tried on the partition of release 1.0 (its round-5 database, renamed as round
4's, in a folder of its own at 4 threads): 162 pins on 30 nets lay within 20 ps of the limit, 27
drivers were swapped (3 were already SLVT), no net was routed, and the round ended with::

    eco: after the last round, 0 slew and 0 capacitance violations, setup 10.2 ps, hold 12.2 ps

It took 6.2 minutes with a peak of 2.6 GB. Whether sign-off's own extraction then reads the
worst pin further from the limit than release 1.0's 319.7 ps was not run.

Release 1.0.1
-------------

``make signoff SIGNOFF_CORES=8 SIGNOFF_TIMING_JOBS=2 SIGNOFF_RECORD=--record`` was started on a
fresh clone at 8a76941, with an empty ``build`` folder and an empty HOME, at 15:55 UTC on
2026-12-27. From 18:59 the release 1.1 run shared the machine with it (7 threads), so its stage
times are longer than alone. The partition's stages, from ``build/signoff/stage_usage.txt``'s
source (``scripts/stage_usage.py``)::

    started (UTC)         level            stage          wall (min)  peak (GB)  result
    2026-12-27T15:55:23Z  viterbi_decoder  synth          2.4         0.4        ok
    2026-12-27T15:58:59Z  viterbi_decoder  global_place   2.9         0.8        ok
    2026-12-27T16:02:36Z  viterbi_decoder  cts            13.2        1.2        ok
    2026-12-27T16:15:50Z  viterbi_decoder  global_route   32.9        2.0        ok
    2026-12-27T16:48:45Z  viterbi_decoder  route          112.3       16.6       ok
    2026-12-27T18:41:06Z  viterbi_decoder  eco_1          47.8        15.7       ok
    2026-12-27T19:28:53Z  viterbi_decoder  eco_2          41.7        16.4       ok
    2026-12-27T20:10:33Z  viterbi_decoder  eco_3          55.4        16.3       ok
    2026-12-27T22:00:52Z  viterbi_decoder  eco_4          42.6        15.8       ok
    2026-12-27T22:43:27Z  viterbi_decoder  eco_5          5.4         2.5        ok
    2026-12-27T22:48:54Z  viterbi_decoder  fill           0.4         0.7        ok
    2026-12-27T22:49:19Z  viterbi_decoder  final          2.9         1.5        ok
    2026-12-27T22:52:30Z  viterbi_decoder  views_6_final  3.1         1.0        ok

The stages from floorplan to scan took under a minute each. Rounds 1 and 2 gave the figures of
every earlier run (SS setup -42.6 and -12.7 ps after them). Round 3 put the same 8 repeaters on
8 nets, routed with router violations by pass 834  147  82  11  6  6  0, and read +10.1 ps at SS
and +12.2 ps at FF, but left 3 slew and capacitance violations, as the run at 9c61018 had left 4.
Each round ran in a session of its own, and the peak stayed at one router's 16 to 17 GB.

Round 4 was routing when the run was stopped at the end of a working window, at 21:36. The same
command in the same folder resumed it at 22:00 on the stamps, and round 4 ran again from its
start: 1 repeater on 1 net, 2 nets routed again (243  93  50  10  10  0), then SS setup +10.0 ps
and FF hold +12.1 ps on its extraction. Round 5 found 155 slew and capacitance items against its
300 ps selection limit, swapped 26 drivers to SLVT on 29 nets within 20 ps of the slew limit,
routed nothing, and ended::

    eco: after the last round, 0 slew and 0 capacitance violations, setup 10.3 ps, hold 12.1 ps

The partition's sign-off in the same command then ended SIGNOFF PASS (setup +10.3 ps at SS, hold
+12.1 ps at FF, IR drop 0.69%), and its floorplan, scan flush and four-state steps passed.

The top's stages from synthesis to detailed route took 54 minutes (route 33.9 minutes, 10.9 GB
at most). Its ECO stage then failed, at 00:12 on 2026-12-28. Round 1 had put 75 buffers on the
far loads of 55 nets and had 819 nets to route, and the detailed router stopped in its third
pass::

    [ERROR DRT-1231] Pin g_carrier\[1\].u_input_unit.transfer_count\[12\]$_SDFFE_PP0P_/SI does not have access point

The pin is a scan flop's scan input, on net ``_01685_``. ``make signoff`` ended with status 2 and every later step
listed as not run. The run recorded for release 1.0 had routed the same round without it.

The same error stopped the release 1.1 run's partition at about the same time (section below),
so both ECO scripts were changed:

- Commit f8967ec (branch ``release-1.0.1``, the top only, so that the partition's stamps hold):
  on DRT-1231 the round dropped the named pin's net wires and called the router again in the
  same session. The restarted stage met DRT-1231 on the same pin, then, with that net routed
  again, on the scan enable of the counter's next flop (``transfer_count[14]``, net
  ``net2706``). The third call ended its 16 passes with 478 violations, shorts spread over the
  bank region, and its passes 5 to 16 each took under a second with the count unchanged. The
  router keeps its own copy of the design from one call to the next in a session, so a call
  after one that stopped is not to be trusted. This try was stopped.
- Commit 7007f8a (branch ``release-1.0.1``): a round that the router stops with DRT-1231 runs
  again from its start in a new session, with the detailed wires of the nets of every cell
  within 1.5 um of each named pin dropped before its route (``eco_round_sessions`` and
  ``eco_detailed_route``, ``flow/common/eco_route.tcl`` on the branch, ``eco_nets.tcl`` on
  main). The session that make starts only runs the tries, up to four, and loads no database.
  It was seen on simulated tries to run a round again when the pin list grows and to stop when
  a try fails without naming a pin.

The command was started again in the same folder at 7007f8a at 01:52 UTC, and at 3272482 at
01:54, which made the top's ECO rounds make steps of their own, as on main. The partition's
stages and the top's stages through detailed route were kept on their stamps (their inputs are
the same at 8a76941 and 3272482). The partition's sign-off step ran again and passed again.

The top's routed database read SS setup +88.8 ps and FF hold -5.7 ps on its extraction, with
32 slew and capacitance violations. Round 1 (62 minutes, 11.0 GB) put 75 buffers on the far
loads of 55 nets, routed 819 nets in one session without DRT-1231 this time, clean by pass
(5,299  278  216  63  46  46  8  7  7  0), and read +84.2 ps at SS and +4.6 ps of hold at FF
on its own extraction, with 70 slew and capacitance violations left for the later rounds.
Round 2 (30.5 minutes, 12.2 GB) put 50 buffers on the far loads of 34 nets, routed 552 nets,
and read +84.2 ps at SS and +9.8 ps of hold at FF, with 45 slew and capacitance violations left.
Round 3 made 26 changes on 14 nets over the slew limit, routed 200 nets clean and read +84.9 ps
at SS and +9.3 ps of hold at FF. Round 4 was running when the run was stopped at the end of a
working window.

The same command in the same folder at 3272482 resumed it at 04:17 UTC on 2026-12-28 and ran to
its end at 05:13 (``rc=2``). Every stage of both levels was built by the flow of 3272482: the
partition's stages and the top's stages through detailed route were built at 8a76941 and kept
on their content stamps, which hash the inputs, and the three commits after 8a76941 change only
``flow/common/eco_route.tcl``, ``flow/hsscch_detector/eco.tcl`` and
``flow/hsscch_detector/rules.mk``, which are inputs of the top's ECO rounds and later stages.
The partition's sign-off ran again in this start and passed again. Round 4 moved 1 register
clock pin to a nearer leaf buffer, made 4 changes on 2 nets over the slew limit, routed 97 nets
clean in one session (14.0 minutes of router time) and ended::

    hsscch_detector: 5_3_eco_4 at the slow corner: WNS 83.2 ps, TNS 0.0 ps
    hsscch_detector: 5_3_eco_4 hold at the fast corner: worst 8.5 ps
    eco: after round 4, 0 slew and 0 capacitance violations, 0 register clock pins over 60 ps

The top's stages, from ``build/signoff/stage_usage.txt`` (the partition's are in the table above;
the ``eco`` step copies round 4's database)::

    started (UTC)         level            stage          wall (min)  peak (GB)  result
    2026-12-27T22:55:38Z  hsscch_detector  synth          4.0         4.9        ok
    2026-12-27T23:00:52Z  hsscch_detector  global_place   3.5         0.8        ok
    2026-12-27T23:04:46Z  hsscch_detector  cts            3.0         0.5        ok
    2026-12-27T23:07:45Z  hsscch_detector  global_route   8.0         1.0        ok
    2026-12-27T23:15:45Z  hsscch_detector  route          33.9        10.4       ok
    2026-12-28T01:54:47Z  hsscch_detector  eco_1          62.0        10.5       ok
    2026-12-28T02:56:44Z  hsscch_detector  eco_2          30.5        11.6       ok
    2026-12-28T03:27:15Z  hsscch_detector  eco_3          23.7        10.6       ok
    2026-12-28T04:18:00Z  hsscch_detector  eco_4          20.6        10.5       ok
    2026-12-28T04:38:36Z  hsscch_detector  eco            0.1         0.2        ok
    2026-12-28T04:38:40Z  hsscch_detector  fill           1.8         0.5        ok
    2026-12-28T04:40:26Z  hsscch_detector  final          2.3         0.8        ok
    2026-12-28T04:42:48Z  hsscch_detector  gds            0.4         0.6        ok
    2026-12-28T04:43:10Z  hsscch_detector  views          1.2         0.6        ok

The stages from floorplan to scan and detailed placement took under a minute each. The 41
stages of both levels took 562 minutes of stage time in all. ``make signoff`` ended::

    pass  viterbi_decoder layout and views
    pass  signoff viterbi_decoder
    pass  floorplan viterbi_decoder
    pass  scan flush viterbi_decoder
    pass  four-state simulation viterbi_decoder
    pass  hsscch_detector layout and views
    pass  floorplan hsscch_detector
    pass  scan flush hsscch_detector
    FAIL  clock trees
    pass  four-state simulation hsscch_detector
    pass  flat timing
    pass  signoff hsscch_detector
    pass  targets

    SIGNOFF PASS viterbi_decoder: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hsscch_detector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both levels are signed off, and every project step passes but ``clock trees``, the one row of
``signoff/pending``. The figures:

- Partition: setup +10.3 ps at SS, hold +12.1 ps at FF and +26.7 ps at SS, worst slew 317.3 ps
  at SS against 320, IR drop 0.69%, 35,505 placed cells.
- Top: setup +88.9 ps at SS, hold +4.8 ps at FF and +23.0 ps at SS (estimates, with the
  partition as its timing view), worst slew 316.5 ps at SS, IR drop 1.51%.
- Flat timing of both netlists: setup +10.3 ps at SS, hold +6.3 ps at FF (+8.5 ps between
  registers, +10.5 to +11.5 ps inside the three partitions). Request paths of the 24
  decoder-bank pairs +256.7 to +489.4 ps, return paths +229.3 to +649.2 ps at SS
  (``doc/generated/pair_slack.rst``).
- ``make targets``: IR sums 1.935% (VDD) and 2.195% (VSS) against 3%, SLVT 6.93% of 125,557
  cells, utilization 72.4% (partition) and 33.9% (top outside the partitions) against 75%.
- ``make clock-tree``: whole design at SS 491.9 ps of insertion against 400 and 174.1 ps of skew
  against 60, clock slew 273.8 ps at ``bank_clock_buffer7/A``; the partition alone 269.9 ps and
  44.5 ps. The same bank clock buffers behind long wires as in release 1.0 (450.6 and 122.7 ps
  there); release 1.0.1 does not change the trees.

``runs/signoff.csv`` was renewed by the two sign-off runs (``SIGNOFF_RECORD=--record``).
``lock`` and ``record`` were not applicable in this run: the clone lay in a cache folder with
no lock folder of the limits beside it, and ``--record`` rewrites the record instead of comparing it.

The top's sign-off ran beside its scan flush, four-state simulation and two flat-timing
sessions, and the ``mutants`` check's equivalence proof of the survivors was stopped by the
kernel's out-of-memory killer (Yosys at 16.8 GB, 04:52 UTC). The check passed on the bench runs
(29 of 30, and 15 of 20 control mutants) and said so::

    note: survivors were not tried for equivalence: yosys exited with -9

The whole command took 55 minutes in this start, with a peak of 17.0 GB in one process (GB here
and in the tables are 2^30 bytes). The release 1.1 run, which shared the machine, was stopped
twice in this start, at 04:30 and 04:49, with 4 and 5 GB of memory left (its partition's ECO
round 2 each time), and started again after the release bars below. The Yosys session was
killed three minutes after the second stop, with no 1.1 process left.

Release bars
~~~~~~~~~~~~

After the command, with the lock folder of the limits linked beside the clone (a link in the
cache folder, not in the repository), each level was run alone with the release bars on the
same layouts (``make release-bars`` on main runs the same two commands)::

    signoff run signoff/viterbi_decoder.toml --release -j 8 --out build/signoff/release_viterbi_decoder
    signoff run signoff/hsscch_detector.toml --release -j 8 --out build/signoff/release_hsscch_detector

    SIGNOFF PASS viterbi_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hsscch_detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 17.2 minutes (13.7 GB in one process) and 34.2 minutes (17.9 GB in one process). The
top's two Yosys proofs ran side by side at 16.8 and 13.5 GB and left 6 GB of the machine's 47
free at 05:40. Both runs passed ``lock`` and ``record``. The top's survivors were tried for
equivalence this time: 29 of 30 and 15 of 20 caught, one of each proved equivalent, the other
survivors those argued in ``runs/mutants.rst``. The partition caught 28 of 30 (one proved
equivalent) and 19 of 20.

After them, on the same build folder: ``make bank-access-gates`` gave 4 cycles on all 24
decoder-bank pairs (``BANK ACCESS PASS``), ``make pin-order`` wrote ``doc/pin_order.rst`` with no
change but its header, and ``make handoff-gather`` found every hand-off file of both levels.
``make clock-tree`` of main (which adds TT and the slew by kind of pin) on the same layouts gave
the clock-tree table of ``doc/generated/release_1.0.1_status.rst``: at TT, 384.3 ps of insertion
and 141.1 ps of skew for the whole design, 206.1 and 34.0 ps for the partition.

Release 1.1 (running)
---------------------

``make signoff SIGNOFF_CORES=7 SIGNOFF_TIMING_JOBS=2 SIGNOFF_RECORD=--record`` was started on a
fresh clone at 549b424, with an empty ``build`` folder and an empty HOME, at 18:59 UTC on
2026-12-27, beside the release 1.0.1 run. The partition's stages::

    started (UTC)         level            stage         wall (min)  peak (GB)  result
    2026-12-27T18:59:13Z  viterbi_decoder  synth         2.4         0.4        ok
    2026-12-27T19:02:45Z  viterbi_decoder  global_place  3.6         0.8        ok
    2026-12-27T19:07:05Z  viterbi_decoder  cts           22.3        1.2        ok
    2026-12-27T19:29:23Z  viterbi_decoder  global_route  53.3        2.0        ok
    2026-12-27T22:00:52Z  viterbi_decoder  route         107.5       14.4       ok

The detailed route was in its second pass when the run was stopped at the end of a working
window, and ran again from its start when the same command resumed at 22:00. It routed clean by
pass (30,775  10,915  10,246  949  147  25  14  14  0).

Once the route's stamp was written, the run was moved to later commits of the flow whose
partition inputs through detailed route are those of 549b424, so the stamps hold:

- 275a1f9 (23:48): the top's ECO rounds as steps of their own, and ``make clock-tree`` at TT
  too with the worst slew by kind of pin.
- 3d9ab97 (00:32), then 43eeb97 (01:58): the ECO rounds of both levels around DRT-1231
  (section above), after the partition's round 1 had stopped on it.

ECO round 1 read the routed database on its extraction at SS setup -1.3 ps (TNS -3.9 ps) and FF
hold +10.4 ps, with 57 slew and capacitance violations (release 1.0.1's round 1: -42.6 ps after
its repair). Its SLVT swap took setup to +4.9 ps on its estimate, and the round had 15 nets to
route. The router stopped in its first pass::

    [ERROR DRT-1231] Pin u_path_metric_store/metric\[12\]\[8\]$_DFF_P_/SE does not have access point

It stopped on the same pin at 3d9ab97, whose retry in the same session was stopped with the
run, since that retry had failed at the top. At 43eeb97 the run waited while the release 1.0.1
run's partition sign-off ran, since the machine cannot hold both beside a router, and started
at 02:15. Round 1's first session stopped on the same pin again::

    Error: eco.tcl, 155 eco: DRT-1231 at u_path_metric_store/metric\[12\]\[8\]$_DFF_P_/SE: the round runs again in a new session
    eco: session 1 stopped on a pin without an access point, the round runs again
    eco: session 2 of the round
    eco: 171 nets of the cells within 1.5 um of 1 pins without access points in earlier sessions routed again

The second session's router passed the pin and routed clean by pass (2,598  508  358  55  8  6
6  0). Round 1 took 70.1 minutes over its two sessions (16.2 GB at most) and read on its own
extraction::

    slow setup WNS 1.9 ps TNS 0.0 ps hold WNS 19.3 ps TNS 0.0 ps
    fast setup WNS 140.7 ps TNS 0.0 ps hold WNS 9.9 ps TNS 0.0 ps

with 9 slew and capacitance violations left (release 1.0.1 after its round 1: -42.6 ps at SS).
Round 2 swapped 4 cells to SLVT (+11.2 ps on its estimate), put in 1 hold buffer and had 2 nets
to route when the run was stopped at the end of a working window.

The same command in the same folder at 43eeb97 resumed it on 2026-12-28 at 04:19 UTC, beside
the end of the release 1.0.1 run. A watcher of the machine's free memory stopped it twice in
round 2 (04:30 and 04:49, with 4 and 5 GB left, while the release 1.0.1 run signed off), and it
was started again at 06:04, after release 1.0.1's release bars. Each time round 2 ran again
from its start. The partition's stages from the last start (the earlier ones are in the table
above)::

    started (UTC)         level            stage          wall (min)  peak (GB)  result
    2026-12-28T06:04:39Z  viterbi_decoder  eco_2          39.0        15.4       ok
    2026-12-28T06:43:39Z  viterbi_decoder  eco_3          48.8        15.5       ok
    2026-12-28T07:32:25Z  viterbi_decoder  eco_4          2.1         1.4        ok
    2026-12-28T07:34:29Z  viterbi_decoder  eco_5          4.6         2.5        ok
    2026-12-28T07:39:04Z  viterbi_decoder  fill           0.4         0.7        ok
    2026-12-28T07:39:26Z  viterbi_decoder  final          2.4         1.5        ok
    2026-12-28T07:41:49Z  viterbi_decoder  gds            0.2         0.6        ok
    2026-12-28T07:42:01Z  viterbi_decoder  views_6_final  2.8         1.0        ok

Round 2 routed its 2 nets clean and read +11.1 ps at SS and +11.4 ps of hold at FF, with 9 slew
and capacitance violations left. Round 3 put 2 repeaters on 2 nets, routed 4 nets clean and read
+15.7 ps at SS and +11.4 ps at FF with none left, so round 4 changed nothing. Round 5 found 38
items against its 300 ps selection limit, swapped 7 drivers to SLVT on 9 nets within 20 ps of
the slew limit, routed nothing, and ended::

    eco: after the last round, 0 slew and 0 capacitance violations, setup 15.7 ps, hold 11.4 ps

Two rounds routed, against four in release 1.0.1, and the partition's 21 stages took 361
minutes of stage time. Its final tree, measured by ``make clock-tree`` of main on the final
netlist and parasitics alone (``TIMING_LEVELS=viterbi_decoder TIMING_MODES=func``, run by hand
beside the run, 07:45 UTC)::

    clock tree: viterbi_decoder func slow: insertion 227.4 ps (target 270), skew 17.7 ps (target 20), worst slew 50.6 ps (target 60), margin 188.4 ps
    clock tree: viterbi_decoder func typical: insertion 174.8 ps (target 270), skew 15.8 ps (target 20), worst slew 35.1 ps (target 60), margin 199.8 ps
    clock tree: viterbi_decoder func fast: insertion 146.8 ps (target 270), skew 16.0 ps (target 20), worst slew 33.4 ps (target 60), margin 205.9 ps
    clock-tree: 0 of 3 sessions failed

The partition's tree meets the plan at every corner (release 1.0.1: 269.9 ps and 44.5 ps at SS).
The whole design's tree is judged only once the top is built on these views. The run then went
on to the partition's sign-off and the top's synthesis. The partition's sign-off ended::

    SIGNOFF PASS viterbi_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +15.7 ps at SS, hold +10.0 ps at FF (+16.8 ps at SS), worst slew 307.3 ps at SS
against 320, IR drop 0.67%, and 28 of 30 and 19 of 20 mutants caught; its floorplan, scan flush
and four-state steps passed. The ECO's own timer read +11.4 ps of hold at FF, sign-off 10.0 ps.
``lock`` passed in this run, since the cache folder now has the lock folder of the limits linked beside the
clone.

The top's stages on these views, through global route (07:44 to 08:06 UTC), gave on the flow's
own reports:

- clock tree stage (placement estimates): top registers 305.0 to 317.0 ps, bank RAMs 299.1 to
  306.6 ps, partition clock pins 111.8 to 113.9 ps, the partitions' sinks estimated at 299.0 to
  328.8 ps at SS;
- global route: top registers 320.1 to 336.2 ps, bank RAMs 312.0 to 323.6 ps, partition clock
  pins 117.6 to 119.2 ps at SS; setup +105.0 ps at SS, hold +23.6 ps at SS and +10.0 ps at FF
  after 81 hold buffers.

The top's detailed route (clean) and its first ECO round followed. At 09:30 the run was stopped:
a routed preview of the same top flow (``runs/hsscch_detector_clock.rst``, section Routed
preview on release 1.0.1's partition views) had shown that the spine's 88 nets lost their
parasitics in every session that read the SPEF, since each net had its buffer's name. The
figures from the clock tree stage on above rest on that top and are replaced by the next
start's. The clone was moved to bf4ab09, which renames the nets and changes only
``flow/hsscch_detector/cts.tcl``, and the same command was started again in the same folder at
09:34; the top's stages through detailed placement and every partition stage are kept on their
stamps, and the top is built again from its clock tree stage. The partition's sign-off in that
start rewrites ``runs/signoff.csv`` of the clone again; the copy that the first sign-off wrote
was kept aside in the cache folder.
The clock tree stage at bf4ab09 ended at 09:39 with the same estimate as before (top registers
305.0 to 317.0 ps, bank RAMs 299.1 to 306.6 ps, the partitions' sinks estimated at 299.0 to
328.8 ps at SS), and in its database no net has an instance's name (a query of ``4_1_cts.odb``
by hand). Global routing was running when the run was stopped at the end of a working window.

The same command in the same folder at bf4ab09 resumed at 10:50 UTC and ran to its end at
14:33 UTC with exit status 0. The top's stages from the clock tree stage at bf4ab09 (the stamps
of the partition and of the top through detailed placement held)::

    started (UTC)         level            stage         wall (min)  peak (GB)  result
    2026-12-28T09:34:16Z  hsscch_detector  cts           4.9         0.5        ok
    2026-12-28T09:39:09Z  hsscch_detector  global_route  5.7         1.1        ok
    2026-12-28T10:54:46Z  hsscch_detector  route         48.6        10.3       ok
    2026-12-28T11:43:22Z  hsscch_detector  eco_1         71.3        10.0       ok
    2026-12-28T12:54:41Z  hsscch_detector  eco_2         20.7        11.0       ok
    2026-12-28T13:15:21Z  hsscch_detector  eco_3         18.8        10.3       ok
    2026-12-28T13:34:11Z  hsscch_detector  eco_4         12.1        10.1       ok
    2026-12-28T13:46:20Z  hsscch_detector  fill          1.8         0.5        ok
    2026-12-28T13:48:09Z  hsscch_detector  final         3.0         0.8        ok
    2026-12-28T13:51:10Z  hsscch_detector  gds           0.3         0.6        ok
    2026-12-28T13:51:31Z  hsscch_detector  views         1.6         0.5        ok
    stage_usage: 41 stages, 559 min of stage time in all

Global routing at bf4ab09 gave the same figures as before the stop (setup +105.0 ps at SS, hold
+10.0 ps at FF after 81 hold buffers, no overflow). The detailed route was clean. ECO round 1
read the routed top at SS setup +94.7 ps and FF hold +4.0 ps, with 48 slew and capacitance
violations; it put 85 buffers on the far loads of 54 nets, 31 repair buffers and 40 hold
buffers in, and its first session stopped on DRT-1231::

    [ERROR DRT-1231] Pin u_register_block.reg_rdata\[12\]$_SDFF_PN0_/SE does not have access point
    eco: 92 nets of the cells within 1.5 um of 1 pins without access points in earlier sessions routed again

The second session routed clean and read +91.2 ps at SS and +9.8 ps of hold at FF. Rounds 2 to 4
took the slew and capacitance violations from 29 to 10 to 0 with 5 buffers, 14 changes on 7
nets and 4 hold buffers, and the final stage read::

    hsscch_detector: 6_final at the slow corner: WNS 89.8 ps, TNS 0.0 ps
    hsscch_detector: 6_final hold at the slow corner: worst 32.4 ps
    hsscch_detector: 6_final hold at the fast corner: worst 10.0 ps

The partition's sign-off ran again in this start beside the top's detailed route and gave the
same verdict as before (``SIGNOFF PASS viterbi_decoder: 27 passed``, same figures). The steps of
``make signoff`` (``build/signoff/make_signoff.txt``)::

    pass  viterbi_decoder layout and views
    pass  signoff viterbi_decoder
    pass  floorplan viterbi_decoder
    pass  scan flush viterbi_decoder
    pass  four-state simulation viterbi_decoder
    pass  hsscch_detector layout and views
    pass  floorplan hsscch_detector
    pass  scan flush hsscch_detector
    pass  four-state simulation hsscch_detector
    pass  clock trees
    pass  flat timing
    pass  signoff hsscch_detector
    pass  targets

The top's sign-off::

    SIGNOFF PASS hsscch_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +89.8 ps at SS, hold +8.1 ps at FF and +32.4 ps at SS (estimates on the partition's
timing view), worst slew 318.0 ps at SS against 320, IR drop 1.51%. The flow's own timer read
+10.0 ps of hold at FF, sign-off 8.1 ps (release 1.0.1: +8.5 and +4.8 ps). ``make clock-tree``::

    clock tree: hsscch_detector func slow: insertion 341.7 ps (target 400), skew 28.4 ps (target 60), worst slew 65.1 ps (target 80), margin 174.1 ps
    clock tree: hsscch_detector func typical: insertion 262.9 ps (target 400), skew 24.1 ps (target 60), worst slew 61.4 ps (target 80), margin 187.6 ps
    clock tree: hsscch_detector func fast: insertion 218.9 ps (target 400), skew 22.3 ps (target 60), worst slew 61.0 ps (target 80), margin 194.5 ps
    clock-tree: 0 of 12 sessions failed

(the shift mode gives the same figures, and the partition's lines are those above). At SS the
top's registers are clocked at 324.1 to 340.4 ps, the bank RAMs at 313.3 to 320.5 ps and the
partitions' sinks at 315.2 to 341.7 ps; the means of the two levels differ by 5.2 ps. Flat
timing gave setup +15.7 ps at SS and hold +5.0 ps at FF (at ``soft2_data[1]``, an input port;
+10.0 ps between registers, +11.4 ps inside each partition). ``make targets``::

    PASS  slvt/all_levels: 7.53% (9420 of 125160 cells: top 0 of 17979, 3 x decoder 3140 of 35727), target at most 32%
    PASS  ir/VDD: top 1.293% + decoder 0.579% = 1.872%, target at most 3%
    PASS  ir/VSS: top 1.510% + decoder 0.671% = 2.181%, target at most 3%

Beside and after the command, on the same build folder (the partition's release run once its
final layout had been built, the top's alone on the machine after the command):

- ``signoff run signoff/viterbi_decoder.toml --release -j 7 --out
  build/signoff/release_viterbi_decoder`` (11:37 to 11:55, beside the top's detailed route and
  ECO round 1): ``SIGNOFF PASS viterbi_decoder: 28 passed``.
- the same at the top, alone on the machine (14:42 to 15:17, 18.8 GB at most): ``SIGNOFF PASS
  hsscch_detector: 30 passed``; its mutants check tried the survivors for equivalence, and the
  survivors are those argued in ``runs/mutants.rst``. ``make release-notes`` checked that both
  release runs read the layouts of the command (``doc/generated/release_1.1_status.rst``).
- ``make bank-access-gates``: 4 cycles on all 24 decoder-bank pairs (``BANK ACCESS PASS``);
  ``make pin-order`` wrote ``doc/pin_order.rst`` with no change but its header; ``make
  handoff-gather`` found every hand-off file of both levels; ``make pictures`` and ``make images``
  drew the pictures under ``runs/``.

The partition's sign-off and the top's release run passed ``lock`` and ``record``, since the
cache folder has the lock folder of the limits linked beside the clone.


Release 1.2 (running)
---------------------

The release run of release 1.2 is ``make signoff SIGNOFF_CORES=7 SIGNOFF_TIMING_JOBS=2
SIGNOFF_RECORD=--record`` on a fresh clone with an empty ``build`` folder and an empty HOME.

The first start, at a296160 at 18:23 UTC on 2026-12-28, stopped in the partition's clock tree
stage after 12.4 minutes::

    started (UTC)         level            stage         wall (min)  peak (GB)  result
    2026-12-28T18:23:05Z  viterbi_decoder  synth         2.7         0.4        ok
    2026-12-28T18:27:00Z  viterbi_decoder  global_place  3.7         0.8        ok
    2026-12-28T18:30:42Z  viterbi_decoder  spares        0.1         0.2        ok
    2026-12-28T18:30:48Z  viterbi_decoder  detail_place  0.9         0.6        ok
    2026-12-28T18:31:44Z  viterbi_decoder  cts           12.4        1.2        failed

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    Error: cts.tcl, 376 ORD-2018

Line 376 is the stage's ``repair_design``, after its own edits of the tree (the wake-up
branch's buffers destroyed, register and RAM clock pins moved, leaf buffers resized by database
calls). The judged partition with the plan before its review had passed the same stage, so the
failure follows the netlist, not the command. A copy of the stage, stopped just before
``repair_design`` with every net's pins read through the timer without error, failed the same
way, and its database, written at that point and read in a new session with the same corners
and constraints, repaired without error (``PROBE repair_design ok``, setup +22.0 ps). The
resizer keeps an order of driver pins from before the edits, as an OpenROAD issue on module
swaps with the same error describes. The partition's stage is now two sessions, the tree
(``cts.tcl``, writing ``4_1_tree.odb``) and the repairs (``cts_repair.tcl``), at commit 8a497bf.
The top's clock tree stage edits its tree in the same way before ``repair_timing`` and passed
in both judged top builds; it was left as it is.

The run was started again from an empty folder at 8a497bf at 19:38 UTC.
