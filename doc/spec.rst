UAS-to-NVMe bridge: design specification
========================================

The bridge sits on a rugged USB storage module between a USB 3 device controller and a PCIe Gen1 x1
root-port link controller. The USB controller passes UAS information units and data over a 32-bit
synchronous FIFO bus. The bridge acts as the NVMe host for the SSD behind the PCIe link, and its eleven
SRAMs are the host memory that the SSD reads and writes. The chip is built in IHP SG13G2 inside an
89-pad ring with a seal ring and fill, with a 120 MHz core clock and about 32,000 placed standard cells.

What is seen at the pins and registers is in the interface specification, and the ports between the
units are in the unit interfaces. This document explains how the design meets them.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift and capture modes
     - Setup uncertainty
   * - core_clk
     - 8.333 ns
     - 50 ns, drives every domain
     - 0.25 ns (func), 1.5 ns (shift, capture)
   * - usb_clk
     - 20 ns
     - replaced by core_clk
     - 0.6 ns
   * - pcie_clk (port pcie_rx_clk)
     - 10 ns
     - replaced by core_clk
     - 0.3 ns
   * - pcie_tx_clk (output port)
     - pcie_clk forwarded
     - core_clk forwarded
     - 0.3 ns (func), 1.5 ns (shift, capture)

The setup uncertainty is 3% of each period and the hold uncertainty 50 ps. The three input clocks are
asynchronous to one another. Every crossing goes through sync_cell (single bits) or async_fifo (Gray
pointers, words held in registers), and each crossing path is bounded by a maximum delay of 8.0 ns,
below the shortest destination period. In test mode a clock_mux in front of the usb and pcie trees
selects core_clk.

Test mode has two timed modes. Shift holds scan_en high, so every flop takes its chain input.
Capture holds scan_en low, so the functional logic runs from the core clock pad and every crossing
between the three trees becomes a path inside core_clk. The synchronizers' first stages are timed
in capture like any other register, and their hold across trees of different insertion delay is
what the layout's hold repair in capture mode fixes. Both modes give every port 40% of the 50 ns
period against the pin.

Timing is signed off at slow_1p08V_125C (setup and hold), fast_1p32V_m40C (hold) and typ_1p20V_25C,
with 5% on-chip variation on cells and nets.

USB output budget
~~~~~~~~~~~~~~~~~

The USB outputs have the tightest budget of the chip. The output delay is 13 ns of the 20 ns period,
so clock pad, tree, flop and pad must fit in 20 - 13 - 0.6 = 6.4 ns with 5% variation on every part.

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate at the slow corner
   * - clock input pad
     - 0.2 ns
   * - test clock mux
     - 0.25 ns
   * - clock branch to the I/O registers
     - 0.8 ns
   * - flop clock to output
     - 0.4 ns
   * - output pad into 8.4 pF
     - 4.0 ns
   * - total with 5% variation
     - 5.9 ns

This leaves about 0.5 ns. To keep it, the USB I/O registers are never clock gated, they are placed
beside their pads on a branch that leaves the test mux next to the usb_clk pad, no logic follows them,
and the scan chains end in the usb_data[7:4] output registers so no scan mux follows either. The USB
pads are ordered outward from the south-west corner, where usb_clk enters, with usb_ready and the
supply pads at the far ends, so no output register lies more than about 1.4 mm from the clock pad.

The PCIe outputs have the opposite problem. The forwarded pcie_tx_clk leaves through its own pad, and
at the fast corner the data can change before the receiver's hold window closes. Each outbound data
pin therefore needs about 0.4 ns of hold delay, which comes out of its 5.5 ns of setup margin.

The SPI and interrupt outputs share this problem at a tighter budget: 40% of the core period leaves
8.333 - 3.333 - 0.25 = 4.75 ns, and the 16 mA pads take about 3.9 to 4.0 ns into 5 pF with the
extracted pad and bond-pad metal. Their three registers (spi_miso data and enable, irq) are therefore
ungated, hang on the core_clk pad's own net with no buffer, and their pads stand on either side of the
core_clk pad.

Clock trees
~~~~~~~~~~~

The trees are built with buffers only, eight loads at most on every net, and the port registers on
branches of their own. At idle the root gate and the unit gates are closed, and only the parts of the
trees that no gate stands above run: the usb and pcie trunks below their test muxes, and core_clk
ahead of the root gate. These trunks are kept short. Placement keeps the registers that run at
idle (FIFO watch registers, synchronizers, framing and credit state, the unit enables) and the usb
and pcie register gates in a region of 150 um beside each clock's entry, 20 um inside the core
edge, so that the test muxes stay beside their pads. The port registers stay beside their pads, so
the usb and pcie trunks still reach the pad edges. The far sides of the crossings that the core writes (the allowance,
order, ready, status and data-in queues on usb_clk, the outbound crossing on pcie_clk) watch for new
words on a clock of their own, behind one watch gate in each domain. Their write pointers move only
on core_clk edges, which pass the root gate only while root_enable is high. Each of the two domains
keeps a two-stage synchronized copy of root_enable, held high for three cycles after it falls, and
the watch gate opens while that copy is high, on a pop, while the core side's reset is released, and
in test mode. A pointer change on the last core edge is taken by the first synchronizer stage at the
latest one edge late, and the data flag follows one edge after the second stage, so three cycles
cover it. The core in fact stays awake longer: each crossing's write side asks for the core clock
while its copy of the read pointer differs from its write pointer, so root_enable falls only once the
far side has read every word and its read pointer has come back. Each unit gate is fixed at the middle of the
registers that it clocks before the tree is built, so that no unit's latest registers hang far
below it, and the wire from the root gate to the unit gates is gated. Inside one domain the skew
between the sinks of the tree (registers and memories, the port registers aside) is held to 0.5 ns at
the slow corner, and the clock-pin slew to 0.15 ns at the typical corner (make clock-tree). Larger skew
costs hold buffers at the memories and the port registers, and it is not needed at these periods.

