Bank access
===========

A decoder reads its soft bits from the eight banks through the crossbar. The specification
allows at most 4 cycles from the decoder's request (its fetch register) to the word at its
branch-metric input register, for the farthest bank and without contention. This document gives
the measured latency of every decoder-bank pair and the setup slack of the two register-to-register
paths that make up the access.

Latency
-------

The unit bench of the crossbar and the banks (``tb/bank_crossbar_tb.sv``, run by
``make crossbar``) fills all eight banks, then has each decoder fetch from each bank alone and
counts the cycles from ``fetch_valid`` to the word at the decoder's input register. It fails
above 4 cycles. The run recorded in commit 6889f13, on the crossbar and banks of the frozen RTL
(commit baae1ca), gives:

========= ===== ===== ===== ===== ===== ===== ===== =====
decoder   bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7
========= ===== ===== ===== ===== ===== ===== ===== =====
0         4     4     4     4     4     4     4     4
1         4     4     4     4     4     4     4     4
2         4     4     4     4     4     4     4     4
========= ===== ===== ===== ===== ===== ===== ===== =====

With all three decoders and the input unit's writes on one bank, the worst latencies are 4, 5
and 6 cycles for decoders 0, 1 and 2 (the bench's limit is 6, one extra cycle for each
decoder ahead in the round-robin order), and no write waits more than 4 cycles for its grant.

Measurement on the whole design
-------------------------------

The top-level testbench measures the same access through the real decoders, crossbar and banks.
Its bank access run loads all eight banks, then gives each decoder one 16-step job on each bank
in turn. The other two decoders are idle and no soft bits arrive, so no fetch meets another
request or a write. For every fetch the bench counts the clock edges from the edge that loads
the decoder's fetch register (``fetch_valid`` high at the port of ``u_decoderN``) to the edge
that loads the requested word into the decoder's branch-metric input register (``word_data``
inside the partition), and it checks the word against the bank. The run fails if any pair takes
more than 4 cycles, prints the worst count of each pair and ends with ``BANK ACCESS PASS`` or
``BANK ACCESS FAIL``.

The bench takes over the decoders' ``job_*`` ports with ``force``, loads the bank RAMs and reads
the decoder ports, ``word_data`` and ``word_full`` by hierarchical names. The netlists keep all of
these names, so you can run the same measurement on the RTL and on the gate-level netlists with
the targets below.

=========================== ==================================================================
command                     what it runs
=========================== ==================================================================
``make bank-access``        the RTL, with Verilator
``make bank-access-gates``  the top's netlist and the partition's netlist (``HSSCCH_NETLIST``,
                            ``VITERBI_NETLIST``, by default both ``6_final.v``), with Icarus
                            and the kit's cell models
``make bank-access-late``   a copy of the RTL in which bank 7 has one more register in its return
                            path. It passes only if the measurement fails with 5 cycles for bank 7
                            and 4 for the other banks.
=========================== ==================================================================

``make bank-access`` on the RTL of commit 6431ab5, the last RTL change, gives the counts below,
as it did on the RTL of ac79a91 before the six top-level mends. ``make bank-access-gates`` gives
the same 24 counts on the netlists of both levels that ``make signoff`` built for release 1.2
(commit 28d0205, ``runs/make_signoff.rst``, section Release 1.2), for release 1.1 (commit
bf4ab09), for release 1.0.1 (commit 3272482) and for release 1.0 (commit 053c8f0). It gave the
same counts on every earlier netlist it was run on, among them the layouts recorded in
``runs/viterbi_decoder_final.rst`` and ``runs/hsscch_detector_final.rst`` (commit 2715c6e).

========= ===== ===== ===== ===== ===== ===== ===== =====
decoder   bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7
========= ===== ===== ===== ===== ===== ===== ===== =====
0         4     4     4     4     4     4     4     4
1         4     4     4     4     4     4     4     4
2         4     4     4     4     4     4     4     4
========= ===== ===== ===== ===== ===== ===== ===== =====

On the same RTL, the measurement of the late copy that ``make bank-access-late`` builds fails
with 5 cycles on bank 7 and gives 4 on the other 21 pairs, as the target requires::

   ERROR at cycle 3989: bank access: decoder 0 to bank 7 takes 5 cycles, limit 4
   ERROR at cycle 3989: bank access: decoder 1 to bank 7 takes 5 cycles, limit 4
   ERROR at cycle 3989: bank access: decoder 2 to bank 7 takes 5 cycles, limit 4
   BANK ACCESS FAIL (3 errors)

Setup slack of the access paths
-------------------------------

The access spans two register-to-register paths, each of one 1.25 ns cycle: the request path
from the decoder's fetch register to the bank's request register at the top, and the return
path from the bank's read register to the decoder's branch-metric input register. The table
gives the worst setup slack of each at SS with 5% OCV, from flat timing of both levels'
netlists with their extracted parasitics (``make flat-timing`` in the ``make signoff`` of release
1.2, commit 28d0205, ``runs/make_signoff.rst``, section Release 1.2). The table was generated by
that run and copied into ``doc/generated`` in the commit that brought this paragraph. Request
paths have +340.9 to +546.6 ps and return paths +512.7 to +684.6 ps. Every flat-timing session
passed, with setup +11.8 ps at SS inside the partitions and hold +10.0 ps at FF. Release 1.1's
layouts (commit bf4ab09) gave +251.4 to +463.4 ps and +355.6 to +638.3 ps, release 1.0.1's layouts (commit 3272482) gave +256.7 to +489.4 ps and +229.3 to
+649.2 ps, release 1.0's layouts (commit 053c8f0) gave +287.6 to +497.3 ps and +314.5 to
+655.7 ps, and the layouts recorded before them (``runs/hsscch_detector_final.rst``, commit
2715c6e) +230.7 to +477.7 ps and +265.9 to +660.2 ps.

.. include:: generated/pair_slack.rst
