Trial netlist and first placement
=================================

The first synthesis of the whole chip (run trial-1, TAG_ENTRIES = 32) gave 72,823 cells and 17,752
registers, more than twice the planned 32,000 placed cells. The register count by unit showed where
the size went.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers, trial-1
     - Largest item
   * - tlp_unit
     - 6,561
     - inbound TLP store, 4 slots of 36 words (4,608)
   * - cmd_builder
     - 3,748
     - LBA and length of every entry (2,048)
   * - usb_fifo_port
     - 2,939
     - crossing queues (2,168)
   * - uas_unit
     - 2,142
     - tag contexts and status queue
   * - xbar
     - 1,228
     - read data registers beside the banks (512)
   * - config_regs
     - 930
     - INQUIRY data and mailbox

We made three changes. The inbound store became one 72-word ring for two TLPs (two credits), the
command engine keeps the LBA and length only of the eight commands that still wait for pages, and
TAG_ENTRIES went to 16, the smallest value the plan allows. A unit bench of the TLP unit showed that two
credits carry the mixed 90 MB/s load only for SSD reads of 512 bytes or less, so the interface
specification now asks software to set that maximum read request size.

Run trial-2 (commit fd7943b) gave 52,545 cells and 12,791 registers, and 62,603 placed cells of which
10,532 are buffers, ties and delay cells. That is still well above the plan's estimate, and within the
locked size limit of 1.5 times 64,000 synthesized cells. The outline follows from the placed area: the
standard cells with scan take 1.19 mm2 against the 0.8 mm2 of the plan, so the core is 2249.8 um square
and the die 3010 um.

Placed timing at slow_1p08V_125C with 5% OCV, ideal clocks and estimated wires (trial-2):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - core_clk
     - +0.51
     - 0
     - -0.71 (TNS -424.8)
   * - pcie_clk
     - +3.19
     - 0
     - +0.32
   * - pcie_tx_clk
     - +0.90
     - 0
     - +3.44
   * - usb_clk
     - +1.38
     - 0
     - +0.33

The worst setup paths all end at pads or start at a macro::

   u_spi_slave/miso_enable_q -> spi_miso      0.509  (TriOut16mA pad into 5 pF, 3.76 ns)
   u_config_regs/irq_q -> irq                 0.652  (Out16mA pad into 5 pF, 3.62 ns)
   u_bank3/u_macro -> u_xbar/read_data_q[3]   0.720  (SRAM read, straight into its register)
   u_transmit/data_q[7] -> pcie_tx_data[7]    0.899
   u_usb_fifo_port/io_data_out_q[12] -> usb_data[12]   1.381 (InOut30mA pad into 8.4 pF, 4.36 ns)

The USB output slack of 1.38 ns is with an ideal clock. The clock tree will take most of it, which is
design review R9, so the USB I/O registers stay ungated beside their pads. The hold misses are at the
SRAM write pins (design review R11) and are repaired after the clock tree.

What was not run: the clock tree, routing, extraction and every sign-off check beyond lock, design,
bench and the early constraint checks. The equivalence check of the placed netlist ran 30 minutes in
the clean-clone landing run and ended undecided, which is listed as open.