The tree builder balances the branches below the gates only coarsely, and on the kit's layer values
it misjudges the long wires: route-13's core tree read 0.31 ns of skew after the tree stage and
0.46 ns once routed, since its branches came out about 0.1 to 0.25 ns faster, each by its own amount
(run skew-fc-2). The layout stages from the clock tree on therefore estimate the wires from the
kit's extraction rules, which gave route-13's routed skew within 5 ps from its global routes
(skew-fc-1), and a balance step follows the builder on the core tree. It first takes out a buffer
that drives a single tree cell where the sinks below it lie more than 0.3 ns after the earliest
sink and come earlier without it. Then it puts delay cells ahead of each branch whose earliest sink
lies more than 0.3 ns before the latest, at every level from the gates below the root gate down to
the leaf buffers, as long as no sink becomes later than the latest. The step runs on the placement
estimates once the tree is built and again on the global routes, before the repairs there. In run
skew-route-6 the core_clk tree skew is 0.296 ns at the slow corner, against 0.460 ns in route-13.
The SPI and interrupt output registers, which have the least room of all, drive their pads straight
and keep the larger size through the repairs.

Setup closes on the extracted routed chip, in an ECO stage between detailed routing and the final
stage. Sign-off takes the extraction rules' capacitance times 1.12 at the slow corner, so it reads
long wires and the clock tree slower than the flow's own extraction: by 86 ps on route-16's memory
read paths (run st-16), and by 0.48 ns on route-17's path of 6.8 ns from a waiting-queue entry of the
command engine into a clock gate's enable, where weak cells drive long wires (run st-17). Late data
paths are therefore timed in the stage with 7% more derate than the constraints' 5%, while the clock
paths, which agreed, and hold keep the constraints' derate. The stage repairs setup to a margin of
0.15 ns on that timing, then takes each register path still under it and puts its cells one size up,
one at a time, where that gains slack at the end (the repair itself stops at spi_miso, whose pad takes
4 of its 4.75 ns). It repairs slew and load with 30% and 20% in hand, and puts a buffer at each memory
input whose slew is still above 0.45 ns, since a weak gate with a slow input read 0.572 ns in the flow
and 0.631 ns in sign-off at the SQ memory's address, against 0.595 (run st-18). Only the nets of the
cells that changed or moved are routed again. On route-17c it put 323 cells one size up and buffered
two memory inputs, 384 cells and 884 nets in all, and the sign-off timing and electrical groups then
passed with func setup +0.141 ns at the slow corner (st-19).

Resets
------

rst_n is asserted asynchronously and released through a reset_sync in each domain. The three soft
resets come from the CONTROL register as one-cycle pulses. clock_reset stretches each to 32 core_clk
cycles and asserts the affected resets asynchronously. A usb or pcie soft reset clears both halves of
its own crossings together, and a core soft reset both halves of the usb crossings. A core soft reset
clears only the core halves of the two PCIe crossings (pcie_core_source_n), and their pcie halves
clear their pointers on pcie_clk edges, so this depends on pcie_rx_clk running. With pcie_rx_clk
stopped, a core soft reset lets the core side take the inbound crossing's old words again as new. The
interface specification therefore requires usb_clk and pcie_rx_clk to run during every soft reset
(section Clocks and resets). Each side of an async_fifo samples the other side's reset through a
two-stage sync_cell into a running flag, which its own reset alone clears, and holds its handshake idle
until both flags are set. A soft reset therefore never reaches a register of another domain through a
reset pin, other than at that domain's reset_sync, and logic that outlives it (the PCIe credit and
framing state, tlp_unit's core_up flag) sees it on its own clock. A reset of one side alone must last
three cycles of the other side's clock, which the 32 core cycles (267 ns, or 13 usb_clk and 26 pcie_clk
cycles) cover with room to spare.

The PCIe credit counters and the inbound framing state are cleared only by rst_n. A pcie soft reset
thus loses no credit. It returns a credit for every inbound TLP that it drops, lets the outbound TLP
in progress finish, and after release drops only a TLP that was partly received when it started.

In test mode every domain reset comes straight from rst_n. Scan shift then never resets a chain,
whatever the soft-reset bits and stretchers hold.

Which registers are reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A register takes its domain's reset when its value can be read before it is first written after
the reset, or when it decides a handshake at a port. That covers control state, pointers, valid
flags, counters, configuration registers and the port registers. Storage words carry no reset. They
are read only where a pointer or a valid flag says that they hold a word written since the last
reset, and every reset clears those pointers and flags:

.. list-table::
   :header-rows: 1

   * - Storage without reset
     - Guarded by
   * - async_fifo entries (every crossing in usb_fifo_port and tlp_unit)
     - the Gray pointers and read_present: an entry is read only between the read and write pointers,
       and both pointers are zero on both sides after either side's reset
   * - receive ring words in tlp_receive
     - slot_full and the ring pointers, cleared by credit_rst_n and while pcie_up is low (pcie_up is
       the pcie domain's reset seen in the pcie clock, so a pcie soft reset drops every stored TLP
       and returns its credit)
   * - landing slots of the command and data-out landings (usb_receive_buffer)
     - count_q and read_pointer_q, reset with their domain
   * - header words of tlp_transmit
     - the gather count, on credit_rst_n alone. A soft reset does not clear it, because a header
       gathered before the reset is sent after it (interface specification, section Resets)

After a soft reset in mid-traffic the storage keeps the words from before it, but no pointer or
flag points at them, so the first word read after the release is one written after it. In four-state
simulation an unwritten word reads as unknown. The reset checks hold that no control output and no
enable depends on one. The kit has no flop without a reset pin, so synthesis ties the pin of an
unreset flop high through a tie cell.

A core soft reset clears the core half of the inbound crossing while tlp_receive may be moving a TLP
from the ring into it. The words already moved are lost with the crossing, so tlp_receive drops the
rest of that TLP and returns its credit, and the next TLP starts whole after the release. TLPs still
whole in the ring are moved after the release. The outbound direction needs nothing new:
tlp_transmit sees the crossing go down and finishes the TLP in progress with zero bytes, as for a
pcie reset.

