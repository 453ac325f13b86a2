Verification plan
=================

The testbench (bridge_tb) is written from the interface specification. A USB controller model and a
UAS host drive the FIFO bus and check every IU and data word against a reference model, an SSD model
behind a link controller model answers on the PCIe streams and checks every TLP and NVMe entry, and an
SPI master reaches the registers. Each run is selected by +test=NAME. The list of runs, with their
seeds, is the data file tests/cases/bench_runs.txt, which make reads. The sign-off bench takes twelve
runs at most, so the first twelve form its bench list and the rest its extra bench, which counts for
coverage and mutants. ``make bench`` runs every run in
the two-state build (Verilator) and then in the four-state simulator, and fails if either misses. A
run passes when its last line is BENCH PASS.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 6 78

   * - Run
     - Seed
     - What it checks
   * - full_load
     - 1
     - mixed READs and WRITEs with every tag busy, 90 MB/s, activity for power
   * - half_load
     - 2
     - one READ stream at 45 MB/s
   * - idle
     - 3
     - SSD brought up through the mailbox, then no bus activity
   * - long_transfer
     - 4
     - 48 KiB READ and WRITE behind one-page commands, ABORT TASK in the WRITE's data-out phase
   * - commands
     - 5
     - CDBs answered without the SSD, order of the checks, tags, invalid IUs, task functions
   * - errors
     - 6
     - NVMe error completions in split commands, ABORT TASK at the SSD, in data-in and after
       write-ready; ABORT TASK of a one-block READ swept across its read-ready window one core cycle
       per round, while the one word of an INQUIRY before it waits for data-in room (round
       abort_window_sweep, also run alone as +test=abort_window)
   * - status_hold
     - 7
     - TASK SET FULL, status space withheld, spare status entries, and 13 statuses of commands
       without data held behind a READ whose data-in space is withheld, each sent once for its own
       tag (round statuses_behind_read); every tag entry in use behind ABORT TASKs, an aborted READ
       at the SSD keeping its entry and an aborted INQUIRY freeing its entry for the command IU right
       behind it (round abort_with_table_full, also run alone as +test=abort_full)
   * - soft_reset
     - 8
     - each soft reset alone in mid-traffic, mailbox request pending at a pcie and a core soft reset
   * - reset_sweep
     - 9
     - soft resets and rst_n swept across transfers between the clocks, soft resets together
   * - power_on_reset
     - 10
     - rst_n at its minimum length from a random start state, with and during all soft resets
   * - window
     - 11
     - window and page access rules, byte-enable merges, slow outbound credits, queue wrap
   * - data_out_cut
     - 12
     - ABORT TASK and usb soft reset after data-out space was granted and partly read; ABORT TASK of
       a WRITE that waits for a page while the SSD holds the other seven (round abort_in_page_wait)
   * - abort_behind_issue
     - 21
     - a 64-block WRITE stopped after 6000 of its words, and then after none, with 13 commands behind
       it and then ABORT TASK: the response within 50 us, no sense IU for the WRITE, the rest GOOD
   * - abort_hung_ssd
     - 22
     - twelve READs at an SSD that completes nothing, ABORT TASK of the first answered within 50 us,
       the aborted READ keeping its entry (TASK SET FULL), the rest GOOD once the SSD completes
   * - abort_behind_own_phase
     - 23
     - INQUIRY and READ CAPACITY(10), then two INQUIRYs, behind a READ whose second NVMe read the SSD
       holds, then ABORT TASK of the READ: the response within 50 us, the READ's phase ended with
       usb_pktend_n, the commands behind it GOOD
   * - abort_failed_write
     - 24
     - ABORT TASK of a WRITE that discards its words after an NVMe error, then TEST UNIT READY and a
       WRITE; a failed WRITE that is not aborted still takes every word and ends with WRITE ERROR
   * - usb_reset_read
     - 13
     - usb soft reset in a 64-block READ's data-in phase, with a read-ready IU waiting, in INQUIRY
       and READ CAPACITY phases, among one-block READs, and swept across a completion; a bus monitor
       checks that no data word goes out without its read-ready IU and that each phase ends with
       usb_pktend_n before the next read-ready IU
   * - inquiry_pages
     - 14
     - INQUIRY with EVPD or a page code, then plain INQUIRY
   * - read_capacity_16
     - 15
     - READ CAPACITY(10) and (16) at three capacities and six allocation lengths, another service
       action of 9Eh
   * - abort_usb_reset
     - 16
     - ABORT TASK of a 16-block READ whose host drains data-in at about 5% of the bus rate, then of an
       INQUIRY without data-in room, each followed by a usb soft reset in steps of 150 ns across the
       close: no data word after the reset, a zero-length packet, no sense IU for the aborted
       command, TASK MANAGEMENT FUNCTION COMPLETE, and a READ after it with GOOD

