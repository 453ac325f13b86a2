Whole sign-off runs
===================

Two whole runs of ``signoff run signoff/bridge_chip.toml`` were made in this pass. The first,
signoff-1, read the layout of route-3 with decap cells in the rows; it found the configuration's gaps
and was stopped after its density table to free the machine for the second. The second, signoff-2,
read the layout of route-4, the frozen RTL with its clock gates, and the configuration as committed.

First run
---------

The first start failed at once: with the layout given as DEF, the sign-off export did not know the
pad ring's cells or the kit's bond pad. The I/O library's LEF now comes in through one macro entry,
and the bond pad, for which the kit has no Liberty file or model, has small views of our own in
views/. The power workload of the locked limits is named test=full_load, so the run of that name lost
its explicit seed (the bench's default is the same).

.. list-table:: signoff-1, checks that did not pass
   :header-rows: 1

   * - Check
     - Report
     - Fix
   * - rtl, equiv
     - ``[[inserted]] ports: scan_in* matches no port of the final netlist``
     - the chains use usb_data in test mode only, so no port is listed
   * - crossings
     - 37,116 crossings with no entry: FIFO Gray pointers, FIFO words, domain reset synchronizers
     - listed as synchroniser, qualified and reset crossings
   * - clocks
     - ``port_skew/func/slow_1p08V_125C/core_clk: 2.5106 ns (at most 0.5), irq_q at 0.193, mean 2.704``;
       usb_clk 0.673 ns (at most 0.6)
     - the USB I/O registers and the SPI and interrupt output registers are clocked early on purpose,
       and are listed as offset groups
   * - macros
     - the bond pad's pin is an input in the kit's LEF and an inout in our views
     - views corrected
   * - mutants
     - 23 of 30 caught over all modules (26 needed), 16 of 20 in control logic (14 needed)
     - four bench checks added; three survivors change no port (a busy term, a flag that is never read
       after release, a counter bit that only TLPs over 64 words reach)
   * - drc (density table)
     - Activ 37.05%, GatPoly 16.76%, Metal1 45.6%, Metal2 32.62% (35% needed), Metal3 to Metal5 40 to
       42%; 46 windows of 800 um under 25% on Metal2 to Metal5 (M2Fil.h to M5Fil.h)
     - open: the kit's metal fill leaves the logic's windows short; a fill of our own between the wires
       was tried and did not place in time

Passed in signoff-1: lock, design, size, structure, placement, antenna, bench (16 of 16), coverage,
parasitics, electrical, slack (36 of 36), corners, grid, exceptions, constrained, sdc, gatesim (22 of
22), power, ir and routing (5 of 5).

Second run
----------

signoff-2 ran from 05:53 to 07:49 on route-4, with the configuration of a42de62, the pad views
corrected (abddaba), the bench of 314febb and the pending list of f15f988. Its verdict: ``SIGNOFF
FAIL bridge_chip (not signed off): 24 passed; failed: bench, coverage, gatesim, drc, record; open:
mutants``.

.. list-table:: signoff-2
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, antenna, parasitics, electrical, corners, grid,
       macros, exceptions, constrained, sdc, crossings (8 of 8), clocks (16 of 16), equiv (6 of 6),
       rtl (6 of 6), slack (36 of 36), power, ir, routing (5 of 5)
     - pass
   * - ir
     - VDD 0.26% (3.06 mV worst), VSS 0.17% (2.09 mV), fed at the four pads of each rail
   * - bench
     - 15 of 16: ``run/test=soft_reset,seed=8: BENCH FAIL, after: 1286033 ns ERROR [soft_reset]
       data-in word 0 of tag 11526 (LBA 279) is 594357dc, expected d3b36634``
   * - coverage, mutants
     - stop on the soft_reset run
   * - gatesim
     - 20 of 22: soft_reset fails on the synthesized and on the final netlist from every start
   * - drc
     - 3 of 8: front end, wells and back end clean (1,182 Pad.fR markers where a bond pad meets its
       I/O cell, noted and not counted); density fails: ``M2.j`` (global Metal2 under 35%) and 15, 15,
       9 and 10 windows of 800 um under 25% on Metal2 to Metal5 (``M2Fil.h`` to ``M5Fil.h``)
   * - lvs
     - pass, 28 of 28
   * - goals
     - pass: bench_full_load_mbps 90.9, bench_status_latency_cycles 4
   * - record
     - ``runs/signoff.csv has no row for bridge_chip: run once with --record``

The soft_reset run passes in make bench and fails in the sign-off build, in the four-state
simulator (same error, tag 51544) and on both netlists. In each, a READ after the usb soft reset gets
one data word from a READ that the reset cut, ahead of its own words. That is the case of design
review R13, which the bench had covered only in the build where it passes. The cause is not found;
the fix will be a change after the freeze, with this failing run as its reason.

Not run in this pass: a whole run with every check passing, a run with --record (so the record check
has no table to compare with), and the kit's extra DRC rules, which are left out as at a release. The
figures of signoff-2 include die_area_um2 = 9.7969e+06, core_area_um2 = 5.5974e+06, cell_area_um2 =
1.5711e+06 and synth_cells = 61,864.

