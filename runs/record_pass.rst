Whole sign-off record of route-9 and the third attempt at the mutant check
==========================================================================

Runs wake-probe-1, signoff-8 and release-1. signoff-8 and release-1 ran in a fresh clone whose
layout was built from scratch by make (route-9 again: 80,847 placed cells, as in route-9).

The third attempt at the mutant check (wake-probe-1)
----------------------------------------------------

signoff-7b left five survivors over all modules (25 of 30 caught, 26 needed): 0, 10, 16, 19 and 27.
The two earlier attempts were the rounds that caught survivor 29 (errors run, runs/power_pass.rst) and
survivor 19 of the draw before (statuses_behind_read, runs/root_gate_pass.rst). The third aimed at
survivor 27, which inverts the TLP unit's inbound clock request in the root gate's wake, so that the
core clock runs at idle.

Reasoning before the run: the root gate opens one core_clk cycle after its wake is seen, so a request
that finds the clock stopped should be served one cycle later than one that finds it running. The
probe (a round of run window) timed 16 reads of an unused window offset from idle against 16 reads
made while a held SPI frame (spi_cs_n low, no spi_sclk edge) kept the root gate open, at random clock
phases, and asked for a mean difference of at least half a core_clk period. On a copy of the RTL with
the mutation applied by hand it was to fail.

Result: the probe failed on the unchanged RTL, in both simulators, with the same figures as on the
mutant copy:

.. list-table::
   :header-rows: 1

   * - Build
     - Two-state (Verilator)
     - Four-state simulator
   * - RTL
     - -1.85 ns
     - 0.76 ns
   * - RTL with survivor 27 applied
     - -1.85 ns
     - 0.76 ns

Cause: the reasoning was wrong. The unit gates' enable registers and the root gate's enable register
all sit on the ungated watch clock and take their wakes on the same edge; at idle every unit gate is
closed as well, so a request that wakes a unit waits one cycle for the unit's own gate whether the
root gate was open or not. The root gate adds no latency to any unit. Only the logic behind the root
gate alone (the SPI frame registers and the configuration registers) starts one cycle later, and no
output that the specifications define depends on that cycle: an SPI frame's first spi_sclk rise comes
at least 100 ns after spi_cs_n falls (interface specification, SPI slave). Survivor 27 therefore
changes power alone, which the mutant check's proof would replace if it finished on a design of this
size; the check's description says that on a large design it may not. The probe tested a property
that the design does not have, so it was not committed; the patch and both logs were kept outside the
repository for this record.