Resets
------

The specification gives each reset's minimum length: 400 ns for rst_n, and 32 core_clk cycles for
every soft reset, counted by the bridge. Every soft reset in the bench therefore runs at its minimum
length. The bench starts a soft reset through an SPI write, whose frames lie on a 50 ns grid, so the
sweeps step a reset across a repeating transfer pattern in steps of 50 ns (soft resets) or 20 ns
(rst_n). In every run the models check that no strobe or outbound TLP starts while the domain behind
the port is in reset, that every control output is known outside rst_n, that every IU, data word and
TLP after the reset is one the specification allows, and that nothing is left over at the end.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Case
     - Run
     - How it is covered
   * - rst_n alone, mid-traffic
     - power_on_reset
     - three rounds of mixed READ and WRITE traffic, each cut by rst_n at 400 ns; the written blocks
       are read back
   * - usb soft reset alone, mid-traffic
     - soft_reset
     - mixed traffic cut by the reset; commands go on, and a WRITE whose data-out phase was cut must
       end with ABORTED COMMAND
   * - pcie soft reset alone, mid-traffic
     - soft_reset, reset_sweep
     - READs and WRITEs end with ABORTED COMMAND unless their last completion had arrived; a READ in
       its data-in phase finishes
   * - core soft reset alone, mid-traffic
     - soft_reset, reset_sweep
     - outstanding commands get no status; outbound TLPs that the reset meets still end at their
       header's length
   * - resets together
     - reset_sweep, power_on_reset
     - usb and pcie, usb and core, pcie and core, all three soft resets at once; all three soft
       resets and then rst_n while they run
   * - access in the first cycle after a reset
     - reset_sweep, power_on_reset
     - a TEST UNIT READY IU waits in the command FIFO from within each usb and core soft reset, and
       must be answered exactly; after rst_n a command IU, an inbound TLP and an SPI frame wait
   * - random start state
     - power_on_reset
     - chip registers start random from the run's seed in both simulators, test mode entered and
       left under rst_n
   * - each cycle of a transfer, usb and core
     - reset_sweep
     - a pattern of TEST UNIT READY and INQUIRY IUs repeats every 320 ns (16 usb_clk cycles), with
       command words, status IUs and data-in words crossing; the usb soft reset is started in 16
       phases, one in each usb_clk cycle of the pattern, the core soft reset in 8
   * - each cycle of a transfer, pcie
     - reset_sweep
     - inbound writes and reads repeat every 480 ns; the pcie soft reset is started in 48 phases of
       10 ns
   * - rst_n in each cycle of a transfer
     - reset_sweep
     - rst_n at 400 ns in 16 phases of 20 ns across the command pattern, with inbound TLPs to an
       unused offset
   * - data-out phase cut by a reset
     - data_out_cut
     - usb soft reset while a WRITE holds every page with one sub-command at the SSD: it ends with
       ABORTED COMMAND only after that sub-command completes, its unfilled pages never reach the SSD,
       and a WRITE that waited for pages then runs normally

Directed tests
--------------

``make directed`` runs core_reset_tlp, a testbench of its own around the RTL, written from the
interface specification. It steps a core soft reset across an inbound and an outbound TLP in passage,
one pcie_rx_clk cycle per start. It also starts a pcie soft reset while memory writes wait in the
bridge behind a 512-byte memory read whose completions the link controller holds back by withholding
pcie_tx_credit, so that two of the writes wait whole once pcie_rx_credit stops. None of the waiting
writes may land, pcie_rx_credit must return exactly one credit for each TLP sent beyond the two
initial ones, and a write sent after the release must be executed exactly. The reset is written once
2 us after the credits stop, and at every cycle from 6 before to 32 after the first byte of the last
write. With the pcie soft reset kept from the pcie domain, so that only the core halves of the pcie
crossings clear (a mutant that the bench does not catch), every one of these starts fails (run
directed-4).

