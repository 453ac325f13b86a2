Power, scan shift and the route-6 layout
========================================

Runs signoff-3, power-3, power-4, scan-power-1, tree-2, signoff-4, route-7, tree-3 and power-5. Power figures are at the
typical corner (typ_1p20V_25C); SRAM power rests on the SRAM Liberty model alone and is an estimate.

Whole sign-off of route-5 (signoff-3)
-------------------------------------

route-5 (commit f8b256a, RTL f001816) went through the whole sign-off run. The run was stopped by the
machine's memory limit after 66 minutes, while a second sign-off run was going on beside it, before
drc, lvs and the record. The checks that it reached:

- lock, design, size, structure, placement, antenna, crossings, equiv, bench (17 of 17), coverage,
  parasitics, electrical, slack (36 of 36), corners, grid, exceptions, clocks, constrained, sdc, rtl,
  power, macros and ir passed. The flow's own extraction had shown core_clk setup at -0.07 ns on the
  spi_miso output; sign-off's timing meets it.
- gatesim failed only on its pending row: every run passes on both netlists ("nothing fails under the
  pending row bridge_chip:gatesim:*: remove the row").
- mutants: 25 of 30 caught over all modules (26 needed), the control-logic draw passed. Survivors over
  all modules: 0, 10, 15, 18 and 29; in control logic 90, 91, 97 and 105.

Mutant survivors
----------------

A new round of the errors run holds a READ's first sub-command at the SSD, so that its second,
placed in page 2 after an aborted WRITE freed it, completes first; the READ's data must still begin
with its first LBA. It catches survivor 29 (page_first[2] inverted): word 0 came from LBA 3832 instead
of LBA 3800. It was checked by applying the mutation by hand to a copy of the RTL. For the others:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no bench run sees it
   * - 0
     - data mover ready for data-out words with no active page
     - the USB side reads only against space granted with an active page; after an abort the drain
       takes the words, and a usb reset clears the crossing in the cycle that ends the phase
   * - 10
     - TLP unit clock enable always on
     - the unit answers up to one core cycle sooner; the only latency that the specification states
       (status IU within 8 cycles) can only get shorter
   * - 15
     - entry_ended set on release
     - entry_ended is read only with entry_issued, which release clears
   * - 18
     - bit 6 of the outbound words_left stuck at 0
     - an outbound TLP is at most 4 + 32 words (specification, PCIe streams), so the bit is never set
   * - 90, 91
     - answer_issued stuck at 1
     - the retirement scan frees the entry a few cycles later anyway; only a command sent right behind
       the ABORT TASK with all 16 entries in use could show it, and the interface specification does
       not say when that entry is free
   * - 97
     - the data-in merge ignores pending_last_q
     - needs an ABORT TASK or pcie reset in the 2 to 4 core cycles between a READ's read-ready IU and
       its first word while the previous phase's last word waits for room; no run sweeps that window
   * - 105
     - out_word_last never reset
     - read only with out_word_valid, which is reset, and every load writes both

A new round abort_in_page_wait of run data_out_cut holds seven of the eight pages at the SSD, so that a
16-block WRITE gets one page while the host offers all its words, and aborts it while it waits. It
fails on the frozen RTL e0b6d7a: "1044 data-out words read of a WRITE that can hold one page (1024
words)", then "WRITE data at LBA 8300 word 0 is f1e4db09, expected d2417460", which is the aborted
WRITE's word 1024. It passes on the current RTL in Verilator and in the four-state simulator.

Enables that follow the work (power-3 on route-6)
-------------------------------------------------

The breakdown by unit on route-5 showed the causes named in the pending row. The UAS and engine unit
gates were open 87% and 86% of the half-load run: the command builder's busy stayed high while any
command was owed, waited for pages, held a page or had a data phase open, and the UAS unit's while any
tag entry was allocated. Those two units took 8.7 of the 16.4 mW at half load.

Commit edc47d2 makes each busy output high only in cycles in which one of the unit's registers would
load; completions, dones and pages wake the units through the existing wake terms, and the UAS wake
also takes completion_pending, so that a done is still taken in its first cycle (status latency stays
at 4 cycles). Each crossing FIFO's read pointer synchronizers are clocked only while the write side has
words not yet seen read. A gate on the write pointer synchronizers with a one-bit wake was tried and
dropped: full-load throughput fell from 94.7 to 91.0 MB/s.

