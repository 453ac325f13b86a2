Release 1.0.1: capture in sign-off, the mutant survivors, and the release runs
==============================================================================

This pass adds scan capture to sign-off, tries the mutant survivors a fourth time, makes a missing
flow stage stop the layout, and records release 1.0.1. The layout is route-10 throughout. Rebuilt
from scratch at commit 04f387d with the committed capture constraints (route-10b), its final DEF is
byte-equal to route-10's, so every layout figure of route-10 still stands.

Scan capture in sign-off
------------------------

Until this pass, capture was timed only by the layout's hold repair and an own probe, and sign-off
timed func and shift. The specification's limits now name a third mode, capture: core_clk at 50 ns
with 1.5 ns setup and 50 ps hold uncertainty, and every port at 40% of the period against the pin.
The capture constraints are now a committed file of their own (constraints, capture mode), hand
written rather than generated from the shift constraints. It holds test_mode and rst_n high and
scan_en low, and each of the three case analyses has its comment. It has no other exception. The
three clocks are one clock in capture, so the synchronizers' first stages are timed like any other
register. The layout stages read the same file for their hold repair, and the sign-off configuration
lists it as mode capture. Timed on the existing layout, the new mode passed at once
(timing-capture-1, 51 of 51 slack items), and the rebuilt layout gave the same DEF. With the old
generator gone, there is no generated copy that could go stale.

.. list-table:: Worst paths by mode in signoff-10 (route-10b), ns
   :header-rows: 1

   * - Mode
     - Setup (slow corner)
     - Hold (fast corner)
   * - func
     - +0.156, spi_cs_n into its synchronizer's first stage
     - +0.045, configuration register namespace_id_q[4] into the SQ memory's A_DIN[36]
   * - shift
     - +19.686, lockup latch scan_lockup_0_1 into an outbound FIFO pointer synchronizer's scan input
     - +0.045, the same path as in func
   * - capture
     - +19.686, the same path as in shift (the scan input is timed although scan_en is low)
     - +0.045, the same path as in func

Output paths are listed apart by sign-off. The worst output setup is +0.308 ns in func (spi_miso)
and +19.215 ns in shift and capture (pcie_tx_data[0]). The worst output hold is +0.319 ns in func
(pcie_tx_valid) and +0.968 ns in shift and capture (spi_miso). The capture hold misses that route-9
had at the USB crossings' first stages (capture-3) are gone in sign-off too. No capture path holds by
less than +0.045 ns at the fast corner or +0.093 ns at the slow one, and neither worst path is a
crossing.

The mutant survivors
--------------------

signoff-9 reported "0 others proved equivalent": the check's proof decided none of the five
survivors. mutants-patience-1 ran the check alone at commit 9a6a55f with patience raised from 3 to
90. It drew the same mutants and gave the same verdicts, 25 of 30 over all modules and 16 of 20 in
control logic. The proofs of survivors 0, 10, 16, 19, 27, 90, 91, 97 and 105 again ended without a
result, each cut at 20 s of CPU time as at patience 3, and the check's later analysis of the
survivors took 38 s each at both settings. The raised patience changed none of these limits, so it
was not kept, and the configuration stays at 3.

Each survivor was then compared on the chip's ports. trace-diff-1 ran every bench run on the
unmutated RTL and on mutants 0, 10, 16, 19, 27 and 105, and wrote every output at every clock edge.
Only mutant 10 changes a port: each outbound TLP starts one pcie_tx_clk cycle sooner with the same
bytes. The specifications give no lower bound on a latency, so this is left free. The other five
change no output in any cycle. runs/survivor_tests.rst gives the reason for each.

The control-logic survivors got new rounds, although that draw passes:

- survivor 97 (the data-in merge ignores a pending last word) is caught by round abort_window_sweep
  in run errors, which steps a READ's completion one core cycle per round across its read-ready
  window against an ABORT TASK, while the last word of the phase before waits for data-in room.