``make directed`` also runs watch_gate, written from the specification's rules for the watch gates
of the crossings that the core writes (section Clock trees). After reset and after each of six SPI
register reads, which wake the core for their frames, it waits 2 us and then expects the root
gate's enable low and no rising edge on either watch clock for 3 us. At every fall of the usb and
the pcie copy of root_enable it counts the cycles in which the held copy stays high, and expects
three. It passes on the RTL (directed-5) and fails on copies with the mutant check's survivors 14
and 24 of signoff-12 applied (directed-6, directed-7). It probes the root gate's enable, the two
copies and the watch clocks by name, so it follows the RTL's hierarchy. It does not drive traffic
through the crossings; that the watch gates pass every word is left to the bench runs.

Not covered
-----------

- The core soft reset is swept over 8 of the 16 usb_clk cycles of the command pattern, and the
  combined soft resets are started once each, at one phase.
- In abort_usb_reset only the READ part can show a data word after the reset: an INQUIRY's nine
  words fit in the usb side's data-in queue, so none waits in the data mover at the reset, and the
  cut of an aborted INQUIRY or READ CAPACITY phase whose word waits there is not reached by any run.
  The READ part drains slowly only over the last 100 words before the abort and drains at full rate
  again 900 ns after the bridge reads the ABORT TASK IU, so that the close ends inside the sweep. A
  round in which the IU is read less than 150 ns before the reset, or in which the phase had ended
  before the reset, accepts a lost response, and the sense IU of the first kind is not checked.
- No reset is swept across the data-out crossing cycle by cycle. Data-out words meet a usb soft reset
  in the soft_reset run at a random point and in data_out_cut at one point.
- The rst_n sweep runs with the configuration at its reset values, so no command reaches the SSD and
  no data phase crosses during it. rst_n in mid-traffic with data phases is covered only by the three
  rounds of power_on_reset.
- The start of a soft reset against core_clk is not swept, since the SPI grid of 50 ns is six core_clk
  cycles. Only its phase against the usb and pcie transfers moves.
- Only power_on_reset starts from a random state in the bench. The netlist simulations of sign-off
  start every run from random states and from all ones.
- A pcie soft reset is never combined with rst_n in the same round, and no reset is tested in scan
  shift beyond the initial credits after rst_n in test mode.
- The round abort_in_page_wait shows the missing withdrawal of data-out space only because the round
  before it leaves space granted on such RTL. Run alone, it still checks that a WRITE takes no more
  than its page, but no longer reaches that fault.
- No run bounds how soon the chip may answer, since the specifications give no lower bound on any
  latency. The mutant check's survivor 10 (the TLP unit's clock kept on) sends each outbound TLP up
  to one pcie_tx_clk cycle sooner, with the same bytes in the same order, in every run (run
  trace-diff-1). A probe that timed reads from idle against reads with the root gate held open found
  no difference on the RTL itself, since the unit gates take the same wake on the same edge as the
  root gate (run wake-probe-1, not kept in the bench).
- Survivors 0, 16, 19, 27 and 105 change no chip output in any cycle of any bench run, with the new
  rounds included (trace-diff-1), and no test was written for them. Survivor 27 changes only when
  the core clock runs, so only power could show it, and no run measures power. Survivor 16 sets a
  flag at release that the next allocation clears before it is read. Survivor 105 leaves a register
  unreset that is read only together with a valid flag, which is reset and loaded with it. Survivor
  19 sticks a bit that an outbound TLP of at most 36 words never sets. Survivor 0 lets the data
  mover take a data-out word while it holds a full word pair or has no page. The USB side reads only
  against granted page space, and no other port uses a WRITE page's bank while it fills, so the pair
  waits at most one cycle. A count over six runs found no cycle with such a word offered.
- The read-ready window is swept for ABORT TASK only. A pcie soft reset ends a data-in phase the
  same way, but its start lies on the 50 ns SPI grid, so it is not stepped across that window.
- The round abort_window_sweep steps the READ's completion in core cycles against an ABORT TASK IU
  whose arrival is held at a fixed point of the USB side's channel visits. The completion moves in
  pcie_rx_clk cycles, so one core-cycle offset in six is missed by the first pass and is reached by
  the two repeats at a third and two thirds of a pcie_rx_clk period.
- The round abort_with_table_full checks that an aborted READ keeps its entry while its sub-command
  is at the SSD, but not when that entry is free after the completion, for which the specification
  gives no bound.