While the four-state reset_sweep run was run on the new timing, it showed that spi_miso was driven for
two core cycles after each reset release with spi_cs_n high, since the cs_n synchronizer clears to 0.
Commit f72aa77 drives spi_miso only within a frame.

route-6 is the layout of this RTL (commit 99eeee4), built in a fresh clone: 62,234 synthesized cells,
14,837 registers, 81,453 placed, cell area 1,588,164 um2, utilization 54.1%, no router violations.

.. list-table:: make power, mW
   :header-rows: 1

   * - Workload
     - Std cells route-4 (power-2)
     - Std cells route-6 (power-3)
     - SRAM
     - Core route-6
     - Ratio route-6
     - Limit
   * - idle
     - 4.420
     - 3.846
     - 0.004
     - 3.850
     - 20.6% (std cells)
     - 15%
   * - half load
     - 16.530
     - 9.629
     - 0.089
     - 9.718
     - 51.5% (core)
     - 60%
   * - full load
     - 23.408
     - 18.715
     - 0.153
     - 18.868
     -
     -

.. list-table:: route-6 by class, mW (internal and switching; leakage apart)
   :header-rows: 1

   * - Class
     - Idle
     - Half load
     - Full load
   * - clock tree (buffers, gates, clock nets)
     - 2.473
     - 4.880
     - 9.572
   * - sequential
     - 1.071
     - 3.032
     - 6.769
   * - combinational
     - 0.145
     - 1.559
     - 2.216
   * - SRAM (estimate)
     - 0.000
     - 0.085
     - 0.149
   * - leakage, standard cells
     - 0.157
     - 0.158
     - 0.158

The half-load ratio now meets its limit. The idle ratio got worse although idle power fell, since
full-load power fell more. The three clock trees that run free from the pads take 2.403 mW in every
workload (core_clk pad 1.399, pcie test mux 0.577, usb test mux 0.427 mW). The full table by unit is in
build/power/power.rpt of make power.

Free clock trees at idle
------------------------

A trace of route-5's free trees, down to the first gate or clock pin, found 156 sinks on the core_clk
tree, 229 on the usb tree and 76 on the pcie tree: FIFO pointer and running-flag synchronizers, reset
synchronizers, the USB port registers, the unit gate enable registers and the clock gates' own clock
pins. The sink pins take only 0.19 of the 2.37 mW; wires and buffers take the rest, and 52 single-load
buffers on the core tree (0.49 mW) balance the small free branches against the deep gated trees.
The trunk from the core clock pad to the two test muxes (0.14 mW) serves only test mode.

Attempt 3 on idle (power-4): a gate on that test trunk, enabled by test_mode; each FIFO's running-flag
synchronizer moved onto its side's gate; reset synchronizers clocked only until they release; and the
write pointer synchronizers behind a gate opened by a synchronized copy of "words unread". The bench
passed (24 of 24 in both simulators), but the layout stopped at global route with overflow (290 gcell
edges over capacity near 1714, 1339 um), so it was compared with route-6 at the same stage, with wires
estimated from the placement:

.. list-table:: power-4, global route, wires estimated
   :header-rows: 1

   * - Layout
     - Idle std cells mW
     - Full load std cells mW
     - Idle ratio
     - Half-load ratio
   * - route-6
     - 4.071
     - 19.290
     - 21.1%
     - 51.9%
   * - attempt 3
     - 3.406
     - 18.420
     - 18.5%
     - 50.6%

It saves 0.67 mW at idle, not the 0.95 mW that 15% needs, and it was not kept. What remains is the
free core_clk tree itself: only a gate at its root, with the wake sources synchronized to it and the
few always-needed registers on a short ungated branch, removes it (estimated 1.2 to 1.4 mW).

Scan shift (scan-power-1, route-5)
----------------------------------

make scan-power takes the scan shift simulation's activity, on route-5's netlist with extracted
parasitics, over 60 shift cycles once every chain is full of a pattern, at 20 MHz.