The reset trees are buffer trees that the layout builds from the placed loads (section Scan enable
and reset trees). A release leaves its synchronizer on a clock edge and must reach every reset pin
before the next edge of that pin's clock, less the recovery time and the uncertainty, and must not
reach it before the removal time after the same edge. Both depend on where the synchronizer's clock
arrives against its loads' clocks. The layout holds each tree to bounds derived from recovery at the
slow corner and removal at the fast corner, with the skew that each load meets, and sign-off times
recovery and removal with propagated clocks in every mode. Setup repair may not touch a reset tree.
The port registers of a domain are clocked early (on core_clk the spi_miso data and enable and irq
registers hang on the clock pad's net, about 3 ns before the rest), so they take their reset from a
tree of their own.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Job
   * - usb_fifo_port
     - usb, core
     - FIFO bus state machine, I/O registers, crossings for command, data-out, data-in, ready and
       status IUs, IU word building, and the bus order of each tag
   * - uas_unit
     - core
     - IU parsing, checks of LUN, opcode and LBA range, responses, status queue, and the data mover on
       crossbar port U
   * - tag_table
     - core
     - TAG_ENTRIES contexts and the one-cycle tag lookup
   * - cmd_builder
     - core
     - split into sub-commands of four pages at most, page credits, submission entries, PRP lists, SQ
       tail doorbell
   * - correlator
     - core
     - completion entries to commands, page release, done to uas_unit within five cycles, CQ head
       doorbell
   * - tlp_unit
     - pcie, core
     - inbound TLP decode and execution, completions, outbound TLPs, credits, queue memory arbitration
   * - xbar
     - core
     - ports U, R and W onto the eight banks, round robin per bank
   * - spi_slave, config_regs
     - core
     - SPI access to the registers, mailbox, MEM access, interrupt
   * - clock_reset
     - all
     - test clock muxes, reset synchronizers, soft-reset stretchers

A READ runs as follows. uas_unit reads the command IU, looks the tag up in one cycle and allocates an
entry, and hands the command to cmd_builder. The builder waits for up to four free pages, writes the
submission entry and, for three or four pages, the PRP list, and writes the SQ tail doorbell. The SSD
fetches the entry, writes the data into the pages with posted writes, and then writes the completion
entry. tlp_unit executes inbound TLPs in order, so the completion never overtakes its data. The
correlator sees the completion entry as it is written and marks the pages ready. uas_unit sends the
read-ready IU, moves the pages over port U into the data-in queue and frees them, and after the last
sub-command's completion queues the sense IU, which leaves once the data phase has ended.

A WRITE first waits for pages. When its first pages are granted, uas_unit sends write-ready and reads
data-out words into them. Each sub-command is issued when its pages are full, and its pages are freed
at its completion.

Throughput and queue sizes
--------------------------

Throughput. Each crossbar port moves one 64-bit word per core cycle, 960 MB/s, and the USB bus carries
200 MB/s. The PCIe link is the limit: a 128-byte write costs 144 bytes on the 100 MB/s inbound stream,
so a pure READ load tops out near 88 MB/s, and a mixed load of 90 MB/s puts about 51 MB/s of READ data
inbound and 45 MB/s of WRITE completions outbound. The eight pages hold 32 KiB, enough for two
sub-commands of four pages in flight while a third drains to USB.

The 90 MB/s full-load target is checked by bench run full_load over 200 us after 60 us of traffic.
Its workload is READs and WRITEs in equal shares, each of 1 to 8 blocks, with all 16 tags busy and the
SSD model moving each sub-command's data 0.3 to 3 us after it has fetched the submission entry. Longer
mixed transfers move less, because the oldest waiting command takes every free page until all its
blocks have one, so the data phases of large READs and WRITEs run one after another. The run records
hold this workload's figures over longer windows (runs throughput-8 and throughput-64).

Command rate. The builder writes eight SQ words and up to three PRP words per sub-command and then
requests the doorbell, about 12 cycles of memory writes against the 32 cycles allowed per command.

Status queue. The queue holds one entry per tag entry. An entry is freed only when its sense IU
leaves the queue, so the queue can never be full when a completion arrives. IUs without an entry are
answered from a single spare that goes out ahead of the queue, and no IU is read while it is in use.
The command engine's queue of commands waiting for pages and the data mover's queue of INQUIRY and
READ CAPACITY data phases also hold one command per tag entry, so the parser never waits for room
that only a later IU, such as an ABORT TASK, could free. The correlator's done reaches uas_unit no later than five cycles after the
CQ write, and uas_unit writes the queue in the next cycle, inside the eight-cycle bound.

SRAM timing. The 512x64 banks give read data 6.4 to 6.7 ns after the clock at the slow corner, against
8.08 ns after setup uncertainty, so every read data bit goes straight into a register beside the
macro. Address, data and enables have a hold requirement of up to 1.05 ns at the slow corner, which the
flow meets with hold buffers or by clocking the macros early by a designed offset.

Outbound crossing. The core side writes up to one 33-bit word (four TLP bytes and last) a cycle, and
the link takes one word every four pcie_clk cycles, 40 ns or 4.8 core cycles. tlp_transmit starts a
TLP once it holds the header words and a credit, and pcie_tx_valid may drop inside a TLP, so the
depth carries no framing rule. It decides how long inbound execution waits for the link. Inbound TLPs
are executed in order, and a memory read is done once its last completion word is in the crossing.
A 512-byte read gives four completions of 35 words, 140 words. While they drain at 40 ns a word, the
SSD's next TLPs wait in the receive ring (two TLPs of 36 words) and the inbound crossing (8 words),
which take 80 words of the link, 3.2 us. For the inbound link never to stop behind such a read, the
outbound crossing must take the other 140 - 80 = 60 words, so it keeps 64. At 32 words the inbound
link would stop for about 1 us on every such read, which changes the throughput and the credit
timing seen at the pcie ports.

Receive ring. The link controller may send one TLP for each credit, and the bridge gives two credits
at the start, so the ring must hold two whole TLPs of up to 144 bytes: 72 words. A TLP is passed on only
when complete, so the ring cannot be smaller.

Tag entries. TAG_ENTRIES is 16. The plan allowed 16 to 64 after a trial synthesis, and the first
synthesis of the whole chip came out well above the planned 32,000 cells, so the smallest value was
taken. The command engine keeps the LBA and length of every command that still waits for pages, one
place for each tag entry, so that a command never waits for a place, and at most eight sub-commands
can hold pages, so 16 entries are all busy under a full load. The
counts of each synthesis are kept with the runs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - u_bank0 to u_bank7
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - one 4 KiB page each
   * - u_sq_mem
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - I/O and admin submission queues
   * - u_prp_mem
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - PRP lists, eight words for each I/O SQ slot
   * - u_cq_mem
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - I/O and admin completion queues

The wrappers tie the BIST inputs off and A_DLY to 1. The banks and the CQ memory take byte enables,
because PCIe writes are DW-granular and a TLP may start or end inside a 64-bit word. The SQ and PRP
memories are written only in whole words. Chip enable is asserted only for an access, so no SRAM is
enabled at idle.

Power and test
--------------

Each core unit has a clock gate directly below the root gate, enabled one cycle ahead from its busy output and the
requests entering it. A unit's busy output is high only in cycles in which one of its registers would
load (a queue pop, a grant, a sub-command, a page offer, a phase end, the retirement scan), not for
the whole life of a command: commands at the SSD and pages that wait for data leave the command
engine and the UAS unit unclocked, and completions, dones and pages wake them. In each crossing FIFO
the read pointer synchronizers on the write side are clocked only while the write side has words not
yet seen read (or while the read side is in reset), since the read pointer cannot move otherwise.
Synthesis adds register-level gates for registers with an enable. The goal is at
least 90% of flops behind a gate, idle standard-cell power at most 15% of the full-load power, and
half-load core power, SRAMs included, at most 60% of full load.

Storage writes. A storage word that has a clock gate of its own loads on every edge of the gated
clock, with no write enable behind the gate: the gate's enable is the write condition. A write
enable behind the gate costs a hold multiplexer on every bit, and the netlist of release 1.0.1 had
one on 8,578 of its 14,838 flops. The receive ring takes one byte a cycle, so it gathers the bytes
of a word in a staging register, whose four byte lanes have gates of their own, and writes the whole
word through the word's gate in the cycle after its last byte or the TLP's end byte. The ring's
2,304 data pins then see one change of the staging register per stored word and none while no TLP is
stored, where every byte used to reach 288 of them (the receive unit takes 1.432 mW at half load and
1.167 mW at full load in run pwr-1, against 4.018 and 3.036 mW on route-11 in run pwr-0). They are
fed in four groups of 18 words, each through an AND that is open while the ring index lies in the
group, so that a change of the staging register reaches 576 of them (0.885 and 0.760 mW in run
pwr-2). A TLP of one word can be drained in the cycle of its ring write, and the drain then reads
the staging register. The USB landing slots take the pad register through an AND that is open only
in their write cycles, so the bus pattern that the board drives while nothing is read no longer
reaches their 260 data pins (the two landings take 0.074, 0.094 and 0.192 mW at idle, half and full
load in run pwr-2, against 0.150, 0.236 and 0.367 mW in run pwr-1). The four header words of
tlp_transmit take the crossing's head word through an AND that is open only while a header is
gathered, since the head word changes with every payload word sent (the registers of tlp_transmit
take 0.349 mW at full load in run pwr-2, against 0.444 mW in run pwr-1). The power check holds the
output of every tie cell constant, because the timer would otherwise give the tie nets behind the
reset pins of the unreset storage flops its default input activity (0.676 mW of idle switching that
no cell draws on route-11, run pwr-0).

Scan enable and the seven domain resets reach thousands of pins each. The layout builds them as
buffer trees from the placed loads, not by repair (section Scan enable and reset trees). scan_en is
used only in test mode, and the board holds it low whenever test_mode is low (interface
specification, section Miscellaneous pins). The functional constraints hold it low by case analysis
on that rule.

Scan has four chains. In test mode scan_in[3:0] enter on usb_data[3:0] and scan_out[3:0] leave on
usb_data[7:4], and every other usb_data pad is an input, so shift never drives the board. Lockup
latches (sg13g2_dllrq_1) join chain segments of different trees, and no chain ends on a synchronizer's
first stage. The clock gates take their test enable from scan_en.

Scan enable and reset trees
---------------------------

scan_en and the seven domain resets (the outputs of the reset_sync bypass muxes) each drive thousands
of pins across the die: scan_en the SCE pin of every scan flop and clock gate, 16,304 loads, and the
resets about 14,500 RESET_B pins between them. The placement stage builds a buffer tree for each of
them after global placement and scan stitching, in place of the buffers that synthesis and the
placer's design repair put there. Its cells and nets are named scan_enable_tree_* and
reset_tree_DOMAIN_*, and they are dont_touch, so the repairs of the later stages leave them alone.

The loads are clustered by location into nets of at most eight, the kit's fanout limit. Each set of
nodes is split across the longer side of its box, first at any gap wider than 300 um (600 um one
level up, and so on), so that loads on the two sides of the bank column share no low-level net, and
otherwise into shares of whole clusters. One buffer stands at the centre of each cluster, level by
level, until one buffer stands at the centre of all loads, and a root beside the source pin drives
it. No wire runs more than 400 um from its driver to a load; a longer link gets repeaters, placed
where its path enters or leaves a macro if it crosses one. Tree cells keep 32 um from the macros,
which closes the channels between banks to them. Each cell is the smallest buffer whose load at an
output slew of 0.30 ns at the slow corner covers its pins and its wire (0.18 fF/um, half perimeter
with 6% for each pin beyond three): sg13g2_buf_1 up to 46 fF, buf_2 91 fF, buf_4 180 fF, buf_8
364 fF, buf_16 725 fF. Loads that synthesis fed through an inverter hang on a tree of their own with
an inverting root, and the port registers of a reset tree also get their own tree from the source,
because they are clocked early. The clock-tree stage puts the port registers beside their pads and
its repair moves registers towards their clock buffers, so that stage extends the trees to loads
that left their net's reach (repeaters again) and sizes tree cells one step up wherever a pin's slew
exceeds 0.4 ns on its own wire estimate. The scripts take any number of loads.

Each tree has bounds on the slew at its loads, on the delay from its source pin to a load at the
slow corner, and for the resets on the least delay to a reset pin at the fast corner. A slow edge
may cost a load's check at most the clock uncertainty U, 3% of the period. In the kit's slow
Liberty the recovery time of RESET_B (sg13g2_sdfrbpq_1) is 0.20 ns at a sharp edge and grows by
0.40 ns for every ns of slew, and the setup time of SCE is 0.32 ns and grows by 0.34 ns/ns, so the
slew bound is U / 0.40 (U / 0.34 for scan_en), at most the kit's 2.507 ns less the flow's 10%. A
reset must then be recovered within the period:

- most delay = (T - U - (0.20 + U) - S) / 1.05 - 0.58 ns, where 0.58 ns is reset_sync's clock to
  output and the bypass mux (route-10) and S the skew that the reset meets, 0.5 ns (the domain's
  skew limit) for most loads. Port registers meet the whole spread of their clock's insertion delay
  (route-10, clock-tree check tree-7): 3.24 ns on core_clk, whose SPI and interrupt output
  registers hang on the clock pad's net, and 1.18 ns on usb_clk, whose bus registers have a branch
  of their own.
- least delay = (0.5 + 0.05) / 0.95 - 0.22 ns at the fast corner, for removal against a capture
  clock up to the skew limit late, with 0.05 ns hold uncertainty and 0.22 ns of fast launch. The
  fast Liberty's removal time is negative and is taken as zero. This bound is reported at
  placement, where clocks are ideal. Once the clock tree stands, the timer's removal slack on
  every reset pin, over all scenes, decides instead, because the watch registers and reset
  synchronizers stand beside the clock entry and some trees are shorter than the bound while
  their removal slack is 0.6 ns.
- scan_en reaches its pad 40% of the 50 ns shift period after the clock edge and must settle at
  every SCE before the next edge, also the one that captures: most delay = (50 - 20 - 1.5 - setup)
  / 1.05 - 0.37 ns, 0.37 ns being the input pad.

.. list-table:: Bounds of the trees and their figures at global route (run dist-5), ns
   :header-rows: 1

   * - Tree
     - Clock, period
     - Loads
     - Cells
     - Load slew (bound)
     - Most delay (bound)
     - To port registers (bound)
     - Least delay, fast (bound)
   * - scan_en
     - shift, 50
     - 16,304
     - 2,463
     - 0.432 (2.257)
     - 5.297 (25.737)
     -
     -
   * - core
     - core_clk, 8.333
     - 1,046
     - 181
     - 0.304 (0.625)
     - 4.269 (6.213)
     - 2.240 (3.604)
     - 0.658 (0.359)
   * - datapath
     - core_clk, 8.333
     - 5,010
     - 761
     - 0.330 (0.625)
     - 3.545 (6.213)
     -
     - 0.621 (0.359)
   * - usb_core
     - core_clk, 8.333
     - 1,396
     - 211
     - 0.232 (0.625)
     - 2.888 (6.213)
     -
     - 0.684 (0.359)
   * - pcie_core
     - core_clk, 8.333
     - 2,915
     - 447
     - 0.281 (0.625)
     - 3.317 (6.213)
     -
     - 0.712 (0.359)
   * - usb
     - usb_clk, 20
     - 1,642
     - 294
     - 0.372 (1.500)
     - 2.460 (16.658)
     - 3.671 (16.010)
     - 0.501 (0.359)
   * - pcie
     - pcie_clk, 10
     - 2,616
     - 382
     - 0.213 (0.750)
     - 2.103 (7.706)
     -
     - 0.582 (0.359)
   * - credit
     - pcie_clk, 10
     - 264
     - 60
     - 0.275 (0.750)
     - 2.065 (7.706)
     - 2.372 (7.706)
     - 0.575 (0.359)

Every stage from placement on checks the trees on its own wire estimate and stops on a missed bound
(or, from the clock tree on, on a negative removal slack),
on a net with more than eight loads, or on a buffer of the router's on a tree net. The tree pins
inside, which no load check reads, are held to the kit's slew limit alone.

The constant nets get the same clustering. Synthesis ties the 7,360 reset pins of the storage flops,
the memories' unused BIST and mask inputs and a few constant register inputs to one sg13g2_tiehi and
one sg13g2_tielo, and the placer's design repair buffered those nets like any other (1,296 repair
buffers at global route in run tie-0). Right after the trees, the placement stage takes every net of
a tie cell with more than eight loads, removes the tie cell and the buffers behind it, clusters the
loads by location into groups of at most eight and puts a tie cell of the same kind at the centre of
each group, on a net of its own. A group whose farthest load would lie more than 80 um from that
point is halved until none does. Tie cells keep only 12 um from the macros, so the memories' pins
are tied from the channel beside them. Cells and nets are named tie_cluster_hi_* and
tie_cluster_lo_* and are dont_touch, and a load that legalization or the clock-tree stage moves
beyond 80 um gets a tie cell of its own. The check of each stage fails on a tie net with more than
eight loads, on a buffer on a tie net, or on a load more than 100 um from its tie cell. The tie
cells have no timing and a capacitance limit of 0.3 pF, which far longer nets would meet, so the
bound is one of coupling: nothing times a tie net, and a glitch coupled onto a RESET_B that it holds
clears the flop. In run tie-2, 1,214 tie cells drive the 9,127 constant loads, 1,059 of them with
eight loads, and the farthest load lies 80 um from its tie cell.

