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
above 4 cycles. The current run gives:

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

Setup slack of the access paths
-------------------------------

The access spans two register-to-register paths, each of one 1.25 ns cycle: the request path
from the decoder's fetch register to the bank's request register at the top, and the return
path from the bank's read register to the decoder's branch-metric input register. The table
gives the worst setup slack of each at SS with 5% OCV, from flat timing of both levels'
routed netlists with their extracted parasitics (``make flat-timing``).

.. include:: generated/pair_slack.rst
