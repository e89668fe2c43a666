Cell count and the number of decoders
=====================================

The statement of work sizes the detector at about 52,000 placed cells and accepts three or four
decoders after the trial synthesis. Both levels were synthesized at full size with three
decoders (``make synth-viterbi_decoder`` and ``make synth-hsscch_detector``, WC corner, LVT) on
the frozen RTL of commit baae1ca, and counted again after detailed placement. The counts were
recorded in commit 41a68a7.

====================================== ============ =============== ===============
level                                  synthesized  without buffers placed (no taps)
====================================== ============ =============== ===============
``viterbi_decoder`` (one copy)         31,894       28,550          31,116
``hsscch_detector`` (top logic alone)  16,794       15,211          17,492
all levels, three decoders             112,476      100,861         110,840
====================================== ============ =============== ===============

The synthesized figures come from ``build/*/reports/synth_stat.txt`` and the placed ones from
the placement runs (*Viterbi decoder placed in the top's outline* and *HS-SCCH detector placed
with the partition's views*). The top's synthesized count leaves out its 11 macro instances.

Three decoders already give about twice the planned 52,000 cells, and a fourth would add about
31,000 more, so ``DECODERS`` stays at 3, the value that comes nearest. Neither level was padded
or cut to reach the planned size. The difference comes from the plan's first estimate:

* A decoder's cell area is 4,298.7 um\ :sup:`2` with scan flops, 1.5 times the plan's
  2,800 um\ :sup:`2`. Of its cells, about 18,600 are the path metric store with its 16-input
  read network and its write multiplexers around the 3,584 metric flops. ASAP7 builds these
  from many small cells, so the count grows faster than the area.
* The top is 2,202.9 um\ :sup:`2` against the plan's 900 um\ :sup:`2`, mostly in the four
  input units (depuncturing tables, the write queue and the per-carrier state and
  configuration copies) and the 8-entry result queue.

The locked size limits hold. The size check allows 1.5 times the planned cells of each level
(45,000 for the decoder, 18,000 for the top), buffers and ties aside.