Floorplan and power grid
------------------------

The first estimate gave 1.44 mm2 of macros and about 0.8 mm2 of standard cells after scan, so 52%
utilization needed a core of about 4.3 mm2, 2.07 mm square, and a die of about 2.5 mm. The netlist came
out larger, and the outline is now computed from the placed standard-cell area of the RTL at its freeze.

.. list-table:: Outline at the RTL freeze
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Macro area
     - 1,437,669 um2
     - eleven SRAMs, from their abstracts
   * - Placed standard-cell area
     - 1,459,781 um2
     - placement of run landing-2 (commit 7aeb181), scan flops and repair buffers included
   * - Core area at 52%
     - (1,437,669 + 1,459,781) / 0.52 = 5,571,250 um2
     - 2,360.4 um square
   * - Pad ring minimum
     - 24 x 80 um + 2 x 180 um corners = 2,280 um of pad edge, a core of 1,800 um
     - smaller, so the logic sets the outline
   * - Die
     - 2,360.4 + 2 x (60 + 180 + 70 + 70) = 3,120.4 um, rounded up to 3,130 um
     - core margin, pad depth, bond pad, seal ring clearance on each side
   * - Core on the grid
     - 4,937 sites of 0.48 um by 626 rows of 3.78 um = 2,369.76 x 2,366.28 um
     - rounded to the site and row grid inside the die
   * - die_area_um2
     - 3,130 x 3,130 = 9,796,900 um2
     -

