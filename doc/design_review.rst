Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the
requirements and the plan. A second round of cases came later from a reading of the plan. Each row
gives the failing case, its severity, the fix now in the design, and the test or run that covers it.
A covering test that does not exist yet says so. Every bench run named here passes on the RTL of
the first passing bench (run record "First passing bench"); rows that need a routed layout or the scan
shift simulation are not shown to hold yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A long READ split into several sub-commands loses its freed pages to later small READs, and
       every page ends up holding data that cannot be sent, so the pages deadlock.
     - serious
     - Pages freed by the command that owns a data phase go first to its next sub-command, other
       grants oldest first, write-ready only once the first pages are granted.
     - page protocol model (deadlock); bench run long_transfer
   * - R2
     - A status IU or another tag's ready IU overtakes data words on the bus, which carry no tag.
     - serious
     - usb_fifo_port keeps ready IU, data and sense IU of each tag in order, one data phase per
       direction, ready IUs in a queue of their own.
     - bus monitor of the bench in every run; page protocol model (order)
   * - R3
     - The 8-cycle completion bound was counted to read-ready instead of the status IU.
     - serious
     - The bound runs from the CQ write of the last completion's second word to the sense IU entering
       the status queue, measured by hardware into STATUS_LATENCY.
     - assertion in uas_unit on every completion; figure status_latency_cycles of run full_load
   * - R4
     - A 1 shifted through a soft-reset bit resets a domain during scan shift.
     - serious
     - In test mode every domain reset comes straight from rst_n.
     - scan shift simulation (make scan-shift) on the routed netlist: 0101 and 0011 flushes through
       all four chains with no reset pin or domain reset leaving its released level
   * - R5
     - An error on one sub-command of a split READ, or ABORT TASK, frees pages and the entry while
       other sub-commands are still at the SSD.
     - serious
     - The entry leaves the tag compare at once but keeps its pages until its last issued
       sub-command completes; the TLP unit drops writes to pages that no issued sub-command owns.
     - bench run errors
   * - R6
     - A pcie soft reset loses or invents credits, cuts an outbound TLP, or parses a mid-TLP byte as a
       header.
     - serious
     - Credit counters and inbound framing are cleared only by rst_n, a credit is returned for each
       dropped TLP, the outbound TLP finishes first.
     - bench run reset_sweep
   * - R7
     - The status queue fills when every tag completes while the USB side withholds status space.
     - serious
     - One compact entry per tag entry and a spare for IUs without an entry, entries freed only when
       their IU leaves, no IU read while the spare is in use.
     - bench run status_hold
   * - R8
     - A driving cell on the inout usb_data drives the 8 pF load a second time and every USB input
       fails.
     - serious
     - Inputs are modelled by set_input_transition, loads only on outward ports.
     - sign-off sdc check in the early run of every landing; slack of every mode and corner after
       routing, met in the whole run signoff-2
   * - R9
     - The USB output path exceeds its 6.4 ns budget.
     - serious
     - Ungated I/O registers beside the pads on a dedicated branch, chains end in the usb_data[7:4]
       output registers, pads ordered from the south-west corner.
     - output-delay slack of every usb_* output at the slow corner, met in the whole run signoff-2
   * - R10
     - A command IU waits behind data-out words while a WRITE waits for a page.
     - minor
     - Data-out is read only against granted page space.
     - bench run long_transfer
   * - R11
     - SRAM write pins have up to 1.05 ns of hold at the slow corner.
     - minor
     - Hold buffers or an early macro clock, by design.
     - hold slack at every corner, met in the whole run signoff-2 with hold buffers (margin 0.1 ns)
   * - R12
     - PCIe outbound hold fails by about 0.38 ns at the fast corner.
     - minor
     - Hold delay on outbound data, taken from its setup margin.
     - output hold at the fast corner, met in the whole run signoff-2
   * - R13
     - A usb soft reset that clears one half of an async FIFO lets the core read stale words.
     - minor
     - Both halves cleared, far side held idle until both are released.
     - bench run soft_reset. It failed in the sign-off build (run signoff-2) because a core soft
       reset cleared only the core half of the data-in crossing and its usb half sent a stale word
       ahead of the next READ; a core soft reset now clears the usb domain as well (commit b985a9c),
       and the run passes in both simulators and in the sign-off bench check
   * - R14
     - A mailbox request outstanding at a soft reset stays busy for ever.
     - minor
     - Ended with result 2.
     - bench run soft_reset
   * - R15
     - spi_cs_n low when rst_n rises starts a frame in mid-transfer.
     - minor
     - A frame starts only on a spi_cs_n fall seen after spi_cs_n was high.
     - bench run power_on_reset
   * - R16
     - In shift, scan flops drive the output enables of usb_data[31:8].
     - minor
     - Those pads are forced to input in test mode.
     - scan shift simulation (make scan-shift): the 24 inout pads stay high-impedance through the
       whole shift

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Leftover data-out words of a failed or aborted WRITE are stored as the next WRITE's data.
     - serious
     - The failed or aborted WRITE keeps its data-out phase open and discards words up to its
       transfer length. The controller empties its FIFO of an aborted command's words before it
       forwards the ABORT TASK IU, which ends the phase at once.
     - bench runs errors and long_transfer. Page space already granted to the USB side when ABORT
       TASK ends a data-out phase is now withdrawn, and the words read before the withdrawal are
       dropped up to a marker (commit f001816). The round abort_in_page_wait of run data_out_cut aborts a
       WRITE that waits for a page after such a grant; it fails on the frozen
       RTL (1,044 data-out words read of a WRITE that can hold 1,024, and the next WRITE took the
       aborted WRITE's word 1,024) and passes now
   * - S2
     - An aborted command's queued status blocks the queue, or its late completion ends a later
       command with the same tag.
     - serious
     - ABORT TASK removes the queued status and closes the data phase before its response; the entry
       is freed without status when its last issued sub-command completes.
     - bench run errors
   * - S3
     - A pcie soft reset drops an SSD data write and the READ still ends with GOOD.
     - serious
     - Every READ or WRITE held at a pcie soft reset ends with ABORTED COMMAND, queues_ready is
       cleared, and only a partly received TLP is discarded after release.
     - bench run reset_sweep
   * - S4
     - After a core soft reset the SSD executes stale submission entries against new pages.
     - serious
     - A core soft reset clears queues_ready; commands get NOT READY and page accesses are refused
       until software recreates the queues and sets it again.
     - bench run soft_reset
   * - S5
     - A TLP that starts or ends inside a 64-bit word overwrites the other half of the word.
     - serious
     - The banks and the CQ memory take byte enables from the TLP.
     - bench runs full_load and window, with TLPs split at DW boundaries
   * - S6
     - Words strobed after usb_ready falls are undefined.
     - serious
     - usb_ready guarantees three more strobes; for reads it also rises on the last word of a
       packet, and the bridge reads exactly the words of an IU and of its granted data-out space.
     - bus monitor of the bench in every run

Review of the first whole sign-off run
--------------------------------------

These findings came from the results of run signoff-2 rather than from the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 32 22

   * - Case
     - Finding
     - Action
     - Covered by
   * - F1
     - make bench passed the soft_reset run that the sign-off bench, the four-state simulator and
       both netlists failed.
     - Cause fixed (R13). make bench runs every bench run in Verilator and in the four-state
       simulator, and the landing checks run the four-state bench.
     - bench runs in both simulators; gate-level runs pass on both netlists (signoff-3 to signoff-9)
   * - F2
     - Two known weaknesses had no failing test: ABORT TASK after a data-out grant, and a usb soft
       reset during a WRITE's data-out phase.
     - Both fixed in the RTL and specified in the interface specification (Task management,
       and the paragraph after the reset table).
     - bench run data_out_cut: its usb reset part and its ABORT TASK round abort_in_page_wait fail
       on the frozen RTL and pass now
   * - F3
     - 81,316 placed cells against the planned 32,000, with the breakdown by unit not shown.
     - Accepted as the corrected size. The specification (Where the size goes) gives registers and
       cells by unit and by storage item, generated by make cell-breakdown from route-10's netlist.
     - make cell-breakdown (route-10)
   * - F4
     - Power gates follow a command's lifetime rather than its work.
     - The command engine and the UAS unit are clocked only in cycles in which a register would load,
       and the FIFOs' read pointer synchronizers only while words are unread: half-load core power
       70.5% to 52.2% of full load. A gate at the core clock's root, with only the registers that watch
       for new work ahead of it, stops the free core tree at idle: idle 22.6% to 14.6%, half load
       47.5%.
     - make power (runs power-2, power-6, power-7, power-8, power-9)
   * - F5
     - Clock skew twice the specification's figure, cause unknown.
     - The memory clock pins were clocked up to 1 ns early by a tree of their own; they now join
       their gate's tree after the tree is built, and the tree builder no longer stacks sg13g2_buf_2
       levels. Behind the root gate, the watch registers' tree and early memories get delay cells
       sized by measured arrival. core_clk tree skew 0.448 ns, usb_clk 0.261, pcie_clk 0.204 ns
       (slow corner, extracted, route-10; 0.435, 0.253 and 0.193 ns on route-9).
     - make clock-tree (runs tree-3 to tree-7)
   * - F6
     - The README's picture was 1,644 pixels square.
     - A 400-pixel picture in the README, the full one beside it in the images folder.
     - README


Review of release 1.0
---------------------

These findings came from reading the repository at release 1.0 (route-10).

.. list-table::
   :header-rows: 1
   :widths: 6 40 32 22

   * - Case
     - Finding
     - Action
     - Covered by
   * - F7
     - Scan capture was timed only by the layout's hold repair and an own probe, not by sign-off.
     - The specification's limits name a capture mode. Its constraints are a committed file that
       the layout stages and the sign-off configuration both read, and the probe is gone.
     - timing-capture-1, signoff-10 (slack 51 of 51 in three modes)
   * - F8
     - The mutant miss had one attempt on the current draw, and the check's proof decided no
       survivor.
     - The check at patience 90 decided no proof either, and the setting was not kept. A
       comparison of every output in every bench run shows that only survivor 10 changes a port,
       in a way the specifications leave free. New rounds catch the control-logic survivors 97, 90
       and 91, and the interface specification says when an aborted entry is free.
     - mutants-patience-1, trace-diff-1, survivor-trial-1, make-signoff-4
   * - F9
     - 16,806 repair buffers and a clock network at 52% of full-load standard-cell power, with
       their causes unrecorded.
     - Recorded, with no design change: a third of the buffers are on the scan enable and reset
       trees, and the clock power is split by domain and tree level at idle and full load.
     - breakdown-1, clock-power-1, clock-power-2 (runs/size_and_clock_power.rst)
   * - F10
     - Thin margins on idle power and core_clk skew, with their drivers unrecorded.
     - Recorded: three ungated branches (usb and pcie trunks, core_clk ahead of the root gate) make
       86.6% of idle power, and the crossbar's read data registers, far below its unit gate, set
       core_clk's latest arrival.
     - clock-power-1, skew-1
   * - F11
     - Placement skipped scan stitching without an error when its stage file was missing.
     - The stage is sourced unconditionally, so a missing file stops the flow.
     - f11-1

Review of release 1.1's storage, reset and test change
-------------------------------------------------------

Release 1.1 removes resets from storage words, writes storage behind its own gate without an enable,
builds the scan enable and reset trees in the layout, and moves clock gates. That change was written
into the specification first and reviewed by one reviewer who had no part in it and read only the
requirements, the specification with the change and the interface specification. The reviewer worked
through a soft reset of each kind in mid-traffic, a read of a never-written word, scan shift and
capture with the new enables, and the outbound stream's worst gap, and reported five faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core soft reset clears the core half of the inbound crossing while tlp_receive is moving a
       TLP into it. After the release the rest of that TLP follows, and the executor decodes a
       payload word as a header, which can write the memory window. The fault is older than the
       change.
     - high
     - tlp_receive drops the rest of a TLP that was being moved when the crossing went down, and
       returns its credit. The interface specification says what a core soft reset does to inbound
       TLPs, and that the outbound TLP in progress ends with zero bytes as at a pcie reset.
     - directed test core_reset_tlp (make directed): fails on release 1.0.1's RTL at 31 of 233
       starts (directed-1), passes with the fix (directed-2)
   * - S2
     - The guard table said every reset clears the pointers and flags that guard storage. The ring's
       pointers clear on pcie_up, and tlp_transmit's gather count must survive a soft reset, since a
       header gathered before it is sent after it.
     - medium
     - The table names the reset or signal that clears each guard, and says that the transmit
       header words are read across a soft reset by design.
     - bench runs soft_reset and reset_sweep, which pass on the release 1.1 RTL at every step
       (rtl-1, gate-1) and on dfed69e
   * - S3
     - Halving the outbound crossing to 32 words holds inbound execution about 1 us longer behind
       each 512-byte read, so the inbound link stops, which changes throughput and credit timing at
       the pcie ports.
     - medium
     - The depth stays at 64 words. The specification derives it from the words that the receive
       ring and the inbound crossing can take while a read's completions drain.
     - no change to cover
   * - S4
     - A fixed bound of half a period on each reset tree ignores where the synchronizer's clock
       arrives against its loads. The core domain's three port registers are clocked about 3 ns
       before the rest, so recovery or removal can fail within the bound.
     - medium
     - The bound is the timer's recovery and removal check with propagated clocks in every mode.
       Hold repair may add delay on a reset net, and the three early port registers take their
       reset from a branch of their own.
     - signoff-11 on route-13: recovery and removal meet in every mode at every corner (its one
       slack miss is a setup path); the flow's removal check fails on a bad input (removal-demo-1)
   * - S5
     - scan_en is not qualified by test_mode, so a board that leaves it high in functional mode
       stops the chip and opens every clock gate.
     - medium
     - No design change. The interface specification says that scan_en is held low whenever
       test_mode is low, the rule that the functional constraints rest on.
     - none, a board rule

Faults found in release 1.1 and the review of their mend
---------------------------------------------------------

Six faults were found in release 1.1's RTL after its layout (rows B1 to B6), and a seventh in
route-18's RTL after its layout (row B7). Each mend came with a bench run that fails on the RTL
before it and passes after it (section Bench runs of the verification plan). The mended specification was then reviewed by one reviewer who had no part in
the mend and read only the requirements, the specification and the interface specification, and
worked through ABORT TASK, usb soft resets and tag reuse around the new queues (rows C1 to C8).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - ABORT TASK waits behind an IU that waits for the engine's queue of commands waiting for pages
       (eight places) or for the data mover's one pending INQUIRY or READ CAPACITY phase. The pages
       are held by a WRITE whose data the host will not send or by READs at a silent SSD, so the
       bridge hangs. A response from the spare queued behind such a status stopped all intake too.
     - high
     - Both queues hold one command per tag entry, ABORT TASK takes a command out of either at once,
       and the spare goes out ahead of the status queue.
     - bench runs abort_behind_issue, abort_hung_ssd and abort_behind_own_phase
   * - B2
     - ABORT TASK naming a failed WRITE that discards its data-out words finds no entry, and its
       response waits behind the WRITE ERROR status, which waits for words that will not come.
     - high
     - A failed command holds its tag until its sense IU leaves. ABORT TASK ends the failed WRITE's
       data-out phase and cancels its status.
     - bench run abort_failed_write
   * - B3
     - A usb soft reset during a READ's data-in phase drops the words in the crossing, and the READ
       sends the rest and ends GOOD. A queued read-ready IU or a data-in end can be dropped as well.
     - high
     - The data-in phase is cut as a data-out phase is: no further word, a zero-length packet after
       the reset, ABORTED COMMAND. A data-in end counts as on its way until the usb side has written
       it.
     - bench run usb_reset_read
   * - B4
     - Soft resets were asserted through reset pins into pcie-domain logic that outlives them, so the
       credit count, the receive ring's pointers or an outbound TLP's length could be left wrong.
     - high
     - Each async_fifo side samples the other side's reset into a running flag, and core_up samples
       the core reset. Only reset_sync chains take a soft reset on a reset pin.
     - crossings check with the reset entry limited to those chains: fails on release 1.1's RTL,
       passes after the mend
   * - B5
     - INQUIRY with EVPD or a page code returned the standard data.
     - medium
     - INVALID FIELD IN CDB.
     - bench run inquiry_pages
   * - B6
     - READ CAPACITY(16) was refused, so no host could size a disk above 2^32 blocks.
     - medium
     - READ CAPACITY(16) added.
     - bench run read_capacity_16
   * - B7
     - A usb soft reset that met the close of an aborted READ's data-in phase let the data word held
       in the data mover's output register reach the bus after the reset, with usb_pktend_n.
     - high
     - A usb soft reset cuts every data-in phase whose read-ready IU was handed over and whose end
       has not reached the bus, whether a close had started or not, an aborted INQUIRY or READ
       CAPACITY phase included.
     - bench run abort_usb_reset
   * - C1
     - A zero-length packet owed for a reset could reach the bus after the next read-ready IU and end
       the wrong phase, and one packet for two cut phases leaves one open.
     - high
     - The interface specification states that a read-ready IU is written only after the previous
       data-in end, zero-length packets included. usb_fifo_port writes ready IUs, data and ends in
       the order that the core hands them over.
     - bus monitor of bench run usb_reset_read
   * - C2
     - An aborted INQUIRY's words and end in the data-in crossing are dropped by a usb soft reset
       after its tag was reused.
     - high
     - The interface specification states that such a phase ends with a zero-length packet and no
       sense IU. The data mover keeps the end on its way with its own aborted flag, apart from the
       tag entry (from a reading of the RTL).
     - not covered by a bench run
   * - C3
     - The spare could overtake a write-ready IU already queued for the aborted WRITE.
     - medium
     - No change in this mend. The interface specification's rule (the write-ready IU goes out
       before the response) stands, but whether the spare can overtake it was not checked.
     - listed, not covered
   * - C4
     - The specification still said that the engine keeps at most eight waiting commands.
     - medium
     - Text corrected. The cell counts come from the new layout.
     - no test needed
   * - C5
     - A usb soft reset asserted in mid-cycle can shorten a strobe on the bus.
     - medium
     - No change in this mend. The usb port registers take the usb soft reset through reset_sync,
       asserted at once, as before.
     - listed, not covered
   * - C6
     - The pcie domain sees a core soft reset two to three cycles late, so a TLP that starts to pass
       then is cut.
     - medium
     - The interface specification states it.
     - directed test core_reset_tlp
   * - C7
     - A response waits while a data-in end is on its way, so a controller that stops taking an
       aborted command's data-in words stops all intake.
     - medium
     - The integration notes require the controller to take data-in words up to each phase's end.
     - no test, a controller rule
   * - C8
     - The eight-cycle status bound is measured to the status queue, not to the USB transmit FIFO.
     - medium
     - No change, as decided in row R3.
     - row R3
