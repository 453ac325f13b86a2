core_clk skew below 0.40 ns without gate copies
===============================================

Runs skew-fc-1, skew-fc-2, skew-cts-0 to skew-cts-2, skew-gr-1 and skew-route-1 to skew-route-7,
all on route-13's netlist and placement. Figures are at the slow corner in functional mode, from
make clock-tree (column "tree") or, before routing, from the same check on estimates that the
layout wrote from the kit's extraction rules.

Cause
-----

route-13's core tree spans 2.796 to 3.256 ns. The earliest sinks are outbound FIFO entries 44 and
52, whose entry gates stand about 500 um from their registers, and the latest are four SPI shift
registers behind u_spi_slave/clockgate$_6, which the builder had padded with three buffer levels for
its four sinks. The builder balanced the tree, but on the layer values of the kit: on those
route-13's tree after the clock-tree stage reads 0.308 ns (skew-fc-2), and routed it is 0.460 ns.
Every branch came out about 0.1 to 0.25 ns faster once routed, each by its own amount, so the
balance was lost. The estimates from the extraction rules give 0.392 ns on the placement and 0.461
ns on the global routes (skew-fc-1), with the same sinks at both ends as the extraction. The global
routes are therefore where the tree can be judged and mended.

The builder's own skew bound does not reach the branches behind gates: bounded at 0.3 ns instead of
0.5 ns, it built the same core tree and reported its 888.7 ps of skew as within the bound
(skew-cts-2).

Change
------

- The clock-tree and global-route stages estimate wires from the extraction rules (tools/, commit
  755d94c). On route-13's placement the clock-tree stage then ends with hold met and 1,694 fewer
  cells (skew-cts-1 against skew-cts-0).
- A balance step (flow/clock_balance.tcl, commit 959e33e) follows the builder and runs again on
  the global routes before their repairs. It takes out a buffer that drives a single tree cell where
  that brings sinks more than 0.3 ns after the earliest one earlier, and puts delay cells ahead of
  every branch, from the gates below the root gate down to the leaf buffers, whose earliest sink is
  more than 0.3 ns before the latest, as far as no sink gets later than the latest. It replaces the
  trims of the gates right below the root gate. On the global routes of skew-gr-1 it took the
  tree from 0.384 to 0.303 ns with 1 buffer out and 3 delay cells in, and the check on those
  routes read 0.300 ns after the repairs.
- The SPI and interrupt outputs (commit 567d61d). The new trees moved the repairs' choices, and in
  skew-route-1 spi_miso and irq ended 0.082 and 0.064 ns short in the flow's extraction: a hold
  chain of the scan path and an inverter chain from placement hung on the pad wires, and the
  registers were made smaller. Their pads' wires come out 1.6 pF heavier once extracted (6.87
  against 5.25 pF for spi_miso, the bond pads) than any estimate shows, so the repairs see room
  there that is not. Each pad pin is now fed straight from its register, which is kept at sdfrbpq_2
  through the repairs, and the register's other loads hang behind a delay cell. A buf_16 between
  register and pad cost spi_miso 0.05 ns more (skew-route-4). The balance step puts no cell on the
  clock pad's net, which clocks these registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - skew-route-6
   * - core_clk tree skew (ns)
     - 0.460
     - 0.296
   * - earliest tree sink (ns)
     - 2.796, outbound FIFO entry 44 (u_write_gate branch)
     - 2.545, a lockup latch behind the tag table's clockgate$_6 (u_uas_gate branch)
   * - latest tree sink (ns)
     - 3.256, SPI shift_in_q[26] (u_frame_gate branch)
     - 2.840, crossbar u_bank_stage[2][0] (u_xbar_gate branch)
   * - core tree buffers, levels
     - 2,888, 16
     - 2,618, 14
   * - clock-pin slew, typical (ns)
     - 0.117
     - 0.115
   * - hold buffers, cells
     - 3,882, 61,797
     - 2,174, 58,924
   * - worst setup: core_clk, usb_clk, pcie_clk (ns)
     - +0.010, +0.25, +0.33
     - +0.003 (spi_miso), +0.21, +1.08
   * - worst hold, fast corner, core_clk (ns)
     - +0.06
     - +0.08
   * - clock network, typical (mW)
     - 16.28
     - 15.17

skew-route-6 meets setup and hold in every scene of the flow's extraction, make clock-tree passes
(usb_clk 0.186 ns, pcie_clk 0.214 ns), the router reports no violation, and make equivalence-final
ends EQUIVALENT with exit 0 in 20 s. make layout took 15 min 40 s on 4 threads, make clock-tree
5 min 12 s. skew-route-6 ran on 567d61d before two of its comments changed; skew-route-7 built
567d61d itself and gave the same figures, tree skew and equivalence verdict.

Not checked or left open
------------------------

- spi_miso has 0.003 ns in the flow's extraction, against 0.010 ns in route-13. Sign-off, whose
  extraction of the pad wires differs, was not run.
- The test clock trunk into the usb clock mux, which carries core_clk in shift mode only, now has a
  slew of 0.52 ns at its far buffer at the slow corner (route-13: at most 0.25 ns on any tree pin).
  No limit applies to it, and it was not traced.
- Power, scan shift, the reset checks and the bench on the netlist were not run on skew-route-6.