The die side comes from the core side plus, on each side, the 60 um margin for the core supply ring,
the 180 um pad cells, the 70 um bond pads and 70 um for the seal ring and its clearance. The layout
flow computes the same figures at the floorplan stage and prints them.

Data flows from the USB pads on the west and south through the UAS unit and tag table, across the
banks, to the TLP unit and the PCIe pads on the east and north-east. The eight banks form a central
block of four pairs. In each pair one bank is mirrored, so both face a shared east-west channel of 50
to 60 um that opens on both sides, and the crossbar's bank-side registers sit at the channel mouths.
The queue memories stand east of the column with a channel of about 150 um between, each with its
pins toward open logic: the SQ memory faces a band along the south core edge, the PRP memory stands
back to back with it and faces north, and the CQ memory stands near the north edge facing south. A
stack whose pins faced each other across a closed channel overflowed global route at the channel's
mouth. No macro lies along the west or
south core edges, so the USB pads reach their I/O registers directly.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, TopMetal1 and TopMetal2 straps over the
logic, Metal5 and TopMetal1 over the SRAM strips, crossing the macros' Metal4 supply pins, and a
TopMetal core ring fed by the four core VDD and VSS pads. The IR limit of 2% per rail at 1.25 times
full-load power is 1.6% at full-load power, since static drop is linear in current.