.. list-table::
   :header-rows: 1

   * - Chain data
     - Toggles per flop per cycle
     - Std cells mW
     - SRAM mW
     - Core mW
     - Core against full load
     - VDD drop
     - VSS drop
   * - 0101
     - 0.998
     - 57.40
     - 6.66
     - 64.07
     - 2.72
     - 13.86 mV, 1.16%
     - 10.00 mV, 0.83%
   * - 0011
     - 0.499
     - 40.73
     - 5.51
     - 46.24
     - 1.96
     - 8.57 mV, 0.71%
     - 6.13 mV, 0.51%

The full-load figure of the ratio is power-2's (23.56 mW core). Each of the eight supply pads is a
source where the pad ring joins the core ring; the worst drop is at the south-west corner of the core.
The drop scales with current, so the highest shift clock that keeps 2% is about 34.7 MHz with 0101
and 56 MHz with 0011 (linear estimates; shift timing at those clocks was not checked). The SRAMs draw
5.5 to 6.7 mW in shift, since chain data toggles their enables.

Clock tree of route-6 (tree-2)
------------------------------

make clock-tree fails on route-6: core_clk tree skew 0.788 ns at the slow corner (route-5: 0.496 ns),
from 2.449 ns at the earliest sink (a lockup latch) to 3.237 ns at u_core/u_xbar/address_q[1][*]. The
late sinks all sit under the xbar unit gate, behind four sg13g2_buf_2 levels stacked at one spot
(1434 to 1460, 620 um) and a register-level gate that adds 0.44 ns; of the 51 sinks later than 2.9 ns,
50 are xbar registers and one is the clock pin of bank 0, which joins the same branch. usb_clk skew is 0.259 ns and pcie_clk 0.271 ns. The tree builder's
result moved with the netlist; route-7 below removes the cause.

Whole sign-off of route-6 (signoff-4)
-------------------------------------

route-6 went through the whole sign-off run with --record in its fresh clone. It was stopped after 95
minutes, in lvs, once route-7 (below) had replaced it. Every check that it finished passed except
mutants: 25 of 30 caught over all modules. Survivor 29 was now caught, and a new draw (19, bit 1 of
the tag-entry index held in slot 11 of the UAS status queue) survived. Of the kit's main deck, the
front-end and well rules had no marker; the back-end rules had the bond pads' Pad.fR notes (1,182)
and one M1.e marker, two Metal1 lines 0.18 um apart over 3.1 um at (1926.5 to 1929.8, 789.3 to
789.5) um. The density deck had not ended.

Clock trees without the smallest buffer (route-7, tree-3)
---------------------------------------------------------

The late branch of route-6 was four sg13g2_buf_2 levels that the tree builder stacked at one spot,
each adding 0.11 to 0.15 ns. Commit a38247d leaves sg13g2_buf_2 out of the tree builder's buffer
list. route-7 is route-6 rebuilt from the tree stage with that change.

.. list-table:: make clock-tree, slow corner, functional mode
   :header-rows: 1

   * - Domain
     - route-6 tree skew ns
     - route-7 tree skew ns
     - route-7 insertion min / mean / max ns
     - route-7 tree buffers
   * - core_clk
     - 0.788
     - 0.452
     - 2.382 / 2.594 / 2.834
     - 3,418 (route-6: 3,836)
   * - usb_clk
     - 0.259
     - 0.280
     - 1.787 / 1.921 / 2.067 (port registers at 1.01 to 1.11 apart)
     - 341
   * - pcie_clk
     - 0.271
     - 0.251
     - 1.965 / 2.168 / 2.215
     - 532

route-7: 82,260 placed cells, cell area 1,607,118 um2, utilization 54.4%, no router violations; the
flow's own extraction shows core_clk setup at -0.04 ns (the spi_miso output, which sign-off met on
route-5) and hold met in every scene (+0.04 ns at the fast corner).

The clock trees cost more at idle with buf_4 as the smallest buffer (power-5 on route-7):

.. list-table:: make power, mW
   :header-rows: 1

   * - Workload
     - Std cells
     - SRAM (estimate)
     - Core
     - Ratio
     - Limit
   * - idle
     - 4.263
     - 0.004
     - 4.267
     - 22.6% (std cells)
     - 15%
   * - half load
     - 9.848
     - 0.089
     - 9.937
     - 52.1% (core)
     - 60%
   * - full load
     - 18.902
     - 0.153
     - 19.054
     -
     -

