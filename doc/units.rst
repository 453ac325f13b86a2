Unit interfaces
===============

The core is split into units that meet only at the ports listed here. Every handshake is valid/ready:
a transfer happens at a rising clock edge at which both are high, and a valid, once raised, holds its
data until that edge. Vectors are little endian. Unless a table says otherwise, a unit runs on
core_clk, in the datapath reset (datapath_rst_n).

Clock gating at unit level
--------------------------

bridge_core drives each core unit's clock through a clock_gate. The gate's enable is a register,
set one cycle ahead from the unit's busy output and from every valid (or request) that enters the
unit. Each gated unit therefore has two extra ports.

.. csv-table::
   :header: Port, Dir, Meaning

   clk, in, the unit's gated clock
   clock_enable, in, high in every cycle that ends in an edge of clk
   busy, out, "high while any state is not idle, any valid or request output is high, or a read is outstanding"

Because a unit sees no edge while its gate is off, every ready or grant output toward another unit is
ANDed with clock_enable, and every input that another unit raises is held until accepted. Pulses cross
only into config_regs, which runs on the free core clock.

usb_fifo_port, core side
------------------------

usb_fifo_port holds the USB clock domain, the I/O registers beside the pads, and the crossings to the
core. Its core half runs on the free core_clk in usb_core_rst_n.

.. csv-table::
   :header: Port, Dir, Meaning

   "command_valid, command_ready, command_word[31:0]", out/in/out, words of the command FIFO
   "data_out_valid, data_out_ready, data_out_word[31:0]", out/in/out, words of the data-out FIFO
   "data_in_valid, data_in_ready, data_in_word[31:0], data_in_last, data_in_empty", in/out/in/in/in, "data-in words; last marks the end of a phase; last with empty sends a zero-length packet and carries no word"
   "ready_iu_valid, ready_iu_ready, ready_iu_write, ready_iu_tag[15:0]", in/out/in/in, "read-ready (write = 0) or write-ready IU"
   "status_iu_valid, status_iu_ready, status_iu_kind[1:0], status_iu_tag[15:0], status_iu_status[7:0], status_iu_sense[23:0], status_iu_response[7:0]", in/out/in/in/in/in/in, "kind 0 sense IU without sense data, 1 sense IU with sense data (sense = key, ASC, ASCQ from bit 23 down), 2 response IU"

usb_fifo_port also takes a data-out allowance from uas_unit, and reads the data-out FIFO only
against it.

.. csv-table::
   :header: Port, Dir, Meaning

   "data_out_allow_valid, data_out_allow_ready, data_out_allow_words[9:0]", in/out/in, "words of page space granted to the open data-out phase (0 means 1024), one entry for each write page that uas_unit accepts, discard pages included"

usb_fifo_port builds the IU words itself. It sends a status IU only after every data-in phase whose
end was pushed before that IU has been written to the bus, and the first word of a data-in phase only
after every ready IU pushed before that word. Its queues hold at least 16 words of data-in, 16 words of
data-out, 16 words of command, 8 ready IUs and 8 status IUs.

Crossbar
--------

xbar connects ports U (uas_unit), R (SSD reads, tlp_unit) and W (SSD writes, tlp_unit) to the eight
banks. Each port has the same request interface, with X standing for u, r or w.

.. csv-table::
   :header: Port, Dir, Meaning

   "X_request, X_grant", in/out, "a request is accepted in a cycle in which both are high; grant is combinational"
   "X_write, X_address[11:0], X_write_data[63:0], X_byte_enable[7:0]", in, "address bits 11:9 select the bank (page), bits 8:0 the 64-bit word"
   "X_read_valid, X_read_data[63:0]", out, "read data, exactly three cycles after the cycle in which the read was accepted"
   "bank_chip_enable[7:0], bank_write_enable[7:0], bank_address[71:0], bank_write_data[511:0], bank_byte_enable[63:0]", out, to the eight sram_512x64 wrappers (bank k in slice k)
   "bank_read_data[511:0]", in, from the wrappers

Each bank grants one request per cycle, round robin among the ports that request it. Read data passes
from the macro into a register beside it with no logic between.

tlp_unit
--------

tlp_unit holds the pcie_clk domain and the crossings to the core. It decodes inbound TLPs, executes
them in arrival order, arbitrates the SQ, PRP and CQ memories, and builds every outbound TLP. The core
halves of its crossings and the mailbox start capture run on the free core_clk, so that an inbound TLP
or a mailbox start can raise busy while the unit's gated clock is stopped. Port W only writes and port
R only reads, so tlp_unit has no W read data and ties the R write inputs off.

