Mend of a usb soft reset that meets the close of an aborted data-in phase
=========================================================================

Runs bench-old-2, bench-fix-4, bench-fix-5, route-19, signoff-14, own-19, landing-checks-14,
make-signoff-7 and signoff-15. On route-18's RTL (commit cf3477c), a usb soft reset that came while
ABORT TASK was closing a READ's data-in phase let one data word of the READ reach the bus after the
reset, with usb_pktend_n low on it. The data mover cut a data-in phase at a usb reset only while no
close was under way, so the word held in its data-in output register was handed to the usb side once
the reset had ended, and the close's empty last word marked it as the end. A cancelled INQUIRY or
READ CAPACITY phase was left out of the cut in the same way. The design review keeps the fault as row
B7.

Bench runs before and after
---------------------------

The new run abort_usb_reset was written from the interface specification (Clocks and resets, Task
management). It aborts a 16-block READ whose host takes its last 100 words before the abort at about
5% of the bus rate, and then an INQUIRY that has no data-in room, and starts a usb soft reset at
steps of 150 ns after the bridge reads the ABORT TASK IU, across the close. A round without the
reset first measures the close (1,280 ns for the READ, 740 ns for the INQUIRY). Each round checks,
beside the host model and the bus monitor, that no data word of the aborted command follows the
reset, that a phase still open ends with a zero-length packet, that no sense IU comes for the
command, that TASK MANAGEMENT FUNCTION COMPLETE follows, and that a READ after it ends GOOD with all
its words.

bench-old-2 ran it around the RTL of commit 21357ef (route-18's). It fails in the two-state build in
three READ rounds, with the reset 336, 811 and 937 ns after the ABORT TASK IU was read, and in the
four-state simulator in four:

.. code-block:: text

   580835 ns ERROR [abort_usb_reset] bus: data-in word 7cb458af of tag 3592 after a usb soft reset met its data-in phase
   580855 ns ERROR [abort_usb_reset] data-in word 573 of tag 3592 after the usb soft reset that cut its data-in phase

In the same run usb_reset_read and abort_behind_own_phase pass. bench-fix-4 ran it around the
mended data mover (commit 05a9fb8): it passes in both builds (10.2 s two-state, 2.4 s four-state).
Its summary lines, equal on both RTLs in the two-state build:

.. code-block:: text

   ABORT TASK of a READ with a usb soft reset 99 to 1553 ns after its IU was read (close 1280 ns without the reset): 6 rounds met the data-in phase open, 3 had its end on the bus before the reset, 1 had the IU within 150 ns of the reset, 2 lost the response in the reset
   ABORT TASK of an INQUIRY with a usb soft reset 122 to 977 ns after its IU was read (close 740 ns without the reset): 3 rounds met the data-in phase open, 2 had its end on the bus before the reset, 1 had the IU within 150 ns of the reset, 1 lost the response in the reset

The INQUIRY part passes on both RTLs: its nine words fit in the usb side's data-in queue, so none
waits in the data mover at the reset, and the mend's cut of a cancelled own phase is reached by no
run. bench-fix-5 ran the nineteen earlier runs in the two-state build on commit 05a9fb8: all pass.
landing-checks-14 ran all twenty in the four-state simulator and the sign-off function checks with
the extra bench on commit 22feb23: all pass.

Layout
------

route-19 is the layout of the mended RTL, built by make layout at 8 threads from synthesis (commit
39896b2, with the data mover of 05a9fb8). It has 61,386 placed cells (44,291 synthesized, 15,595
flops). The ECO stage took the flow's extracted setup slack from -0.330 ns (core_clk) and -0.180 ns
(usb_clk) to 0.000 and +0.280 ns by sizing 152 cells one step up; no memory input needed a buffer.
make-signoff-7 rebuilt it in a clean clone of 22feb23 on an empty build folder, with a final DEF
equal to route-19's byte for byte. No ECO patch or metal change belongs to an earlier layout.

signoff-14, the whole sign-off run on route-19 without --record (88 minutes beside other runs, with
the extra bench of 54d4d50, before the new run joined it), gave SIGNOFF FAIL with 28 checks passing:
the record check failed against route-18's figures (wire length 6.594e6 against 6.455e6 um, excepted
endpoints 17,479 against 17,491), as a new layout does, and the mutant check stayed open at 22 of 30
with the survivors of signoff-13. Setup slack was +0.007 ns, on the enable of a crossbar clock gate
(u_core/u_xbar/clockgate$_20/GATE) from the data mover's request_write register at the slow corner,
and hold slack +0.010 ns at the fast corner in all three modes, from a crossbar write-data register
into an SRAM data input (u_core/u_bank5/u_macro/A_DIN[36]). In the flow's own extraction that
clock-gate enable path is not among the ends under the ECO stage's 0.15 ns margin, so the stage left
it as it was; the gap between the two timings on this path was not traced.

own-19, the own-check steps of make signoff on route-19's build, passed all nine: idle power 11.9%
of full load (1.753 of 14.673 mW), so the release 1.1 idle target is met again and its pending row
was removed.

Clean rebuild and sign-off
--------------------------

make-signoff-7 ran make signoff with --record in a fresh clone of 22feb23 on an empty build folder,
02:00 to 04:12 UTC (132 minutes: layout 9, sign-off run 87, own checks 36). Its final DEF equals
route-19's byte for byte. Its sign-off run, signoff-15, gave SIGNOFF OPEN with 27 checks passing and
the figures of signoff-14 (setup +0.007 ns, hold +0.010 ns, IR drop VDD 0.150% and VSS 0.110%, LVS
28 of 28, coverage 98.0% of lines and 97.0% of branches, 90.9 MB/s, 4 cycles). The mutant check
stayed open at 22 of 30 with the same survivors, so the new run caught none of them. The own steps
passed all nine with own-19's figures, and make signoff failed on the sign-off step alone
(runs/make-signoff-7.txt, runs/signoff-15.txt).
