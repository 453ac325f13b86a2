Metal1 keep-out, the ninth status slot and the root gate of the core clock
==========================================================================

Runs route-8, signoff-6, mutants-1, power-6, tree-4, root-gate-1, capture-1, make-signoff-1, route-9,
tree-5, power-7 and signoff-7. Power figures
are at the typical corner (typ_1p20V_25C); SRAM power rests on the SRAM Liberty model alone and is an
estimate.

Metal1 beside the memories (route-8, signoff-6)
-----------------------------------------------

drc-probe-1 had removed the M1.e marker beside the PRP memory in a clip of a scratch layout. Commit
31208c8 puts its Metal1 obstructions, 0.5 um wide around every memory, into the detailed-route stage.
route-8 is route-7 from that stage on: the same placement and trees (commit a38247d's), routed again
with the keep-out. The router reported no violation; routing, extraction, fill and GDS took 9
minutes.

signoff-6 is the whole sign-off run of route-8 with --record, 21:04 to 22:41 UTC (97 minutes). It ran
with the bench of the commit before the statuses_behind_read round and with the drc and mutants
pending rows still in place. Excerpt in runs/signoff-6.txt; the 22 figures are in runs/signoff.csv.

- drc: no marker beyond the 1,182 Pad.fR notes where each bond pad meets its I/O cell, which are not
  counted. The check failed only because its pending row then stood over a passing check; the row is
  removed.
- lvs 28 of 28, routing (no router violation), antenna, grid and macros pass.
- slack 36 of 36. Worst setup +0.142 ns (slow, bank 0 A_DOUT[31] into the crossbar's read data
  register); worst hold +0.022 ns (fast, both modes, crossbar address into bank 0 A_ADDR[1]); spi_miso
  output setup +0.252 ns (slow).
- ir: VDD 0.211% (2.54 mV); power 77.5 mW with pads in sign-off's own workload.
- coverage lines 98.2%, branches 96.5%; bench 17 of 17; gatesim 24 of 24.
- mutants: 25 of 30, since the run had the old bench (see mutants-1).
- lock passes (2 of 2): the run had the locked limits beside it.

The own checks on route-8: clock-tree passes (tree-4: core_clk 0.438, usb_clk 0.280, pcie_clk 0.250 ns
at the slow corner; 3,418 core tree buffers; clock network 17.6 mW typical), utilization 41.0% and
54.4%, clock-gating 97.8%, scan-shift and reset-x-netlist pass; power fails on idle (power-6).

The ninth status slot (mutants-1)
---------------------------------

The survivor of signoff-5 and signoff-6 is the inverted output of bit 56 of the UAS status queue's
slot data. In the mutant check's own model, slot_data is 20 slots of 5 bits with the head at the top,
so bit 56 is entry bit 1 of slot 8, counting the head as slot 0: it is reached once nine statuses
wait in the queue. Earlier runs filled the queue nine deep, but with a spare response in slot 8, whose
entry field is never read.

The new round statuses_behind_read of run status_hold (commit 921e0f5) gives the READ of one block no
data-in space, waits for its read-ready IU, which follows its completion, and so holds its GOOD status
at the queue head. Thirteen commands without a data phase follow (zero-length READ and WRITE, an
out-of-range READ(16), MODE SENSE(6) and TEST UNIT READY); their statuses wait behind it, 14 in all.
Once data-in space is given back, each command must get exactly one sense IU, for its own tag and with
its own status. On a copy of the RTL with the bit inverted by hand, the round fails in both
simulators ("sense IU for tag 1014, which has no outstanding command"); it passes on the RTL. The round
checks that no status passes the blocked READ, which the unit description states and the interface
specification does not; that check is the bench's own and is labelled so.

mutants-1 is the mutant check alone on that bench (--only mutants, 19 minutes): 26 of 30 over all
modules (86.7%, at least 85%) and 16 of 20 in control logic. Survivor 19 is caught by status_hold,
seed 7. The survivors left, 0, 10, 15 and 18, change no output that the specification defines
(runs/power_pass.rst).

Idle power on route-8 (power-6)
-------------------------------

.. list-table:: make power on route-8, mW
   :header-rows: 1

   * - Workload
     - Std cells
     - SRAM (estimate)
     - Core
     - Ratio
     - Limit
   * - idle
     - 4.265
     - 0.004
     - 4.268
     - 22.6% (std cells)
     - 15%
   * - half load
     - 9.850
     - 0.089
     - 9.939
     - 52.2% (core)
     - 60%
   * - full load
     - 18.904
     - 0.153
     - 19.057
     -
     -

A gate at the core clock's root (root-gate-1, attempt 4)
---------------------------------------------------------

The fourth attempt on idle power puts one clock gate (the clock-gate wrapper, open in test mode and in
shift) behind the core clock pad, with its enable register beside it. The enable takes every unit
wake and unit enable, the clock requests of every crossing, of the SPI port and of the configuration
registers, and the resets. Only the registers that watch for new work stay ahead of the gate: 57
clock pins (the core reset synchronizers, the SPI synchronizers, the unit enable registers and the
root enable, and the write-pointer and running-flag synchronizers of the crossings that the core
reads, with one lockup latch). The test clock muxes take the gated clock. In a scratch clone, the bench
gave the same results as the current RTL in every two-state run (full load, status latency), and
equivalence of the RTL against the placed netlist passed.

.. list-table:: root-gate-1 at global route, typical corner, wires estimated from placement
   :header-rows: 1

   * - Layout
     - Idle std cells mW
     - Full load std cells mW
     - Idle ratio
     - Half-load ratio
   * - route-7
     - 4.475
     - 19.396
     - 23.1%
     - 52.5%
   * - root gate
     - 2.799
     - 19.315
     - 14.5%
     - 47.9%

The clock tree class at idle falls from 3.206 to 1.671 mW. Global route has no overflow, and setup
and hold are met (core_clk +0.11 and +0.10 ns after repair). Attempt 3 had overflowed because its
rebuilt free tree ran double-width wires through the east mouth of the bank channel; behind the root
gate the pad net drives only the gate and the watch branch.

That first pass was not kept as it stood. make clock-tree failed at global route: the gated tree's insertion grew
from 2.6 to 3.9 ns (21 levels against 16), while the hand-built branches that were balanced against
the old tree stayed where they were: the watch registers at 1.78 to 2.58 ns, the port registers on the
tree at 2.1 ns, so core_clk's tree skew is 2.45 ns against 0.5 ns, and sign-off's port-register
arrival bound would fail as well. route-9 below balances them.

Scan capture on route-8 (capture-1)
-----------------------------------

The constraints time the functional and shift modes only. scripts/capture_probe.tcl times capture on
route-8: the shift constraints with scan_en held low and without the exception on the flops' D
inputs, with sign-off's parasitics of signoff-6 for each corner. Setup has 19.5 ns to spare at the
slow corner. Hold misses on 18 endpoints at the fast corner (worst -0.057 ns) and 20 at the slow
corner (worst -0.160 ns), all at the first stage of a pointer synchronizer of a USB crossing (data-out
and command queues' read pointers, status, data-in and ready queues' write pointers), whose source is
on the other side's tree, which test mode runs from core_clk. A test program has to mask those flops
in capture; the flow does not repair hold in a capture scene yet. This is listed in the integration
notes.

Clean make signoff of route-8 (make-signoff-1)
----------------------------------------------

make signoff from a fresh clone of commit 886f227, started at 22:46 UTC. The layout came out equal
to route-8 byte for byte (final DEF and netlist). The sign-off run took 98 minutes and gave SIGNOFF
PASS: 30 checks pass (mutants 26 of 30, drc with no marker, record 24 of 24 within 2% of signoff-6),
and frozen, rebuilt, levels and faults have nothing to judge. Of the own checks, scan-shift,
reset-x-netlist, clock-gating, utilization and clock-tree passed, power failed on idle (22.6%, its
pending row), and scan-power was stopped to leave memory for signoff-7. Excerpt in
runs/make-signoff-1.txt.

The root gate in the design (route-9, tree-5, power-7)
------------------------------------------------------

The cause of the deeper gated tree in root-gate-1 was at its front: the tree builder put a buffer
between the clock pad and the root gate, whose only load it was; the gate added its own level; a
buffer added after the tree, between the gate and the builder's first buffer, added a third and moved
every gated sink but none of the hand-built branches; and the builder stacked delay buffers in some
branches. Commit 6846750 takes the buffer off the pad's wire, drops the late buffer (the gate drives
the builder's first buffer, which feeds the test clock too), builds the tree to the specification's
0.5 ns skew, and gives the 57 watch pins a tree of their own (sg13g2_buf_2 and buf_4 only, since it
runs at idle) behind a buf_8 beside the clock entry. The layout flow measures arrivals with the
timer and adds delay cells in front of that branch, and of memories whose clock comes early, until
each lands on the mean arrival of the core_clk registers: four cells for the watch branch, one each
for two memory branches. The RTL is commit 9717cb3.

route-9 is the layout of commit 6846750, built in a fresh clone in 13 minutes: 62,325 synthesized
cells, 14,838 registers, 80,847 placed cells, 1,621,598 um2, utilization 41.4% of free rows and 54.7%
of the core, no router violation. The flow's own extraction shows setup +0.020 ns and hold +0.06 ns
on core_clk.

.. list-table:: make clock-tree on route-9 (tree-5), slow corner, extracted
   :header-rows: 1

   * - Domain
     - Tree skew ns
     - Insertion mean ns
     - Levels
     - Tree buffers
   * - core_clk
     - 0.435 (route-8: 0.438)
     - 3.153 (2.595)
     - 18 (16)
     - 2,770 (3,418)
   * - usb_clk
     - 0.253 (0.280)
     - 2.006 (1.921)
     - 12 (10)
     - 394 (341)
   * - pcie_clk
     - 0.193 (0.250)
     - 2.067 (2.169)
     - 12 (13)
     - 556 (532)

By class at the slow corner, core_clk sinks lie between 2.952 and 3.387 ns; the watch registers
(ungated) at 3.305 to 3.348, the port registers on the tree at 3.305 to 3.334 and the memories at
3.074 to 3.308. Clock-pin slew at the typical corner passes the 0.15 ns limit.

.. list-table:: make power on route-9 (power-7), typical corner, mW
   :header-rows: 1

   * - Workload
     - Std cells
     - SRAM (estimate)
     - Core
     - Ratio
     - Limit
   * - idle
     - 2.779 (route-8: 4.265)
     - 0.004
     - 2.782
     - 14.6% (std cells)
     - 15%
   * - half load
     - 9.022 (9.850)
     - 0.089
     - 9.111
     - 47.5% (core)
     - 60%
   * - full load
     - 19.010 (18.904)
     - 0.153
     - 19.163
     -
     -

By class at idle, the clock tree falls from 2.875 to 1.524 mW and the sequential class from 1.071 to
0.963 mW; combinational is 0.134 and leakage 0.157 mW. No SRAM is enabled at idle. The idle limit is
met with 0.4 points to spare, which a later change of the trees can use up.

The own checks on route-9: clock-tree, power, utilization, clock-gating (97.9%, 14,531 of 14,838),
scan-shift (chains of 3,702, 3,701, 3,702 and 3,701 flops), reset-x-netlist and equivalence-final pass.

The capture probe on route-9 (capture-2), with signoff-7's parasitics, finds 19 hold misses at the fast
corner (worst -0.039 ns) and 6 at the slow corner (worst -0.051 ns), again all at the first stage of a
USB crossing's pointer synchronizer (command, data-out, ready, status and allowance queues); setup has
19.2 ns to spare.

Sign-off of route-9 (signoff-7, timing-7, func-7, signoff-7b)
-------------------------------------------------------------

signoff-7, the whole run of route-9 with --record, stopped at 38 minutes when the shell that had
started it was ended by mistake while another job was being stopped to free memory; it wrote no report
or record. By then 25 checks had passed: lock, design, size, placement, structure, antenna, bench,
crossings, parasitics, electrical, slack, corners, equiv, coverage, grid, exceptions, clocks,
constrained, sdc, rtl, gatesim, macros and power. The checks it had not reached, and those whose
figures were needed, were run alone on the same layout:

- timing-7 (--only slack,clocks): slack 36 of 36, worst setup +0.225 ns at the slow corner (spi_cs_n
  into its synchronizer), worst hold +0.039 ns at the fast corner in both modes (crossbar byte enable
  into bank 0); clocks 16 of 16, clock-pin slew at most 110.9 ps at the typical corner, port skew
  0.304 ns.
- func-7 (--only bench,coverage): bench 17 of 17, 90.9 MB/s at full load with all 16 tags busy 99.9%
  of the window, status latency 4 cycles; coverage lines 98.2%, branches 96.6%.
- signoff-7b (--only mutants,ir,drc,routing,lvs): see below.

The changed RTL brings a new mutant draw. It catches 25 of 30 over all modules (26 needed); control
logic passes. Survivors 0 and 10 are those of the earlier draws, 16 and 19 are the earlier 15 and 18,
and 27 is new: it inverts the TLP unit's inbound clock request in 'inbound_clock_needed |
outbound_clock_needed', the unit's part of the root gate's wake. The request is high only while the
PCIe side of the inbound crossing is in reset, so the inverted term keeps the core clock running
nearly always: the chip works, and only idle power rises. No bench run checks that the core clock
stops; such a check in the idle run is the test that survivor 27 needs. The mutant check is listed in
the pending file.

signoff-7b (--only mutants,ir,drc,routing,lvs on route-9) started at 01:13 UTC. At landing it had
judged the mutant check (above); ir passes on both rails, drc passes with no marker beyond the bond
pads' Pad.fR notes, and routing passes. lvs was still running, so route-9's LVS is not judged here. route-9 is routed with the same Metal1 keep-out
as route-8, and the router reported no violation.