Main sizes and margins
----------------------

Every figure here names the run that measured it. Figures without a run are settings of the
constraints or the layout scripts.

.. list-table:: Outline and grid
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - die
     - 3,130 x 3,130 um, 9,796,900 um2
     - outline of the RTL freeze (section Floorplan and power grid)
   * - core
     - 4,937 sites of 0.48 um by 626 rows of 3.78 um: 2,369.76 x 2,366.28 um, 5,607,516 um2
     - same
   * - pad ring, from the die edge inward
     - 70 um seal ring clearance, 70 um bond pad, 180 um I/O cell, 60 um core margin
     - same
   * - pads per edge
     - west 24, south 24, east 20, north 21, each edge with one VDD, VSS, IOVDD and IOVSS pad
     - 73 signal and 16 supply pads
   * - pad ring minimum
     - 24 pads of 80 um and two 180 um corners: 2,280 um of pad edge
     - smaller than the core that the logic needs
   * - routing tracks
     - Metal1 to Metal5, every 0.48 um in x and 0.42 um in y; TopMetal1 and TopMetal2 carry the grid
       only
     - floorplan settings
   * - power grid
     - core ring on TopMetal1 and TopMetal2, 12 um wide, 5 um apart; straps every 90 um, 6 um wide
       on TopMetal1 and 5 um on TopMetal2, so that no TopMetal2 strap is wider than the 5 um above
       which the kit's rule TM2.bR asks 5 um of space over a run of more than 50 um; Metal1 rails
       0.44 um; over the SRAMs, Metal5 straps 4 um wide every 20 um
     - grid settings
   * - cell area placed
     - 1,632,882 um2 in 81,522 standard cells; macros 1,437,669 um2
     - route-10
   * - utilization
     - cells 41.6% of the free rows (at most 70%), cells and macros 54.9% of the core (at least 50%)
     - route-10, make utilization

The interface budgets are those of the section Clocking, and the integration notes list them by
port. Their margins, as designed:

.. list-table:: Interface budgets
   :header-rows: 1

   * - Path
     - Budget
     - Left for the chip
   * - USB output
     - 13 ns output delay of 20 ns, 0.6 ns uncertainty, 8 pF
     - 6.4 ns, of which the estimate takes 5.9 ns with 5% variation
   * - SPI and interrupt output
     - 40% of 8.333 ns, 0.25 ns uncertainty, 5 pF
     - 4.75 ns, of which the pad takes 3.9 to 4.0 ns
   * - PCIe output
     - 4.5 ns against pcie_tx_clk, 0.3 ns uncertainty, 5 pF
     - 5.2 ns, less about 0.4 ns of hold delay on each data pin
   * - crossings between clocks
     - 8.0 ns maximum delay
     - 0.33 ns below the core period, the shortest destination period
   * - SRAM read data
     - 6.4 to 6.7 ns clock to output at the slow corner (512x64)
     - 1.4 to 1.7 ns of the 8.08 ns after setup uncertainty, for the capture flop and skew