The same reasoning places survivor 10 (the TLP unit's gate enable stuck on): it answers one cycle
sooner, which only an absolute lower bound on a read's latency would see, and no specification
states one. Survivors 16 and 19 change no reachable state (runs/power_pass.rst), and survivor 0 makes
the data mover take data-out words that only arrive against an active page. The mutant check stays
at 25 of 30 over all modules, listed in the pending file with these three attempts.

The whole run of route-9 with --record (signoff-8)
--------------------------------------------------

A fresh clone of commit 107f478 built the layout from scratch with make (03:16 to 03:23 UTC: the
same 80,847 placed cells as route-9), then ran the sign-off steps of make signoff with --record added
to the whole run. The whole run took 65 minutes (03:23 to 04:28 UTC). Excerpt in runs/signoff-8.txt;
the 22 figures are in runs/signoff.csv, which held route-8's (signoff-6) before.

- SIGNOFF OPEN: 27 checks pass; open: mutants (listed). lock is N/A in the clone, which has no locked
  limits beside it; the working copy's lock check compares them.
- mutants: 25 of 30 over all modules, control logic passes; the survivors are 0, 10, 16, 19 and 27,
  as in signoff-7b.
- lvs 28 of 28; drc passes with no marker beyond the 1,182 Pad.fR notes where each bond pad meets its
  I/O cell, which sign-off does not count; routing and antenna pass. This is the first complete LVS
  of route-9.
- slack 36 of 36: worst setup +0.225 ns, worst hold +0.039 ns at the fast corner in both modes
  (crossbar byte enable into bank 0's A_BM[16]); at the slow corner the worst hold is +0.139 ns.
- ir: VDD 0.202% (2.43 mV), VSS 0.141% (1.69 mV) against 1.6%; power 77.3 mW with pads in sign-off's
  own full-load workload at the typical corner.
- bench 17 of 17, gatesim 24 of 24 (three random starts and all ones, on both netlists), coverage
  lines 98.2% and branches 96.6%, equiv, rtl, crossings, clocks, electrical and grid pass.

Against route-8's record (signoff-6) the figures moved by less than 2% but for the slacks, which
rose: setup +0.142 to +0.225 ns, hold +0.022 to +0.039 ns.

The own checks after signoff-8
------------------------------

The same steps then ran the own checks on the layout, 04:28 to 04:49 UTC (21 minutes); all seven
passed, and the step list failed only on the whole run's SIGNOFF OPEN:

- scan-shift: four chains of 3,702, 3,701, 3,702 and 3,701 flops with three lockup latches each, 0101
  and 0011 flushed exactly with eight functional inputs toggling.
- reset-x-netlist: no unknown on the 44 control outputs and enables after reset.
- clock-gating: 97.9% (14,531 of 14,838 flops).
- power (power-8): idle standard cells 14.6% of full load (2.779 of 19.010 mW), half-load core 47.5%
  (9.111 of 19.163 mW, the SRAM part an estimate from the SRAM Liberty model), no SRAM enabled at
  idle; the same as power-7.
- utilization: 41.4% of free rows, 54.7% of the core.
- clock-tree (tree-6): tree skew core_clk 0.435, usb_clk 0.253, pcie_clk 0.193 ns at the slow corner,
  extracted; the same as tree-5.
- scan-power (scan-power-3), the first on route-9: at 20 MHz with 0101 in every chain (every flop
  toggles each shift cycle) 68.0 mW core at the typical corner, 3.6 times full load, and a static drop
  of 1.19% on VDD (14.30 mV) and 0.86% on VSS (10.27 mV); with 0011 0.74% and 0.53%. The highest shift
  clock inside 2% is about 33.6 MHz with 0101 (a linear estimate). route-7 gave 1.18% (scan-power-2).

make views on the same layout (views-2) wrote all 12 view files in a minute; the timing models differ by
corner as they should (spi_miso clock-to-output 2.70, 1.56 and 1.07 ns at the slow, typical and fast
corners).

The release run of route-9 (release-1)
--------------------------------------

release-1 is signoff run --release on route-9, in a fresh clone of commit 308a341 (the record of
signoff-8) with signoff-8's layout copied in, 04:34 to 05:35 UTC (61 minutes). Excerpt in
runs/release-1.txt. SIGNOFF FAIL: 28 checks pass and the mutant check fails, since at a release an
open item fails; the release bars add no other miss. record passes, 24 of 24 figures within 2% of
signoff-8's.

Hold repair in scan capture (capture-3, route-10, capture-4)
------------------------------------------------------------

The constraints time the functional and shift modes, which are the modes that the requirements
name; capture (test_mode high, scan_en low) was timed only by scripts/capture_probe.tcl, and its hold
misses were listed for the test program to mask. With the parasitics of views-2 (route-9), the
probe (capture-3) found 17 hold misses at the fast corner (worst -0.054 ns) and 8 at the slow corner
(worst -0.082 ns), all at the first stage of a USB crossing's pointer synchronizer, whose source sits
on the other side's tree, which test mode runs from core_clk.

Fix: commit 9044acf writes capture constraints from the shift mode's (flow/capture_sdc.tcl: scan
enable held low, the exception on the flops' D inputs left out) and adds capture scenes at the slow
and fast corners beside the shift scenes of the layout stages. Hold repair from the clock tree on then
sees those paths; setup repair stays on the functional scenes. The probe writes its constraints with
the same procedure.

A scratch layout of that flow, from route-9's placement and clock tree onwards (6 minutes), has
81,522 placed cells (675 more than route-9, 750 more buffers and delay cells), no router
violation, and the flow's own timing of all six scenes met (worst hold +0.050 ns in capture and shift
at the fast corner, core_clk setup +0.010 ns at the slow corner by the flow's estimate). The probe on
its views (capture-4) finds no hold miss: worst +0.050 ns fast and +0.100 ns slow, setup 18.9 ns to
spare. make clock-tree passes (core_clk 0.448, usb_clk 0.261, pcie_clk 0.204 ns) and make power
passes (idle 14.6%, 2.783 of 19.089 mW; half load 47.5%).

route-10 is that flow built from scratch by make in a fresh clone of commit b17216a (05:18 to 05:25
UTC); its final DEF and its views' parasitics are equal byte for byte to the scratch layout's, so the
figures above are route-10's.

The whole run of route-10 with --record (signoff-9)
---------------------------------------------------

The fresh clone of commit b17216a that built route-10 ran the sign-off steps of make signoff with
--record added to the whole run, 05:34 to 06:30 UTC (56 minutes). Excerpt in runs/signoff-9.txt; its
22 figures replace signoff-8's in runs/signoff.csv.

- SIGNOFF OPEN: 27 checks pass; open: mutants (listed), 25 of 30 over all modules and 16 of 20 in
  control logic, the same survivors as signoff-8, since the RTL did not change. lock is N/A in the
  clone.
- slack 36 of 36: worst setup +0.156 ns (slow corner, spi_cs_n into its synchronizer; +0.225 ns on
  route-9), worst hold +0.045 ns (fast corner in both modes, a configuration register into the SQ
  memory's A_DIN[36]; +0.039 ns on route-9). The worst setup path is the same port path as on
  route-9; its slack fell by 0.069 ns, which was not traced further. Shift setup has 19.2 ns to
  spare.
- lvs 28 of 28; drc with no marker beyond the 1,182 bond-pad Pad.fR notes; routing and antenna pass.
- ir: VDD 0.202% (2.43 mV), VSS 0.145% (1.75 mV); power 77.4 mW with pads in sign-off's own workload.
- bench 17 of 17, gatesim 24 of 24, coverage lines 98.2% and branches 96.6%, equiv, rtl, crossings,
  clocks and electrical pass.

The own checks after signoff-9 (power-9, tree-7, scan-power-4, views-3)
-----------------------------------------------------------------------

The same steps ran the own checks on route-10, 06:30 to 06:49 UTC (19 minutes); all seven passed,
and the step list failed only on the whole run's SIGNOFF OPEN. Layout, whole run and own checks took
82 minutes of work (the whole run waited 9 minutes for release-1 to end).

- scan-shift, reset-x-netlist and clock-gating as on route-9: four chains of 3,702, 3,701, 3,702 and
  3,701 flops; no unknown on the 44 control outputs; 97.9% of flops behind a gate.
- power (power-9): idle standard cells 14.6% of full load (2.783 of 19.089 mW), half-load core 47.5%
  (9.147 of 19.242 mW, the SRAM part an estimate), no SRAM enabled at idle. route-10's standard cells
  draw 0.079 mW more than route-9's at full load and 0.004 mW more at idle.
- utilization: 41.6% of free rows, 54.9% of the core.
- clock-tree (tree-7): core_clk 0.448, usb_clk 0.261, pcie_clk 0.204 ns at the slow corner, extracted;
  core_clk's margin to 0.5 ns is 52 ps (65 ps on route-9). The trees have route-9's buffer, gate and
  level counts; the 13 ps of extra core_clk skew were not traced further.
- scan-power (scan-power-4): 0101 in every chain, 68.3 mW core at 20 MHz and the typical corner, VDD
  1.20% (14.36 mV), VSS 0.86% (10.30 mV); 0011, 0.74% and 0.53%. Highest shift clock inside 2% about
  33.4 MHz with 0101 (linear estimate).

make equivalence-final then proved route-10's routed netlist equal to the RTL with scan_en and
test_mode at 0 (equivalence-final-10), and make views wrote the 12 view files of route-10 (views-3).

The release run of route-10 (release-2)
---------------------------------------

release-2 is signoff run --release on route-10, in a fresh clone of commit 5d9b615 (signoff-9's
record and the pending row that names it) with signoff-9's layout copied in, 06:32 to 07:26 UTC (54
minutes). Excerpt in runs/release-2.txt. SIGNOFF FAIL: 28 checks pass, and the mutant check fails as
an open item must at a release; record passes, 24 of 24 figures within 2% of signoff-9's. As in
release-1, the release bars add no miss beyond the mutant check.

A clean make signoff of route-10 (make-signoff-2)
-------------------------------------------------

make signoff in a fresh clone of commit 81b612f, 07:28 to 08:29 UTC (61 minutes: layout 5, whole
sign-off run 40, own checks 16, with nothing else on the machine). Excerpt in runs/make-signoff-2.txt.
The layout's DEF is equal byte for byte to signoff-9's. The whole run gave SIGNOFF OPEN: 28 checks
pass, record among them (24 of 24 figures within 2% of signoff-9's), and the mutant check is open
(25 of 30). All seven own checks passed (scan-power VDD 1.20%, as in scan-power-4). make signoff
fails, as it must, on the sign-off step, whose verdict is not SIGNOFF PASS.
