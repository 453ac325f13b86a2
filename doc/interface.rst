Interface specification
=======================

The bridge is the NVMe host for one SSD behind a PCIe Gen1 x1 root-port link controller, and a UAS
target for a USB 3 device controller. This document states what is seen at every port and every
configuration register, precisely enough to build a testbench from it. Byte order on every 32-bit
bus is little endian: byte 0 of a structure travels on bits 7:0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - core_clk
     - 8.333 ns (120 MHz)
     - pad, free running
   * - usb_clk
     - 20 ns
     - USB controller
   * - pcie_rx_clk
     - 10 ns
     - link controller, forwarded with the inbound stream
   * - pcie_tx_clk
     - 10 ns
     - bridge output, pcie_rx_clk forwarded with the outbound stream

The three input clocks are mutually asynchronous. In test mode (test_mode = 1) every domain runs from
core_clk.

rst_n resets the whole chip. It is asserted asynchronously and must stay low for at least 400 ns
(20 usb_clk periods) with all three input clocks running. test_mode may change only while rst_n is low.
After rst_n rises each domain leaves reset within four cycles of its own clock.

Three soft resets are started from the CONTROL register. Each runs for 32 core_clk cycles, counted by
the bridge, and STATUS.soft_reset_busy is high meanwhile. usb_clk and pcie_rx_clk must run during every
soft reset. Configuration registers and the SPI slave are cleared only by rst_n.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - usb soft reset
     - the usb_clk domain and both halves of every crossing between it and the core, with the IUs and
       data words inside them; a partly read IU is dropped
     - tag table, pages, commands at the SSD, whose later IUs go out after the reset
   * - pcie soft reset
     - the pcie_rx_clk domain except the credit counters and the inbound framing state, and both halves
       of every crossing between it and the core
     - credit counters, tag table
   * - core soft reset
     - the core datapath: tag table, command builder, correlator, crossbar, page ownership, the UAS
       unit, the core halves of all crossings, and everything that a usb soft reset clears, so that no
       IU or data word from before the reset reaches the USB bus after it
     - configuration registers, SPI slave, credit counters