- survivors 90 and 91 showed that the interface specification did not say when an aborted tag
  entry is free again. It now does, under Commands. Round abort_with_table_full in run status_hold
  sends a command IU right behind each ABORT TASK with all 16 entries in use and catches both.

Sign-off allows at most 12 bench runs, so both rounds sit at the end of existing runs. The check's
result on the final bench is in the release runs below.

A missing flow stage
--------------------

Placement stitched the scan chains only if flow/scan_stitch.tcl existed, so a missing stage would
have left the chains open without an error. It is now sourced unconditionally. In f11-1, with the
file removed from a clone at commit 44f2dfd, make place stopped after global placement with an error
naming the file, and make exited with status 2.

Size and clock power
--------------------

Where the 16,806 repair buffers and the clock network's 9.86 mW go, and what drives the thin margins
on idle power and core_clk skew, is in runs/size_and_clock_power.rst (runs breakdown-1,
clock-power-1, clock-power-2 and skew-1). No design change came from it in this pass.

Release runs
------------

Three runs make the release record, each in a fresh clone.

- signoff-10: route-10 rebuilt from scratch at commit 04f387d (route-10b, final DEF byte-equal to
  route-10's), then the steps of make signoff with --record added to the whole run (whole run 64
  minutes, 10:14 to 11:18 UTC 2026-12-25). SIGNOFF OPEN: 27 checks pass and the mutant check is open
  (25 of 30 over all modules). runs/signoff.csv holds its 22 figures, committed at 74269b4. The own
  checks after it all passed (25 minutes). Excerpt in runs/signoff-10.txt.
- make-signoff-4: make signoff in a fresh clone of commit 5b65b1c on an empty build folder, 12:44
  to 15:12 UTC (148 minutes: layout 11, whole run 94, own checks 43, the last beside release-3).
  Between 04f387d and 5b65b1c only make targets, bench rounds and documents changed. The layout gave
  the same 81,522 cells, and each of the 22 recorded figures equals signoff-10's to six digits.
  SIGNOFF OPEN: 28 checks pass (record 24 of 24, slack 51 of 51, LVS 28 of 28, DRC with no marker
  beyond the bond pads' Pad.fR notes) and the mutant check is open: 25 of 30 over all modules with
  survivors 0, 10, 16, 19 and 27, and 19 of 20 in control logic with survivor 105 (16 of 20 in
  signoff-9, before the new rounds). All seven own checks pass with the figures of route-10, and make
  signoff exits with an error on the sign-off step. Excerpt in runs/make-signoff-4.txt. An earlier attempt,
  make-signoff-3 at commit 74269b4, was cut off by a machine shutdown during its drc and lvs checks
  and left no record.
- release-3: signoff run --release in a fresh clone of commit 5b65b1c with make-signoff-4's layout
  as its build folder, 14:41 to 16:27 UTC (106 minutes, beside make-signoff-4's own checks and a
  landing-check run). SIGNOFF FAIL: 28 checks pass, among them record (24 of 24 within 2% of
  signoff-10's figures), slack 51 of 51, LVS 28 of 28, DRC and routing; the mutant check fails with
  25 of 30 over all modules and the same five survivors, and 19 of 20 in control logic. An open item
  fails at a release. Excerpt in runs/release-3.txt.

The chip is not signed off: a release needs nothing open, and the mutant check is open at 25 of 30
over all modules (26 needed).

What was not checked
--------------------

- The sign-off configuration times capture with rst_n held high. Reset release in test mode is not
  timed in any mode, as before.
- The read-ready window is swept for ABORT TASK only, not for a pcie soft reset, and nothing bounds
  when an aborted READ's entry is free after its completion (doc/verification.rst, Not covered).
- No proof decided whether survivors 0, 16, 19, 27 and 105 can change an output under some input
  that the bench runs do not apply. trace-diff-1 covers the bench runs only.
