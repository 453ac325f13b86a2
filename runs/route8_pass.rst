Metal1 keep-out, the ninth status slot and the root gate of the core clock
==========================================================================

Runs route-8, signoff-6, mutants-1, power-6, tree-4, root-gate-1 and make-signoff-1. Power figures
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

It is not in the design yet. make clock-tree fails at global route: the gated tree's insertion grew
from 2.6 to 3.9 ns (21 levels against 16), while the hand-built branches that were balanced against
the old tree stayed where they were: the watch registers at 1.78 to 2.58 ns, the port registers on the
tree at 2.1 ns, so core_clk's tree skew is 2.45 ns against 0.5 ns, and sign-off's port-register
arrival bound would fail as well. Balancing those branches against the gated tree is the work left.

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