No port accepts a transfer while the logic behind it is in reset. During a usb reset usb_rd_n,
usb_wr_n, usb_oe_n and usb_pktend_n stay high and usb_data is not driven. During a pcie reset
pcie_tx_valid is low after the outbound TLP in progress has been completed to its header length (its
remaining payload bytes are sent as zeros, so the link's framing holds), and inbound TLPs are dropped
with a credit returned for each. A core soft reset ends the outbound TLP in progress in the same way.
Inbound TLPs that the pcie domain has already passed to the core but the core has not executed are
lost with the core's state. One that is being passed when a core soft reset starts is cut: what the
core executed of it before the reset stays, the rest is dropped, and its credit is returned. Those not
yet passed are executed after the release. The pcie domain sees a core soft reset two to three
pcie_rx_clk cycles after it starts, so a TLP whose passing starts in those cycles is cut as well.

A WRITE whose data-out phase is open at a usb soft reset (its write-ready IU queued or sent, and its
words not all read) ends with CHECK CONDITION, ABORTED COMMAND (0Bh/00h/00h) once its issued
sub-commands have completed. Its pages that are not at the SSD are released, and the bridge reads no
further data-out word for it, so the host must not send more. What its LBAs hold afterwards is not
defined. A WRITE whose data-out phase has not opened yet gets its write-ready IU after the reset and
runs normally. A failed WRITE that is still discarding its data-out words at a usb soft reset ends with
WRITE ERROR if its last completion has already arrived, and with ABORTED COMMAND otherwise.

A READ, INQUIRY or READ CAPACITY whose data-in phase is open at a usb soft reset ends with CHECK
CONDITION, ABORTED COMMAND (0Bh/00h/00h) once its issued sub-commands have completed. Its phase is open
from the time its read-ready IU is passed to the usb clock domain until its last word, with
usb_pktend_n, has been written to the bus. After the reset the bridge sends no further data word of
the command, ends its data-in phase with a zero-length packet and then sends its sense IU. The
remaining pages of a READ are released unread as the SSD completes them. A command whose read-ready IU
had not been passed to the usb clock domain gets it after the reset and runs normally. While the end
of one data-in phase is still on its way to the bus, the bridge passes on the read-ready IU of the next
data-in phase but no other ready, sense or response IU, so a reset then ends both commands with
ABORTED COMMAND and sends one zero-length packet. The bridge counts an end as on its way until the usb
side has written every IU and end that was handed over with it or after it, which takes a few core_clk
cycles on an idle bus and longer while the controller's FIFOs are full. A reset in that time ends a
command whose data-in phase has already ended on the bus with ABORTED COMMAND as well, and its
zero-length packet then follows a phase that was already closed. A reset can
also drop a read-ready IU that was passed to the usb clock domain but not yet written, and the
zero-length packet then has no read-ready IU before it. Software has the controller discard a
zero-length packet that follows no open phase (integration notes, Resets). A read-ready IU is written
to the bus only after the end of the data-in phase before it (its last word with usb_pktend_n, or its
zero-length packet), the zero-length packets of a usb soft reset included. A data-in phase of an
aborted command whose end has not reached the bus at a usb soft reset gets no further data word
after the reset, whether its close had started or not, and ends with a zero-length packet and no
sense IU.

A pcie soft reset and a core soft reset both clear CONTROL.queues_ready. While it is clear, new
command IUs get CHECK CONDITION with NOT READY, and SSD accesses to the data pages are dropped (writes)
or completed with Completer Abort (reads), and STATUS.page_error is set. At a pcie soft reset every READ
or WRITE that the bridge holds ends with CHECK CONDITION, ABORTED COMMAND (0Bh/00h/00h), and its pages
are released, unless its last completion has already arrived, in which case it finishes normally. A
READ or WRITE that passed its checks before queues_ready was cleared, but had not yet started to wait
for pages when the reset started, runs normally once queues_ready is set again. A data-in
phase in progress is ended as for ABORT TASK, and a data-out phase in progress goes on with its words
discarded. After a core soft
reset commands that were outstanding get no status. Software recreates the I/O queues of the SSD and
then sets queues_ready again. After a pcie or core soft reset the bridge's SQ tail starts again at
slot 0. Until software resets the SSD controller, the bridge goes on consuming completion entries of
its earlier sub-commands and may write CQ head doorbells for them.

USB FIFO bus
------------

All signals are sampled and launched on the rising edge of usb_clk. The controller holds four endpoint
FIFOs, selected by usb_addr.

.. list-table::
   :header-rows: 1

   * - usb_addr
     - FIFO
     - Direction
   * - 0
     - command (command and task-management IUs)
     - controller to bridge
   * - 1
     - status (sense, response, read-ready and write-ready IUs)
     - bridge to controller
   * - 2
     - data-in (READ data)
     - bridge to controller
   * - 3
     - data-out (WRITE data)
     - controller to bridge

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - usb_data[31:0]
     - inout
     - read data from the controller, or write data from the bridge
   * - usb_addr[1:0]
     - out
     - FIFO select, stable while any strobe is low
   * - usb_rd_n
     - out
     - read strobe, one word per edge at which it is low
   * - usb_wr_n
     - out
     - write strobe, one word per edge at which it is low
   * - usb_oe_n
     - out
     - low while the controller may drive usb_data
   * - usb_pktend_n
     - out
     - low with usb_wr_n on the last word of an IU or of a data-in phase
   * - usb_ready
     - in
     - the selected FIFO holds at least 4 words (read) or has room for at least 4 words (write)

A word is transferred at every rising edge at which the controller samples usb_rd_n or usb_wr_n low.
usb_rd_n and usb_wr_n are never low together.

usb_ready is driven by the controller after each rising edge, for the FIFO that usb_addr selected at
that edge, and counts every transfer up to and including that edge. For the status and data-in FIFOs
it is high while at least four words fit. For the command and data-out FIFOs it is high while the FIFO
holds at least four words, or holds the last word of a packet. The controller puts each IU into a
packet of its own. For the data-out FIFO only the last word of a command's whole transfer counts as
the last word of a packet, however the host split the transfer.

A high usb_ready driven after edge n guarantees that strobes at edges n+1, n+2 and n+3 succeed, as
far as the bridge reads words that the packet holds. The bridge strobes at edge m only if usb_ready
driven after edge m-3 was high. It reads exactly the words of the IU or the data-out space it expects,
and after the last word of an IU, or of the data-out space granted so far, it starts the next read
only on a usb_ready driven after that last strobe. A strobe that the controller cannot honour is a
protocol error of the bridge. The controller never refuses a strobe, and nothing is repeated.

For a read the controller drives usb_data with the word at the head of the selected FIFO after every
edge at which it samples usb_oe_n low. A read strobe at edge n takes the word driven before edge n,
and the bridge captures it at that same edge. The bridge lowers usb_oe_n at least one edge before
its first read strobe. After it raises usb_oe_n, the bridge drives usb_data no earlier than the second
following edge.

usb_pktend_n low with usb_wr_n high and usb_addr at 2 commits a zero-length packet to the data-in FIFO.
A zero-length packet is committed only on a usb_ready high, as for a write strobe. The bridge uses it
to end a data-in phase that was cut short by ABORT TASK, an NVMe error or a pcie soft reset after its
last word had already been written, and to end a data-in phase that a usb soft reset cut (section
Clocks and resets).

Information units
~~~~~~~~~~~~~~~~~

IUs follow the USB Attached SCSI standard, with their big-endian fields as laid out there. Word k of
an IU carries its bytes 4k to 4k+3.

.. list-table::
   :header-rows: 1

   * - IU
     - ID
     - Words
     - Direction
   * - Command
     - 01h
     - 8 (32 bytes, 16-byte CDB, no additional CDB bytes)
     - command FIFO
   * - Task management
     - 05h
     - 4
     - command FIFO
   * - Sense
     - 03h
     - 4 without sense data, 9 with 18 bytes of fixed-format sense data and two zero pad bytes
     - status FIFO
   * - Response
     - 04h
     - 2
     - status FIFO
   * - Read ready
     - 06h
     - 1
     - status FIFO
   * - Write ready
     - 07h
     - 1
     - status FIFO

The bridge takes an IU's length from the ID in its first word. An IU with any other ID is read as
four words and answered by a Response IU with INVALID INFORMATION UNIT (02h) for the tag in it. The
controller forwards only IUs of at least 16 bytes on the command FIFO.

Every IU written to the status FIFO ends with usb_pktend_n on its last word. The Sense IU's length
field is 0 for GOOD and 18 for sense data.

For each tag the bus carries, in this order: the read-ready or write-ready IU, then the data words,
then the sense IU. Only one data phase is open in each direction at a time, since data words carry no
tag. The data-in phase of a command ends with usb_pktend_n on its last word. A data-out phase is
exactly the command's transfer length; the bridge reads data-out words only into page space that it
has granted to that command, so a command IU never waits behind data.

Commands
~~~~~~~~

The logical block size is 512 bytes. Only LUN 0 exists.

.. list-table::
   :header-rows: 1

   * - CDB
     - Behaviour
   * - READ(10) 28h, READ(16) 88h
     - read-ready, data-in of transfer length x 128 words, then GOOD; split into NVMe reads of at most
       32 blocks (four pages)
   * - WRITE(10) 2Ah, WRITE(16) 8Ah
     - write-ready once its first pages are granted, data-out of transfer length x 128 words, then GOOD
   * - TEST UNIT READY 00h
     - GOOD, or CHECK CONDITION NOT READY (02h/04h/00h) while queues_ready is clear
   * - INQUIRY 12h
     - with EVPD (CDB byte 1 bit 0) clear and PAGE CODE (CDB byte 2) 00h: data-in from INQUIRY0 to
       INQUIRY8 (36 bytes), cut to the allocation length rounded down to whole words, then GOOD (GOOD
       with no data phase for an allocation length below 4). With EVPD set or another page code: CHECK
       CONDITION, ILLEGAL REQUEST, INVALID FIELD IN CDB (05h/24h/00h) and no data phase
   * - READ CAPACITY(10) 25h
     - data-in of 2 words: last LBA (FFFFFFFFh if the capacity exceeds 2^32 blocks) and 512, both big
       endian, then GOOD
   * - READ CAPACITY(16), SERVICE ACTION IN(16) 9Eh with service action 10h (CDB byte 1 bits 4:0)
     - data-in of 32 bytes: last LBA (CAPACITY - 1, 8 bytes), 512 (4 bytes) and 20 zero bytes, big
       endian, cut to the allocation length (CDB bytes 10 to 13) rounded down to whole words, then GOOD
       (GOOD with no data phase for an allocation length below 4)
   * - any other, also 9Eh with another service action
     - CHECK CONDITION, ILLEGAL REQUEST, INVALID COMMAND OPERATION CODE (05h/20h/00h)

A READ or WRITE whose LBA plus transfer length exceeds CAPACITY gets ILLEGAL REQUEST, LOGICAL BLOCK
ADDRESS OUT OF RANGE (05h/21h/00h); one with more than 65535 blocks gets ILLEGAL REQUEST, INVALID
FIELD IN CDB (05h/24h/00h). A transfer length of 0 ends with GOOD and no data phase. Each command is
checked against the CAPACITY in effect when its IU is checked, and READ CAPACITY returns the value in
effect when its data-in phase starts. DPO, FUA, the group number, the vendor bits of the control byte,
the IU's priority and its task attribute are ignored. Every command runs as SIMPLE. A nonzero LUN gets
a Response IU with INCORRECT LOGICAL UNIT NUMBER (09h). An NVMe error completion on any sub-command ends
the command with CHECK CONDITION, MEDIUM ERROR, UNRECOVERED READ ERROR (03h/11h/00h) for a READ or WRITE
ERROR (03h/0Ch/00h) for a WRITE, after every issued sub-command has completed.

The checks are made in this order, and the first that fails decides the answer: overlapped tag, LUN,
TASK SET FULL, NOT READY (for every opcode), opcode (with the service action of 9Eh), EVPD and page
code of INQUIRY, more than 65535 blocks, LBA range, zero length.

A command IU whose tag is already in use gets a Response IU with OVERLAPPED TAG ATTEMPTED (0Ah); the
command already running is not affected. The tag is checked when the bridge takes the IU up, which can
be after the command that held the tag has ended. A command that failed holds its tag until its sense
IU has passed to the USB side. With every tag entry in use, a command gets status
TASK SET FULL (28h) with no sense data. The bridge holds at most 16 commands (TAG_ENTRIES).

Task management: ABORT TASK (01h) ends the named command and is answered by TASK MANAGEMENT FUNCTION
COMPLETE (00h) whether or not the command existed. The aborted command gets no sense IU. Its queued
status is cancelled, and its data-in phase stops after the words already passed to the USB clock domain
and ends with usb_pktend_n (on the last of those words, or as a zero-length packet). A write-ready IU
already queued for an aborted WRITE still goes out, before the ABORT TASK response. The controller
must empty its data-out FIFO of the aborted command's words before it forwards the ABORT TASK IU, and
the bridge then ends that command's data-out phase at once. Words of the aborted command that the
bridge has already read from the bus are discarded, and data-out space granted for it and not yet read
is withdrawn, so the bridge reads no further word for it. The next data-out phase starts only after
the withdrawal has reached the USB clock domain, so its write-ready IU goes out after it and the next
WRITE takes only its own words. A failed WRITE that is not aborted keeps its data-out phase open and
discards the remaining words up to its transfer length. ABORT TASK naming a failed WRITE that is still
discarding ends its data-out phase at once in the same way and cancels its status. Every
other task-management function gets TASK MANAGEMENT FUNCTION NOT SUPPORTED (04h).

The tag entry of an aborted command becomes free at a point that depends on the command. A command
that the bridge answers without the SSD (every command other than a READ or WRITE that passed its
checks, for example an INQUIRY waiting for its data-in phase or a command whose status is queued) gives
up its entry before the bridge answers the ABORT TASK, so a command IU that follows the ABORT TASK IU in
the command FIFO finds the entry free. A READ or WRITE that passed its checks keeps its entry at least
until every sub-command issued for it has completed at the SSD and its pages have been released. No
bound is given after that, since a READ's pages are released through the data mover, which another
data-in phase can hold. A command that meets a full table meanwhile gets TASK SET FULL. A command whose
sense IU is already being passed to the USB side is not aborted; it ends with that sense IU, and its
entry is free as for any finished command.

No IU waits for room behind other commands. The command engine keeps a place in its queue of
commands waiting for pages, and the data mover a place in its queue of INQUIRY and READ CAPACITY data
phases, for every tag entry. ABORT TASK takes a waiting command out of either queue at once.

The status queue holds one entry per tag entry. An IU without an entry (overlapped tag, TASK SET FULL,
task-management responses, invalid IUs) is answered from a single spare, which goes to the USB side as
soon as the status output is free, ahead of queued status IUs. While the spare is in use the bridge
accepts no further IU. It may still read IUs from the command FIFO into its receive queue, which holds
20 words, and takes them up once the spare is free. Status IUs with an entry leave in the order in
which they were queued, so one that waits for its command's data phase holds back every later one.

PCIe streams
------------

Inbound signals are sampled on the rising edge of pcie_rx_clk. Outbound signals are launched on the
rising edge of pcie_tx_clk, which is pcie_rx_clk forwarded through the bridge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - pcie_rx_data[7:0], pcie_rx_valid, pcie_rx_last
     - in
     - one TLP byte per cycle with valid high; last on the final byte
   * - pcie_tx_credit
     - in
     - one-cycle pulse: the link controller has room for one more outbound TLP
   * - pcie_tx_data[7:0], pcie_tx_valid, pcie_tx_last
     - out
     - outbound TLP bytes
   * - pcie_rx_credit
     - out
     - one-cycle pulse: the bridge has room for one more inbound TLP

TLP bytes travel in the order of the PCIe link, header byte 0 first, with the header and payload laid
out as in the PCI Express Base Specification, revision 1.1. Each TLP is at most 16 header bytes and 128
payload bytes. Credits count whole TLPs. Each cycle with pcie_tx_credit high is one credit, so pulses
may follow back to back. The bridge counts up to 255 credits and ignores pulses beyond that. After the
pcie domain leaves reset the bridge sends two pulses on pcie_rx_credit, and the link controller sends
its own initial pulses on pcie_tx_credit only after it has seen the first of them. Valid may drop
inside a TLP.

The SSD sends only memory requests, messages and completions, since an endpoint originates no I/O,
configuration or locked request. The bridge drops any other TLP without a completion. Messages and
zero-length writes are dropped, and a zero-length read gets a one-DW completion with byte count 1.

Host memory window
~~~~~~~~~~~~~~~~~~

The bridge answers memory requests to a 64 KiB window at WINDOW_BASE. Accesses elsewhere are dropped
(writes) or completed with Unsupported Request (reads), and STATUS.window_error is set.

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
     - Memory
   * - 0000h to 7FFFh
     - data pages 0 to 7, 4 KiB each
     - banks 0 to 7
   * - 8000h to 86FFh
     - I/O submission queue, 28 entries of 64 bytes
     - SQ memory words 0 to 223
   * - 9000h to 90FFh
     - admin submission queue, 4 entries
     - SQ memory words 224 to 255
   * - A000h to A6FFh
     - PRP lists, 64 bytes for each I/O SQ slot
     - PRP memory words 0 to 223
   * - B000h to B1BFh
     - I/O completion queue, 28 entries of 16 bytes
     - CQ memory words 0 to 55
   * - C000h to C03Fh
     - admin completion queue, 4 entries
     - CQ memory words 56 to 63

Other offsets inside the window read as zero and drop writes. The SSD may write a page only while an
issued READ sub-command owns it, and read a page only while an issued WRITE sub-command owns it; other
page accesses are dropped or completed with Completer Abort, and STATUS.page_error is set. Writes are
merged by byte enables, so a TLP may start or end in the middle of a 64-bit word. The SQ and PRP
memories have no byte enables, so there only the 64-bit words that a write covers whole are written,
and its other words are dropped. Completions for
memory reads are split at 128-byte address boundaries and returned in request order. The bridge's
completions carry REQUESTER_ID as completer ID. Software sets the
SSD's maximum read request size to 512 bytes or less, because inbound TLPs are executed one at a time
and a longer read would hold back the SSD's data writes behind its completions. Inbound TLPs are
executed in arrival order, so a completion entry never overtakes the data written before it.

NVMe use
~~~~~~~~

The bridge submits to I/O submission queue QID (default 1, 28 entries at window offset 8000h) and
watches I/O completion queue QID (28 entries at B000h). Software creates both through the admin queues
before it sets queues_ready. The bridge writes the SQ tail doorbell at SSD_BAR + 1000h + 8 x QID and
the CQ head doorbell at SSD_BAR + 1000h + 8 x QID + 4 (doorbell stride 0), each as a one-DW memory
write with requester ID REQUESTER_ID and tag 0.

Each submission entry is opcode 02h (read) or 01h (write), NSID from the NSID register, CID equal to its
SQ slot (0 to 27), SLBA, NLB, PRP1 at the first page, and PRP2 at the second page or at the slot's PRP
list for three or four pages. A sub-command covers at most 32 blocks, and its pages are used from
offset 0. A completion entry with a nonzero status field is an error. The bridge reads the CID and
status when the entry's second 64-bit word (DW2 and DW3) is written, and never reads the queue again.
It writes the CQ head doorbell after consuming entries, at most once per entry.

The admin queues are software's: the bridge never writes the admin SQ or reads the admin CQ except
through the MEM registers, and it ignores completion entries written there.

SPI slave
---------

SPI mode 0 (data sampled on the rising edge of spi_sclk), most significant bit first, spi_sclk up to
10 MHz. A frame starts at a fall of spi_cs_n seen after spi_cs_n was high, and ends when spi_cs_n rises.
spi_cs_n stays high for at least 50 ns between frames.
spi_miso is driven within a frame, from the fall of spi_cs_n that starts it, and released within
40 ns after spi_cs_n rises, since spi_cs_n is sampled through a synchronizer. If spi_cs_n is low when
a reset ends, spi_miso stays released until the next frame starts. The first rise of spi_sclk in a
frame comes at least 100 ns after the fall of spi_cs_n (one period at 10 MHz, as the bench drives it),
since the core clock behind the root gate starts one cycle after the fall is seen.

.. list-table::
   :header-rows: 1

   * - Byte
     - Write frame
     - Read frame
   * - 0
     - 02h
     - 03h
   * - 1
     - register address
     - register address
   * - 2 to 5
     - data, bits 31:24 first
     - data on spi_miso, bits 31:24 first

A frame cut short does nothing. A write takes effect after the last data bit. Bits after the 48th of a
write frame are ignored. Any other command byte is
ignored until spi_cs_n rises.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 00h
     - ID
     - RO
     - 55420001h
     - identification
   * - 01h
     - CONTROL
     - RW
     - 0
     - bit 0 queues_ready, bit 1 usb_soft_reset, bit 2 pcie_soft_reset, bit 3 core_soft_reset (reset bits
       read as 0 and start their reset when written with 1)
   * - 02h
     - STATUS
     - RO, W1C for bits 8 and up
     - 0
     - bit 0 soft_reset_busy, bit 1 commands_outstanding (a tag entry is in use, and an aborted READ or
       WRITE holds its entry as section Commands states), bit 8 window_error, bit 9 page_error, bit 10
       mailbox_done, bit 11 unexpected_completion
   * - 03h
     - IRQ_ENABLE
     - RW
     - 0
     - bits 11:8 enable STATUS bits 11:8, and irq is high while any STATUS bit 8 and up is set with its
       enable bit set
   * - 04h, 05h
     - WINDOW_BASE
     - RW
     - 0
     - window address bits 31:16 and 63:32 (bits 15:0 of 04h read as 0)
   * - 06h, 07h
     - SSD_BAR
     - RW
     - 0
     - SSD BAR0 bits 31:12 and 63:32
   * - 08h, 09h
     - CAPACITY
     - RW
     - 0
     - namespace size in blocks, bits 31:0 and 47:32
   * - 0Ah
     - NSID
     - RW
     - 1
     - namespace ID of every submission entry written after the register write
   * - 0Bh
     - QUEUE
     - RW
     - 0001h
     - bits 15:0 QID, bits 31:16 REQUESTER_ID
   * - 0Ch
     - STATUS_LATENCY
     - RO, cleared by any write
     - 0
     - bits 7:0 the longest time so far, in core_clk cycles, from the write of a command's last
       completion entry's second word into the CQ memory to its sense IU entering the status queue
   * - 10h to 18h
     - INQUIRY0 to INQUIRY8
     - RW
     - 0
     - INQUIRY data bytes 4k to 4k+3, byte 4k in bits 7:0
   * - 20h
     - MBX_CONTROL
     - RW
     - 0
     - bit 0 start (reads as busy), bits 3:2 result (0 done, 1 completion status not zero, 2 ended by a
       reset), bit 4 request has a data DW, bit 5 non-posted
   * - 21h to 24h
     - MBX_HEADER0 to 3
     - RW
     - 0
     - outbound TLP header DWs, DW0 first, each in link byte order with byte 0 in bits 31:24
   * - 25h
     - MBX_DATA
     - RW
     - 0
     - payload DW of a write, same byte order
   * - 26h
     - MBX_COMPLETION
     - RO
     - 0
     - DW1 of the completion (status and byte count), in the byte order of MBX_HEADER (link byte 0 in
       bits 31:24)
   * - 27h
     - MBX_READ_DATA
     - RO
     - 0
     - first payload DW of the completion, same byte order
   * - 28h
     - MEM_ADDRESS
     - RW
     - 0
     - window offset of a 64-bit word in the SQ, PRP or CQ memory
   * - 29h, 2Ah
     - MEM_WRITE_DATA
     - RW
     - 0
     - bits 31:0 and 63:32
   * - 2Bh
     - MEM_CONTROL
     - RW
     - 0
     - bit 0 write, bit 1 read (both read as busy while the access runs)
   * - 2Ch, 2Dh
     - MEM_READ_DATA
     - RO
     - 0
     - bits 31:0 and 63:32

Bits that the table does not name read as 0 and ignore writes, except MEM_ADDRESS, whose bits 15:0 read
back as written. Unmapped addresses read as 0 and ignore writes.

The mailbox sends one TLP built from MBX_HEADER (three or four DWs, as its format field says) and
MBX_DATA. For a posted request, start reads 0 once the TLP is queued for the link. A non-posted request
then waits for the first inbound completion whose tag matches its own.
Inbound completions that no mailbox request waits for are dropped and set unexpected_completion. A
pcie or core soft reset ends a waiting request with result 2.

Miscellaneous pins
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - core_clk
     - in
     - core clock
   * - rst_n
     - in
     - chip reset, active low
   * - test_mode
     - in
     - 1 selects scan test: every domain runs from core_clk, every reset comes straight from rst_n,
       usb_data[3:0] are scan inputs, usb_data[7:4] scan outputs, other usb_data pads inputs
   * - scan_en
     - in
     - scan shift enable, used only in test mode, and held low whenever test_mode is low
   * - irq
     - out
     - interrupt request, active high
