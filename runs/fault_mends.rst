Mends of six faults of release 1.1
==================================

Runs bench-old-1 and bench-fix-1 to bench-fix-3, crossings-1 to crossings-5, route-17 to route-17c,
st-17 to st-19 and xs-19. Six faults were found in release 1.1's RTL (commit 35b59c5) after its
layout: ABORT TASK that was never taken up behind a command waiting for pages or for the data mover,
ABORT TASK of a failed WRITE that hung the bridge, READ data lost at a usb soft reset, soft resets
asserted through reset pins into pcie-domain logic that outlives them, INQUIRY page codes, and a
missing READ CAPACITY(16). The design review keeps them as rows B1 to B6, with the eight faults that
a review of the mended specification found (C1 to C8).

Bench runs before and after
---------------------------

Seven runs were added to the bench, each written from the interface specification: four for ABORT
TASK (abort_behind_issue, abort_hung_ssd, abort_behind_own_phase, abort_failed_write), one for a usb
soft reset in data-in phases (usb_reset_read, with a bus monitor over the whole run) and one each
for INQUIRY pages and READ CAPACITY(16). The sign-off bench holds twelve runs, so the seven stand in
an extra bench of the same testbench. bench-old-1 built the bench of commit 73d28d6 around release
1.1's RTL. The twelve earlier runs pass and all seven new ones fail:

.. code-block:: text

   abort_behind_issue      271835 ns ERROR WRITE stopped after 6000 of its 8192 data-out words: ABORT TASK not answered within 50 us
   abort_hung_ssd          109835 ns ERROR READ at an SSD that completes nothing: ABORT TASK not answered within 50 us
   abort_behind_own_phase  447455 ns ERROR READ with an INQUIRY and a READ CAPACITY behind it: ABORT TASK not answered within 50 us
   abort_failed_write      705915 ns ERROR failed WRITE stopped after 4497 data-out words: ABORT TASK not answered within 50 us
   usb_reset_read          512135 ns ERROR bus: data-in word 226a71c2 of tag 256 after a usb soft reset met its data-in phase
   inquiry_pages           107115 ns ERROR read-ready IU for tag 16, whose command has no such data phase
   read_capacity_16         67755 ns ERROR sense IU for tag 33 ... differs from the reference (05h/20h/00h)

On the mended RTL (bench-fix-1, commit cf3477c) all 19 runs pass in the two-state build and in the
four-state simulator, and both directed tests pass. Every ABORT TASK of the new runs was answered
within 0.5 to 0.7 us.

Two steps were needed on the way. The merged RTL first failed usb_reset_read in the two-state build
alone (bench-fix-2): the data mover found the start of a usb soft reset by comparing usb_resetting,
which comes from a reset net, with a register of it, and in zero-delay simulation that net can change
at the edge that samples it, so the cut was missed. The start is now found between two registers,
one cycle later, while the crossing's core half is already in reset. The four-state reset_sweep run
then showed an INQUIRY that had ended on the bus 545 ns before the CONTROL write ending with ABORTED
COMMAND (bench-fix-3). The bridge counts a data-in end as on its way until the usb side has written
everything handed over after it, so this is the specified behaviour, and the host model accepts
ABORTED COMMAND for a data-in phase that ended up to 2 us before the write. The interface
specification says so.

Soft resets into the pcie domain
--------------------------------

No simulation shows this fault, so the failing test is the sign-off crossing check with its reset
entry limited to the reset_sync chains that its reason names (crossings-2 on release 1.1's netlist:
38 crossings without an entry, pcie_core_rst_n into u_core_up_sync and both FIFOs' pcie flags, and
the usb resets into every queue's flags, all through reset pins). Each async_fifo side now samples
the other side's reset through a two-stage sync_cell into a running flag, core_up samples the core
reset, and the pcie sides of the PCIe crossings take the credit reset. With the reason rewritten for
every path that the entry covers, the check passes on the new netlist (crossings-4, xs-19) and still
fails on release 1.1's (crossings-5).

Timing of the new layout
------------------------

The new RTL has 44,373 synthesized cells (42,414 before), most of it the two queues with a place for
every tag entry. route-17 met timing in the flow but missed in sign-off:

.. code-block:: text

   st-17  fail setup/func/slow_1p08V_125C: -0.14413 ns, u_core/u_cmd_builder/wait_entry[0][2]$_DFFE_PN0P_/Q
          to u_core/u_cmd_builder/clockgate$_232/GATE; 8 of 34242 endpoints miss
          fail slew/func/slow_1p08V_125C: u_core/u_sq_mem/u_macro/A_ADDR[7] 0.6311 ns (at most 0.5952)

Sign-off read that path's data part 0.48 ns slower than the flow (7.27 against 6.79 ns), cell for
cell, where an inv_1 and a buf_1 drive 50 to 160 fF, while the two clock paths agreed within 0.03 ns.
The ECO stage now times late data paths with 7% more derate, skips dont_touch cells in its path
upsizing (route-17b first stopped on a reset tree buffer), and buffers memory inputs whose slew is
above 0.45 ns (an o21ai_1 with a slow input on 20 fF read 0.572 ns in the flow).

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - func setup, slow
     - hold, fast
     - slew
   * - st-17
     - route-17
     - -0.144 ns
     - +0.045 ns
     - 2 pins over
   * - st-18
     - route-17b (derate)
     - +0.162 ns
     - +0.045 ns
     - 2 pins over
   * - st-19
     - route-17c (derate and memory input buffers)
     - +0.141 ns
     - +0.045 ns
     - passes

route-17c has 61,887 placed cells. The clean make signoff of commit db46692 (make-signoff-6) built
a final DEF equal to route-17c's byte for byte; that layout is called route-18 in the documents.

Not checked
-----------

The review rows C2, C3 and C5 have no run: an aborted command's phase cut by a usb soft reset after
its tag was reused, whether the spare can overtake a write-ready IU queued for the aborted WRITE, and
a usb soft reset that shortens a strobe on the bus. The pointer jump that each async_fifo side sees
in the two cycles after the other side's reset is masked by the running flag by construction; no
check covers it.