By class at idle, half and full load: clock tree 2.875, 5.079 and 9.727 mW; sequential 1.071, 3.029
and 6.765; combinational 0.160, 1.583 and 2.252; standard-cell leakage 0.157. The clock tree at idle
rose from 2.473 to 2.875 mW against route-6. The skew limit is kept, and idle stays a listed miss.

Survivor 19 of signoff-4 is not caught. The status queue only reaches slot 11 if its head is blocked
with eleven statuses behind it: withholding status space does not do it, since the 8-entry status
crossing and the output register take nine statuses first. An extension of status_hold that sends a
READ with data-in space withheld and then fifteen commands without data passed on a copy of the RTL
with the mutation applied by hand, because the READ's status did not reach the head first. It was not
kept. The mutant check stays at 25 of 30 (listed).

Scan shift on route-7 (scan-power-2)
------------------------------------

make scan-power on route-7, typical corner, 20 MHz, against power-5's full load (18.90 mW standard
cells, 19.05 mW core):

.. list-table::
   :header-rows: 1

   * - Chain data
     - Std cells mW
     - SRAM mW
     - Core mW
     - Core against full load
     - VDD drop
     - VSS drop
   * - 0101
     - 58.85
     - 7.44
     - 66.29
     - 3.48
     - 14.14 mV, 1.18%
     - 10.14 mV, 0.84%
   * - 0011
     - 42.03
     - 5.12
     - 47.15
     - 2.48
     - 8.68 mV, 0.72%
     - 6.20 mV, 0.52%

The worst node is at the south-west corner of the core, near (386, 658) um. The highest shift clocks
inside 2%, by linear scaling, are 34.0 MHz (0101, VDD) and 55.4 MHz (0011, VDD). The sources stand
where the pad ring joins the core ring; the core ring joins it on the west and east edges only, so the
north and south supply pads feed through the pad ring, whose own resistance is not modelled.

Whole sign-off of route-7 (signoff-5)
-------------------------------------

route-7 went through the whole sign-off run with --record in its fresh clone, from 18:08 to 19:46
UTC (98 minutes, with other work on the machine). SIGNOFF OPEN: 26 checks pass; mutants and drc fail
on their pending rows; the record wrote 22 figures to runs/signoff.csv. The excerpt is in
runs/signoff-5.txt.

- slack: 36 of 36. Worst setup +0.141 ns at the slow corner (bank 0 A_DOUT[31] into the crossbar's
  read data register); worst hold +0.027 ns at the fast corner in both modes (crossbar address into
  bank 0 A_ADDR[1]); spi_miso output setup +0.252 ns at the slow corner.
- ir: VDD 0.211% (2.54 mV), VSS 0.145% (1.74 mV), limit 1.6%.
- coverage: lines 98.2%, branches 96.5%. bench 17 of 17; gatesim 24 of 24; lvs 28 of 28.
- drc: one M1.e marker at (1927.70, 789.43) um, the route-6 marker again; density passes.
- mutants: 25 of 30 over all modules, the same survivors as signoff-4.

The own checks on route-7: clock-tree, utilization (41.0% and 54.4%), clock-gating (97.8%),
scan-shift, reset-x-netlist, scan-power and equivalence-final pass; power fails on idle.

Metal1 beside the memories (drc-probe-1)
----------------------------------------

The M1.e marker of signoff-4 and signoff-5 is a router Metal1 jog between two Via1 cuts, 0.18 um
above the pin edge of the PRP memory, where the macro has a 0.6 um wide Metal1 line. The router holds
the 0.18 um minimum of narrow lines, while the kit's M1.e asks 0.22 um beside a wide line over more
than 1 um. In a scratch build, route-7 was routed again from the detailed-route stage with Metal1
obstructions 0.5 um wide around every memory (now in flow/route.tcl, route-8): the router reported no
violation. The kit's DRC deck (back end, flat) was then run on a 60 x 40 um clip of each GDS around the
marker: route-7's clip shows the M1.e marker, the new one does not; both clips show the same other
markers (V1.a, V1.c, M1.a and others), which lie on the clip's cut edges. The whole chip was not
checked with the change, nor timing, LVS or the record, so the change is not in the flow yet.