.. csv-table::
   :header: Port, Dir, Meaning

   "window_base[63:16], ssd_bar[63:12], queue_id[15:0], requester_id[15:0], queues_ready", in, configuration
   "page_write_allowed[7:0], page_read_allowed[7:0]", in, "page k may be written (READ sub-command owns it) or read (WRITE sub-command owns it) by the SSD"
   "r_* and w_* crossbar ports", out/in, as above
   "sq_chip_enable, sq_write_enable, sq_address[7:0], sq_write_data[63:0], sq_read_data[63:0]", out/in, to u_sq_mem
   "prp_chip_enable, prp_write_enable, prp_address[7:0], prp_write_data[63:0], prp_read_data[63:0]", out/in, to u_prp_mem
   "cq_chip_enable, cq_write_enable, cq_address[5:0], cq_write_data[63:0], cq_byte_enable[7:0], cq_read_data[63:0]", out/in, to u_cq_mem
   "builder_sq_request, builder_sq_grant, builder_sq_address[7:0], builder_sq_data[63:0]", in/out/in/in, SQ memory writes of cmd_builder
   "builder_prp_request, builder_prp_grant, builder_prp_address[7:0], builder_prp_data[63:0]", in/out/in/in, PRP memory writes of cmd_builder
   "memory_request, memory_grant, memory_write, memory_offset[15:0], memory_write_data[63:0], memory_read_valid, memory_read_data[63:0]", in/out/in/in/in/out/out, "MEM register access by window offset; read data two cycles after the grant"
   "sq_doorbell_request, sq_doorbell_grant, sq_doorbell_value[15:0]", in/out/in, SQ tail doorbell write
   "cq_doorbell_request, cq_doorbell_grant, cq_doorbell_value[15:0]", in/out/in, CQ head doorbell write
   "cq_entry_valid, cq_entry_ready, cq_entry_address[5:0], cq_entry_data[63:0], cq_entry_byte_enable[7:0]", out/in/out/out/out, "every CQ memory write, passed on in the cycle it is written"
   "mailbox_start, mailbox_header[127:0], mailbox_data[31:0], mailbox_has_data, mailbox_non_posted", in, "start is a one-cycle pulse; header DW0 in bits 127:96"
   "mailbox_done, mailbox_status_error, mailbox_completion[31:0], mailbox_read_data[31:0]", out, "done is a one-cycle pulse"
   "window_error, page_error, unexpected_completion", out, one-cycle event pulses

cmd_builder, correlator, tag_table and uas_unit
-----------------------------------------------

These four units share the command path and meet one another on ports that are described with their
RTL. Toward the rest of the core they use the usb_fifo_port core side, crossbar port U, the builder and
doorbell ports of tlp_unit, the cq_entry port, and the following.

.. csv-table::
   :header: Port, Dir, Meaning

   "queues_ready, capacity[47:0], namespace_id[31:0], inquiry_data[287:0]", in, configuration
   "page_write_allowed[7:0], page_read_allowed[7:0]", out, to tlp_unit
   pcie_resetting, in, "high for the whole pcie soft reset; every issued sub-command then fails"
   usb_resetting, in, "high while the core halves of the usb crossings are in reset; uas_unit drops a partly read IU"
   commands_outstanding, out, any tag entry in use

config_regs and spi_slave
-------------------------

config_regs runs on the free core_clk in core_rst_n and holds every register of the interface
specification. It receives the event pulses of tlp_unit and the mailbox ports, and drives the soft
reset pulses (usb_soft_reset, pcie_soft_reset, core_soft_reset) into clock_reset. spi_slave samples the
SPI pins through sync_cell and hands register reads and writes to config_regs.

Between uas_unit and the command engine
---------------------------------------

uas_unit and tag_table own the tags: they parse IUs, look tags up, allocate and free entries, build
every status, and move data words. cmd_builder and correlator (the command engine) own the pages and
sub-commands: they split commands, grant pages, write submission entries, ring doorbells, match
completions, and decide which command owns each data phase. They meet on these ports; E is the entry
index width, $clog2(TAG_ENTRIES).

.. csv-table::
   :header: Port, Dir (engine), Meaning

   "issue_valid, issue_ready, issue_entry[E-1:0], issue_write, issue_lba[47:0], issue_blocks[15:0]", in/out/in/in/in/in, "a checked READ or WRITE with 1 to 65535 blocks"
   "abort_valid, abort_ready, abort_entry[E-1:0]", in/out/in, "ABORT TASK of a command that was issued to the engine"
   "read_page_valid, read_page_ready, read_page_entry, read_page_index[2:0], read_page_words[9:0], read_page_first, read_page_last, read_page_discard", out/in/out..., "a page of READ data to send: words of 32 bits; first opens the command's data-in phase (read-ready IU first), last ends it; discard sends nothing and only ends the phase"
   "read_done_valid, read_done_ready, read_done_index[2:0]", in/out/in, the page has been read out of its bank and may be freed
   "write_page_valid, write_page_ready, write_page_entry, write_page_index[2:0], write_page_words[9:0], write_page_first, write_page_last, write_page_discard", out/in/out..., "page space granted to a WRITE: first opens the data-out phase (write-ready IU first); discard reads and drops that many words"
   "write_done_valid, write_done_ready, write_done_index[2:0]", in/out/in, the page has been filled
   "done_valid, done_ready, done_entry[E-1:0], done_kind[1:0], done_age[3:0]", out/in/out/out/out, "kind 0 GOOD, 1 NVMe error, 2 ended by a pcie soft reset, 3 retired after ABORT TASK (no status, free the entry); age counts the cycles since the CQ write that ended the command"

A READ's data-in phase and a WRITE's data-out phase each start with the first page that the engine
presents for that entry. The engine presents the pages of one READ at a time on read_page and of one
WRITE at a time on write_page. uas_unit may hold a READ page while it finishes a data-in phase of its
own (INQUIRY or READ CAPACITY). Pages freed by the command that owns a data phase go first to its next
sub-command, and all other grants go to the oldest command first.

done_ready is high in every cycle (the correlator has priority at the status queue's write port), and
uas_unit writes the status queue in the cycle after done_valid. The correlator raises done_valid no
later than five cycles after the CQ write, so the status queue entry is written within eight. A READ's
sense IU then stays in the status queue until its data-in phase has ended, and later entries wait
behind it. Responses without a tag entry go out from the spare ahead of the queue. ABORT TASK removes
the command's queued status, and an aborted entry is freed when the engine retires it. The engine's
queue of commands waiting for pages and the data mover's queue of own data-in phases each hold one
command per tag entry, and ABORT TASK takes a command out of either at once.
