HS-SCCH detector clock tree
===========================

This is the first clock tree of the top, ``make cts-hsscch_detector`` on the placed database of
*HS-SCCH detector placed with the partition's views*, on 6 threads, with the stage that commit
bb817d0 records. The stage takes the eight banks' clock pins off ``core_clk``, builds the tree
over the top's registers and the three partitions' clock pins, and then joins each bank's clock
pin to the leaf net of the request register that drives its enable, so that the banks hang on
the register tree. It reads the constraints again with ``clock_tree_built`` set, repairs setup,
then hold at SS and FF with 10 ps of margin, and legalizes.

The partition's slow view gives a clock tree path of 10,324 ps, the delay of its unbuffered
clock net (see the placement record), which the tree builder would try to balance against the
top's registers. The stage reads that figure and, since it is longer than a period, leaves the
partitions' insertion out of the balance (``-no_insertion_delay``), so the partitions' clock
pins are balanced against the registers::

    hsscch_detector: partition clock insertion at the slow corner from its view: 10323.91113 ps
    hsscch_detector: partition insertion left out of the balance
    [INFO CTS-0010]  Clock net "core_clk" has 2458 sinks.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 559 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1549 hold buffers.

The clock arrivals at SS after repair are::

    top core_clk registers: 2455, arrival 189.0 to 235.7 ps, mean 205.0 ps
    g_bank[4].u_soft_bank.u_bank_ram.u_ram/clk: arrival 302.3 ps    (latest bank)
    g_bank[7].u_soft_bank.u_bank_ram.u_ram/clk: arrival 214.3 ps    (earliest bank)
    u_decoder0/core_clk: arrival 190.7 ps
    u_decoder1/core_clk: arrival 166.9 ps
    u_decoder2/core_clk: arrival 186.2 ps

The banks are clocked 9 to 97 ps after the mean of the registers, because each hangs at the end
of its request register's leaf net. That costs hold buffers on the RAM inputs (189 of the hold
buffers end on a RAM pin) and leaves the bank read paths their slack. Most of the other hold
buffers lie on the scan paths between neighbouring flops (283 end on an SI pin), which are timed
in the functional constraints of the flow because the scan enable is left free there.

With propagated clocks the timer no longer adds the view's clock tree path, and the request
slacks after the tree (+224.1 to +464.9 ps) match the placed figures from the corrected views
(+240.0 to +468.1 ps). The return slacks are +562.7 to +676.9 ps. The table of all 24 pairs is
in *Floorplan*.

======================================== ======================= =======================
figure                                   placed                  clock tree built
======================================== ======================= =======================
stage reached                            detailed placement      clock tree, repaired
worst setup slack at SS                  +112.9 ps               +78.5 ps
total negative slack at SS               0 ps                    0 ps
worst hold slack at SS and FF            not timed               +17.5 and +8.5 ps
worst request path                       +240.0 ps               +224.1 ps
worst return path                        +593.0 ps               +562.7 ps
overflow                                 not routed              not routed
DRC count                                not routed              not routed
top cells (taps aside)                   17,492                  19,468
top cell area                            2,399.1 um\ :sup:`2`    2,580.1 um\ :sup:`2`
======================================== ======================= =======================

The balance that the routed views will need was tried on the same placed database with a
scratch copy of the views whose clock tree path was set to 250 ps at SS (120 ps at FF). The
tree builder then made a tree of its own for the three partitions and put 7 delay buffers ahead
of the registers' tree, so that the partitions' clock pins are reached about 250 ps before the
registers::

    hsscch_detector: partition clock insertion at the slow corner from its view: 250.0 ps
    [INFO CTS-0011]  Clock net "core_clk" for macros has 3 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2455 sinks.
    [INFO CTS-0036]  inserted 7 delay buffers
    top core_clk registers: 2455, arrival 397.6 to 436.1 ps, mean 407.7 ps
    u_decoder0/core_clk: arrival 157.1 ps
    u_decoder1/core_clk: arrival 142.8 ps
    u_decoder2/core_clk: arrival 151.6 ps

That run is not a result, since the arcs of those views still leave out the partition's tree.
It shows only that the stage balances by the figure in the views (worst setup slack +80.6 ps,
hold +18.8 and +8.4 ps, 1,167 hold buffers).

The worst setup path after the tree is the one of the placed run, from the code selector's
``result_carrier`` register to a result queue entry (9 gates and 6 buffers). The
partition's internal insertion is not part of these figures, because the views carry none, so
the figures are estimates. The pair slacks will move by it once the routed views exist, and the
tree will then balance the partitions against the registers by the figure in their views.
Clock-pin slew, skew at the port registers and the four-cycle bank access on the built tree were
not measured.