.. list-table:: Clock trees of route-10, slow corner, extracted (make clock-tree, run tree-7)
   :header-rows: 1

   * - Domain
     - Sinks
     - Buffers
     - Gates
     - Levels
     - Insertion min / mean / max (ns)
     - Tree skew (ns)
     - Margin to 0.5 ns
   * - core_clk
     - 10,311
     - 2,770
     - 1,324
     - 18
     - 0.168 / 3.161 / 3.406
     - 0.448
     - 0.052
   * - usb_clk
     - 1,660
     - 394
     - 51
     - 12
     - 1.007 / 1.997 / 2.191
     - 0.261
     - 0.239
   * - pcie_clk
     - 2,890
     - 556
     - 91
     - 12
     - 1.933 / 2.067 / 2.137
     - 0.204
     - 0.296

The tree skew leaves aside the port registers on their own branches, which are clocked early on
purpose (the 0.168 ns of core_clk is the SPI and interrupt output registers on the clock pad's net).
The core tree starts at the root gate beside the clock pad; the 57 registers that watch for work
while it is closed have a tree of their own behind four delay cells, sized in the layout flow so that
they land on the gated tree's mean arrival. The clock network draws 17.8 mW at the typical corner
at full activity (route-10, make clock-tree).

.. list-table:: Worst slack of route-10 in sign-off (run signoff-10), ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - functional
     - slow_1p08V_125C
     - +0.156 (spi_cs_n into its synchronizer)
     - +0.093
   * - functional
     - typ_1p20V_25C
     - +1.615
     - +0.067
   * - functional
     - fast_1p32V_m40C
     - +2.441
     - +0.045 (configuration register into the SQ memory's A_DIN)
   * - shift
     - slow_1p08V_125C
     - +19.215
     - +0.093
   * - shift
     - typ_1p20V_25C
     - +20.779
     - +0.067
   * - shift
     - fast_1p32V_m40C
     - +21.455
     - +0.045
   * - capture
     - slow_1p08V_125C
     - +19.215
     - +0.093
   * - capture
     - typ_1p20V_25C
     - +20.779
     - +0.067
   * - capture
     - fast_1p32V_m40C
     - +21.455
     - +0.045

The hold figures are on top of the 50 ps hold uncertainty. The spi_miso output meets its setup
budget by 0.308 ns at the slow corner, and the PCIe outputs hold by 0.319 ns at the fast corner.

The static IR limit is 2% per rail at 1.25 times full-load power, so 1.6% at full-load power. The
drop at full load is 0.202% on VDD (2.43 mV, signoff-9), which leaves 1.40 percentage points; in
scan shift at 20 MHz with 0101 in every chain it is 1.20% on VDD (scan-power-4, route-10), against 2%.

Where the size goes
-------------------

Release 1.1 comes out at 42,600 synthesized cells with 14,840 registers, and 61,797 placed
standard cells in route-13, against about 32,000 placed cells in the plan and 81,522 in release
1.0.1 (route-10). The tables below show where they go. Synthesis flattens the hierarchy, so only registers and clock gates keep the path of their unit
in their names. A register is counted with the storage item whose name pattern it matches (the
patterns are listed below). A logic cell is counted with the item that has the largest share of its
inputs, where every input weighs the same and an input from another logic cell passes on that cell's
shares, back to the registers. Where that is even, the cell goes with the item that its output feeds. The read multiplexer of a register store therefore counts with the store, and logic right
behind such a multiplexer leans toward it as well, so the logic columns are approximate where the
register columns are exact. Areas come from the cells' LEF outlines, with the flops before their swap
to scan flops. The unit tag_table sits inside uas_unit in the netlist and is shown apart.

The TLP unit holds 38% of the synthesized standard-cell area. Three register stores make up 43% of
it for the whole chip: the USB crossings (2,590 registers, 15.5%), the TLP receive ring of 72 words
of 32 bits (2,364 registers with its framing and credits, 14.7%) and the outbound crossing of 64
words of 33 bits (2,174 registers, 12.7%). Since storage behind its own gate loads without an
enable, these stores carry no hold multiplexer, and their logic is mostly the read multiplexer. The
layout adds 22,576 cells to the 39,221 synthesized standard cells that it keeps: repair buffers
(9,324), the scan enable and reset trees (3,932), hold buffers (3,882), clock tree buffers and delay
cells (3,841), tie clusters (1,210, which also tie the SRAMs' unused pins), logic rebuilt by timing
repair (364) and the scan lockup latches with their ties (23).

.. cell_breakdown begin

The tables up to the end of this section are written by scripts/cell_breakdown.py (make
cell-breakdown) from the synthesized netlist (synth.v) and the routed DEF (final.def) of run
route-20.

.. table:: Synthesized cells by unit, run route-20

   =============== ========= =========== ====== ====== ========= ============ ==================
   unit            registers clock gates logic  cells  area um2  of std cells placed in route-20
   =============== ========= =========== ====== ====== ========= ============ ==================
   usb_fifo_port   3,056     132         3,668  6,856  189,634   17.7%        6,486
   uas_unit        1,337     230         4,872  6,439  115,973   10.8%        5,885
   tag_table       411       67          1,130  1,608  34,220    3.2%         1,604
   cmd_builder     2,453     510         5,223  8,186  186,172   17.3%        7,667
   correlator      74        17          378    469    8,078     0.8%         443
   tlp_unit        5,968     268         8,628  14,864 382,951   35.7%        13,614
   xbar            1,228     254         950    2,432  77,970    7.3%         2,231
   config_regs     930       202         1,446  2,578  66,093    6.2%         2,559
   spi_slave       93        19          452    564    8,950     0.8%         410
   clock_reset     41        2           130    173    3,233     0.3%         157
   bridge_core top 4         4           14     22     425       0.0%         18
   SRAM macros                                  11     1,437,669              11
   pad ring                                     89     1,281,600              89
   total           15,595    1,705       26,891 44,291 3,792,968              41,174
   =============== ========= =========== ====== ====== ========= ============ ==================

.. table:: Registers and the logic attributed to them by storage item, run route-20

   ===================================== ============= ========= =============== ========= ============
   storage item                          unit          registers logic and gates area um2  of std cells
   ===================================== ============= ========= =============== ========= ============
   USB I/O registers                     usb_fifo_port 103       73              5,683     0.5%
   USB crossings                         usb_fifo_port 2,590     3,015           159,308   14.8%
   USB landing buffers                   usb_fifo_port 274       310             16,487    1.5%
   USB bus and IU control                usb_fifo_port 89        402             8,156     0.8%
   IU parsing and status fields          uas_unit      406       1,444           33,855    3.2%
   status queue                          uas_unit      96        488             9,776     0.9%
   data mover                            uas_unit      835       3,170           72,342    6.7%
   tag table                             tag_table     411       1,197           34,220    3.2%
   command engine, waiting commands      cmd_builder   1,120     1,466           74,251    6.9%
   command engine, sub-commands          cmd_builder   664       1,117           46,621    4.3%
   command engine, pages                 cmd_builder   304       1,243           27,577    2.6%
   command engine, builder control       cmd_builder   365       1,907           37,723    3.5%
   command engine, correlator            correlator    74        395             8,078     0.8%
   TLP receive ring, framing and credits tlp_unit      2,404     2,807           146,651   13.7%
   inbound crossing                      tlp_unit      302       339             18,389    1.7%
   TLP execution and queue memory reads  tlp_unit      727       2,790           62,453    5.8%
   outbound TLP builder                  tlp_unit      154       303             10,672    1.0%
   outbound crossing                     tlp_unit      2,174     2,169           130,022   12.1%
   TLP transmitter                       tlp_unit      202       474             14,408    1.3%
   crossbar bank write registers         xbar          664       163             37,148    3.5%
   crossbar read data registers          xbar          512       757             35,569    3.3%
   crossbar arbitration                  xbar          52        284             5,253     0.5%
   configuration registers               config_regs   930       1,648           66,093    6.2%
   SPI slave                             spi_slave     93        471             8,950     0.8%
   clock and reset                       clock_reset   41        132             3,233     0.3%
   other                                               9         32              780       0.1%
   no register in reach                                0         0               0         0.0%
   total                                               15,595    28,596          1,073,698
   ===================================== ============= ========= =============== ========= ============

Registers under other: u_core/engine_enable (1), u_core/tlp_enable (1),
u_core/u_tlp_unit/mailbox_request (1), u_core/u_tlp_unit/u_core_up_sync/stage1_q (1),
u_core/u_tlp_unit/u_core_up_sync/stage2_q (1), u_core/u_tlp_unit/u_pcie_up_sync/stage1_q (1),
u_core/u_tlp_unit/u_pcie_up_sync/stage2_q (1), u_core/uas_enable (1), u_core/xbar_enable (1).

.. table:: Name patterns of the storage items

   ===================================== =================================================================================================
   storage item                          register name pattern, below u_core/
   ===================================== =================================================================================================
   USB I/O registers                     ``^u_usb_fifo_port/io_``
   USB crossings                         ``^u_usb_fifo_port/u_(allowance|command|data_in|data_out|order|ready|status)_queue/``
   USB landing buffers                   ``^u_usb_fifo_port/u_(command|data_out)_landing/``
   USB bus and IU control                ``^u_usb_fifo_port/(?!io_)[^/]+$``
   IU parsing and status fields          ``^u_uas_unit/[^/]+$``
   status queue                          ``^u_uas_unit/u_status_queue/``
   data mover                            ``^u_uas_unit/u_data_mover/``
   tag table                             ``^u_uas_unit/u_tag_table/``
   command engine, waiting commands      ``^u_cmd_builder/wait_``
   command engine, sub-commands          ``^u_cmd_builder/sub_``
   command engine, pages                 ``^u_cmd_builder/page_``
   command engine, builder control       ``^u_cmd_builder/(?!wait_|sub_|page_)``
   command engine, correlator            ``^u_correlator/``
   TLP receive ring, framing and credits ``^u_tlp_unit/u_receive/``
   inbound crossing                      ``^u_tlp_unit/u_inbound_fifo/``
   TLP execution and queue memory reads  ``^u_tlp_unit/u_(execute|queue_memory)/``
   outbound TLP builder                  ``^u_tlp_unit/u_outbound/``
   outbound crossing                     ``^u_tlp_unit/u_outbound_fifo/``
   TLP transmitter                       ``^u_tlp_unit/u_transmit/``
   crossbar bank write registers         ``^u_xbar/(address_q|write_data_q|byte_enable_q|chip_enable_q|write_enable_q)\[``
   crossbar read data registers          ``^u_xbar/read_data_q\[``
   crossbar arbitration                  ``^u_xbar/(?!(address_q|write_data_q|byte_enable_q|chip_enable_q|write_enable_q|read_data_q)\[)``
   configuration registers               ``^u_config_regs/``
   SPI slave                             ``^u_spi_slave/``
   clock and reset                       ``^u_clock_reset/``
   ===================================== =================================================================================================

.. table:: Placed cells by kind, run route-20

   ========================================== ======= =========
   kind                                       cells   area um2
   ========================================== ======= =========
   registers (scan flops) from synthesis      15,595  990,786
   clock gates from synthesis                 1,705   52,590
   logic cells from synthesis                 23,774  231,708
   scan lockup latches and their ties         23      428
   clock tree buffers and delay cells         3,869   113,857
   scan enable and reset tree buffers         4,317   39,997
   tie clusters                               1,222   8,869
   hold buffers                               2,233   30,001
   repair buffers (slew, load, fanout, setup) 8,563   60,964
   logic rebuilt by timing repair             133     1,355
   tie cells at the SRAM pins                 0       0
   standard cells placed                      61,434  1,530,555
   antenna diodes                             4       22
   decap cells                                187,466 2,308,677
   fill cells                                 30,513  81,615
   SRAM macros                                11      1,437,669
   I/O pads                                   89      1,281,600
   pad ring corners                           4       129,600
   pad ring fillers                           155     511,200
   bond pads                                  89      436,100
   components                                 279,765 7,717,039
   ========================================== ======= =========

3,117 synthesized cells, 2,970 of them buffers and inverters, were removed by the layout and are not
in route-20.

.. cell_breakdown end
