Closure pass after the first whole sign-off run
===============================================

Stale data-in word after a core soft reset (R13)
------------------------------------------------

In signoff-2 the soft_reset run failed in the sign-off build and on both netlists while make bench
passed it. The four-state simulator showed it with seed 8 and verbose notes. The failing READ was the
first one after the core soft reset, not after the usb soft reset as the pending row had said::

    1188958 ns soft reset 4 written
    1291927 ns read-ready tag 51544 (command 33), 0 data-in and 0 data-out phases queued
    1292007 ns ERROR [soft_reset] data-in word 0 of tag 51544 (LBA 383) is 1179114b, expected e361c822
    1292027 ns ERROR [soft_reset] data-in word 1 of tag 51544 (LBA 383) is e361c822, expected 52428a37

Every word is the one expected before it, so exactly one word stood ahead of the READ's data. A core
soft reset cleared the core half of every crossing, and the data-in FIFO emptied, but the usb half of
the USB port kept its pending data-in word, its phase state and its order steps. A word of a READ that
the reset dropped was sent as the first word of the next data-in phase. Whether the pending register
held a word at the reset depended on how the two clocks lined up, which is why one build saw it and
the other did not.

A core soft reset now also resets the usb domain (commit b985a9c), as the interface specification's
reset table now states. The run passes in both simulators, and the sign-off bench and coverage checks
pass in a clean clone (coverage-3: lines 97.5%, branches 95.7%). The gate-level runs were not repeated.

Data-out space after ABORT TASK and a usb soft reset
----------------------------------------------------

Both known weaknesses were fixed in the RTL (commit f001816). At ABORT TASK the UAS unit sends a
withdrawal through the allowance crossing; the USB side clears the space left and returns a marker
after the last word that it read, and the core drops data-out words up to the marker before it takes
the next write page. The allowance count was widened to hold all eight pages, because a withdrawal
queued behind a grant that waited for words would never arrive: the errors run hung that way on the
first attempt (commands still outstanding at the end). A usb soft reset during a WRITE's data-out
phase now reports the WRITE to the engine, which ends it with ABORTED COMMAND as at a pcie soft reset.
Every bench run passes in both simulators. The directed runs that fail on the earlier RTL are not in
this pass.

Metal fill (fill-1)
-------------------

The kit's metal fill places squares on a fixed grid with 0.42 um of clearance to any drawn metal.
Over the logic the free space is strips 1 to 3 um wide between the wires, which rarely fit that grid,
so Metal2 reached 32.6% of the die and 15 windows of 800 um stayed under 25%. The own fill
(flow/metal_fill.py) cuts the space between wires into pieces 1 to 5 um wide and puts squares in open
areas, keeping out of memories, pads and the seal-ring band and drops pieces that break a width or
spacing rule. Measured with the kit's density deck on route-4's sealed GDS:

========= ============= ============ =========================
Layer     global before global after lowest 800 um window after
========= ============= ============ =========================
Metal2    32.6%         39.7%        32.4%
Metal3    39.6%         50.6%        39.8%
Metal4    40.8%         54.5%        38.4%
Metal5    41.9%         55.1%        42.6%
========= ============= ============ =========================

The fill and slit tables of the main deck pass on the whole chip, and the full main deck gave the
same markers with either fill on a 1 mm square. The full deck on the whole chip, LVS and a sign-off
DRC run with this fill have not been run.

Clock trees (tree-1, route-5)
-----------------------------

The latency report by sink class showed that the tree builder put the eight banks on a tree of their
own and clocked them 0.7 to 1.0 ns before the registers (core_clk skew 1.34 ns right after the
builder, before any repair). The memory clock pins are now taken off before the builder and rejoined
afterwards, each through a buffer on a net of its own gate's tree chosen to arrive 0.1 ns before the
median register. On route-4's placement core_clk tree skew fell to 0.65 ns, and hold buffers rose
from 906 to 1,614 at the tree stage, since the early memory clock had been covering the write-pin
hold. On the routed and extracted route-5 the slow-corner tree skew is 0.50 ns in core_clk, 0.29 ns in
usb_clk and 0.23 ns in pcie_clk.

route-5
-------

Synthesis of the fixed RTL gave 62,180 cells and 14,837 registers; the layout has 81,125 placed cells
(1,578,468 um2), no global-route overflow after the incremental repair, and no router or antenna
violation. The flow's own extraction shows core_clk setup at -0.07 ns on one path and every hold
check met (func fast +0.05 ns). No whole sign-off run has been made on it.

make clock-tree on route-5 (routed, extracted; 0.496 ns is the tree skew that the check judges, port registers on their own branch aside)::

    mode  corner domain        sinks  regs  mac  port   buf  gate  mux  lvl  fan ins_min ins_mean ins_max   skew   tree    sta sink_sl tree_sl
    func  slow  core_clk      10310 10299   11     3  3797  1317    0   16    8   0.206   2.541   2.812  2.606  0.496  2.651   0.213   0.362
    func  slow  usb_clk        1660  1660    0   103   324    49    1   10    8   1.038   1.906   2.046  1.008  0.291  1.614   0.122   0.157
    func  slow  pcie_clk       2890  2890    0     0   526    90    1   12    8   1.975   2.113   2.203  0.228  0.228  1.560   0.096   0.155
    func  slow  pcie_tx_clk       1     0    0     0     0     0    0    0    0   2.017   2.017   2.017  0.000  0.000  0.000   0.078   0.078
    shift slow  core_clk      10306 10295   11     3  3795  1316    0   16    8   0.206   2.541   2.812  2.606  0.496  5.152   0.213   0.362
    shift slow  usb_clk        1660  1660    0   103   324    49    1   13    8   2.087   2.955   3.095  1.008  0.291  5.152   0.122   0.157
    shift slow  pcie_clk       2890  2890    0     0   526    90    1   14    8   2.627   2.765   2.855  0.228  0.228  5.152   0.096   0.155
    shift slow  pcie_tx_clk       1     0    0     0     0     0    0    0    0   2.669   2.669   2.669  0.000  0.000  0.000   0.078   0.078

    CLOCK-TREE PASS skew <= 0.5 ns (slow), fanout <= 8, clock-pin slew <= 0.15 ns (typ)
