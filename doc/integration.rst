Integration notes
=================

bridge_chip is a complete die of 3,130 um square in IHP SG13G2, with 89 pads in a ring of 80 um
I/O cells and a 70 um bond pad outside each. It takes a 120 MHz core clock, a 50 MHz USB FIFO bus
clock and a 100 MHz forwarded PCIe clock, all three asynchronous, and needs a 1.2 V core supply and
a 3.3 V I/O supply. These notes give what the package and board designers need: the pads, the
clocks and resets, test mode, the timing budgets at the pins, the hand-off views, the power figures,
and what has not been signed off. What the pins do is stated in the interface specification.

Pads
----

Edges are listed in the order of the pads: west and east from south to north, south and north from
west to east. The bond pad centre is in um from the lower-left corner of the die (route-10; the pad ring has not moved since route-5). A bus
with a constant pitch is given on one row.

Cells and drive:

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Use
     - Drive
   * - sg13g2_IOPadIn
     - input
     - none
   * - sg13g2_IOPadOut30mA
     - output
     - 30 mA
   * - sg13g2_IOPadInOut30mA
     - bidirectional
     - 30 mA
   * - sg13g2_IOPadOut16mA
     - output
     - 16 mA
   * - sg13g2_IOPadTriOut16mA
     - tri-state output
     - 16 mA
   * - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - core supply, 1.2 V (1.08 to 1.32 V across the timing corners)
     -
   * - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - I/O supply, 3.3 V (3.0 to 3.6 V across the timing corners)
     -

The load column gives the board load that the constraints assume on an output. Inputs are timed
with the board's edge instead (1.5 ns on the usb pins, 1.0 ns on every other input, clocks included).

West edge (24 pads, bond pads at x = 105):

.. list-table::
   :header-rows: 1

   * - Signal
     - Pad cell
     - Dir
     - Load
     - Bond pad y
   * - usb_clk
     - IOPadIn
     - in
     -
     - 360
   * - usb_data[0] to usb_data[15]
     - IOPadInOut30mA
     - inout
     - 8 pF
     - 440 to 1640, pitch 80
   * - usb_addr[0], usb_addr[1]
     - IOPadOut30mA
     - out
     - 8 pF
     - 1720, 1800
   * - usb_ready
     - IOPadIn
     - in
     -
     - 1880
   * - VDD, VSS, IOVDD, IOVSS
     - supply pads
     -
     -
     - 2490, 2580, 2670, 2760

South edge (24 pads, bond pads at y = 105):

.. list-table::
   :header-rows: 1

   * - Signal
     - Pad cell
     - Dir
     - Load
     - Bond pad x
   * - usb_rd_n, usb_wr_n, usb_oe_n, usb_pktend_n
     - IOPadOut30mA
     - out
     - 8 pF
     - 360, 440, 520, 600
   * - usb_data[16] to usb_data[31]
     - IOPadInOut30mA
     - inout
     - 8 pF
     - 680 to 1880, pitch 80
   * - VDD, VSS, IOVDD, IOVSS
     - supply pads
     -
     -
     - 2490, 2580, 2670, 2760

East edge (20 pads, bond pads at x = 3025):

.. list-table::
   :header-rows: 1

   * - Signal
     - Pad cell
     - Dir
     - Load
     - Bond pad y
   * - VDD, VSS, IOVDD, IOVSS
     - supply pads
     -
     -
     - 410, 540, 670, 800
   * - pcie_tx_credit, pcie_rx_valid, pcie_rx_last
     - IOPadIn
     - in
     -
     - 930, 1050, 1170
   * - pcie_rx_data[0] to pcie_rx_data[3]
     - IOPadIn
     - in
     -
     - 1290 to 1650, pitch 120
   * - pcie_rx_clk
     - IOPadIn
     - in
     -
     - 1770
   * - pcie_rx_data[4] to pcie_rx_data[7]
     - IOPadIn
     - in
     -
     - 1890 to 2250, pitch 120
   * - pcie_rx_credit, pcie_tx_valid, pcie_tx_last, pcie_tx_data[0]
     - IOPadOut16mA
     - out
     - 5 pF
     - 2370, 2490, 2610, 2730

North edge (21 pads, bond pads at y = 3025):

.. list-table::
   :header-rows: 1

   * - Signal
     - Pad cell
     - Dir
     - Load
     - Bond pad x
   * - spi_sclk, spi_cs_n, spi_mosi
     - IOPadIn
     - in
     -
     - 394, 508, 622
   * - test_mode, scan_en, rst_n
     - IOPadIn
     - in
     -
     - 736, 850, 965
   * - VDD, VSS
     - supply pads
     -
     -
     - 1089, 1213
   * - spi_miso
     - IOPadTriOut16mA
     - out
     - 5 pF
     - 1337
   * - core_clk
     - IOPadIn
     - in
     -
     - 1451
   * - irq
     - IOPadOut16mA
     - out
     - 5 pF
     - 1565
   * - IOVDD, IOVSS
     - supply pads
     -
     -
     - 1689, 1813
   * - pcie_tx_data[7] to pcie_tx_data[4]
     - IOPadOut16mA
     - out
     - 5 pF
     - 1937, 2051, 2165, 2280
   * - pcie_tx_clk
     - IOPadOut16mA
     - out
     - 5 pF
     - 2394
   * - pcie_tx_data[3] to pcie_tx_data[1]
     - IOPadOut16mA
     - out
     - 5 pF
     - 2508, 2622, 2736

Each edge has one VDD, VSS, IOVDD and IOVSS pad, 16 supply pads in all. The core supply ring is fed
from all four VDD and all four VSS pads, and the IR drop figures below assume that every one of them
is bonded. The I/O supplies run in the pad ring by abutment. The four corners hold corner cells.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Functional mode
     - Scan shift
     - Capture
   * - core_clk
     - core_clk, north
     - 8.333 ns (120 MHz), free running, from the board
     - 50 ns (20 MHz) from the tester; clocks every domain
     - from the tester; clocks every domain
   * - usb_clk
     - usb_clk, west, at the south-west corner
     - 20 ns, from the USB controller
     - not used (test mode selects core_clk)
     - not used
   * - pcie_clk
     - pcie_rx_clk, east
     - 10 ns, forwarded by the link controller with the inbound stream
     - not used (test mode selects core_clk)
     - not used
   * - pcie_tx_clk
     - pcie_tx_clk, north
     - output: pcie_rx_clk forwarded with the outbound stream
     - output: follows core_clk
     - output: follows core_clk

The three input clocks are asynchronous to one another. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps. In test mode a clock mux beside the usb_clk pad and another beside the
pcie_rx_clk pad select core_clk for those trees, so the tester drives only core_clk. spi_sclk is not a
clock: it is sampled in the core domain through a synchronizer, up to 10 MHz.

Inside the chip, core_clk passes a clock gate beside its pad that stops the whole core tree while no
unit has work. Its enable register, clocked by core_clk ahead of the gate, opens it one cycle after a
wake is seen: a word arriving in a crossing, a fall of spi_cs_n, a soft reset or a reset. The 57
registers that watch for those events stay ahead of the gate. In test mode and in shift the gate is
open. The board sees no difference except the SPI frame timing in the interface specification (the
first rise of spi_sclk at least 100 ns after the fall of spi_cs_n).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Started by
     - Minimum length
     - Clears
   * - rst_n
     - pad, active low, asserted asynchronously
     - 400 ns (20 usb_clk periods), with all three input clocks running
     - the whole chip, configuration and SPI slave included
   * - usb soft reset
     - CONTROL bit 1, written over SPI
     - fixed by the bridge at 32 core_clk cycles (267 ns)
     - the usb_clk domain and both halves of its crossings
   * - pcie soft reset
     - CONTROL bit 2
     - 32 core_clk cycles
     - the pcie domain and its crossings, except the credit counters and inbound framing
   * - core soft reset
     - CONTROL bit 3
     - 32 core_clk cycles
     - the core datapath and everything that a usb soft reset clears

The power-on sequence is:

1. Bring up both supplies and start core_clk, usb_clk and pcie_rx_clk, with rst_n low and test_mode
   low. test_mode may change only while rst_n is low.
2. Hold rst_n low for at least 400 ns with the clocks running, then raise it. Each domain leaves
   reset within four cycles of its own clock, through its own reset synchronizer.
3. The bridge then sends two pulses on pcie_rx_credit. The link controller sends its own initial
   pulses on pcie_tx_credit only after it has seen the first of them.
4. The module's microcontroller configures the bridge over SPI, enumerates the SSD and creates the
   I/O queues through the mailbox, and then sets CONTROL.queues_ready. Before that it turns off the
   SSD's volatile write cache (Set Features, Volatile Write Cache), because the bridge passes on no FUA
   and answers SYNCHRONIZE CACHE as an unknown opcode, while a host takes GOOD for a WRITE to mean that
   the data is on the medium.

While a domain is in reset its ports accept no transfer: usb_rd_n, usb_wr_n, usb_oe_n and
usb_pktend_n stay high and usb_data is not driven, pcie_tx_valid is low once the outbound TLP in
progress has ended, and STATUS.soft_reset_busy is high during a soft reset. usb_clk and pcie_rx_clk
must run during every soft reset. What each soft reset does to the commands in flight is stated in the
interface specification, section Clocks and resets. At a usb or core soft reset the bridge drops its
half of a partly read command packet, a partly written status IU and the open WRITE's data-out words.
Software also has the USB controller drop the rest of a command packet that the bridge had started, a
status IU without its end and the data-out words of the open WRITE. After a usb soft reset the
bridge ends each data-in phase that the reset cut with a zero-length packet, which can follow a phase
that was already closed or have no read-ready IU before it: the controller's firmware discards a
zero-length packet on the data-in FIFO while no data-in phase is open. The controller keeps taking
data-in words up to the end of each phase, those of an aborted command included, since the bridge
passes on no response or sense IU while a data-in end is on its way to the bus.

Test mode and scan
------------------

Test mode is entered with rst_n low: set test_mode and scan_en high, hold rst_n low for a few
core_clk cycles (the scan shift simulation holds it for ten), then raise rst_n and keep it high for
the whole of shift. In test mode every domain reset comes straight from rst_n, bypassing the
synchronizers, soft-reset bits and stretchers, so shifting a 1 through a soft-reset register resets
nothing. The tester changes scan inputs at the falling edge of core_clk and reads scan outputs before
the rising edge (the scan shift simulation reads them 5 ns before it). scan_en low selects capture.
Capture has constraints of its own (test_mode and rst_n high, scan_en low, core_clk at 50 ns), which
the layout's hold repair and sign-off both read. In capture the three trees hang on the core clock
pad, so the crossings' synchronizers are timed like any other register. On route-10 the worst
capture paths hold by +0.045 ns at the fast corner and meet setup with 19.7 ns to spare at the slow
one (signoff-10).

The four chains enter on usb_data[3:0] and leave on usb_data[7:4]. test_mode forces those pad
directions and turns every other usb_data pad into an input, so shift never drives the board. Each
chain runs through part of the usb tree, then the core tree, the pcie tree and the rest of the usb
tree, with a lockup latch (sg13g2_dllrq_1) at each change of tree, and ends in the output register of
its usb_data pad, so no logic follows the last flop.

.. list-table:: Scan chains of route-10 (stitched at placement, as in route-9)
   :header-rows: 1

   * - Chain
     - scan_in
     - scan_out
     - Flops
     - Lockup latches
     - Flops per segment (usb, core, pcie, usb)
   * - 0
     - usb_data[0]
     - usb_data[4]
     - 3,702
     - 3
     - 211, 2,574, 722, 195
   * - 1
     - usb_data[1]
     - usb_data[5]
     - 3,701
     - 3
     - 199, 2,574, 721, 207
   * - 2
     - usb_data[2]
     - usb_data[6]
     - 3,702
     - 3
     - 204, 2,574, 722, 202
   * - 3
     - usb_data[3]
     - usb_data[7]
     - 3,701
     - 3
     - 205, 2,574, 721, 201

The chains hold 14,806 of the 14,838 registers. The 32 output-enable registers of usb_data are kept
out of them, because they carry the test-mode forcing of the pad directions. A lockup latch adds no shift cycle, so
loading the longest chain takes 3,702 core_clk cycles, 185 us at 20 MHz. The chain order is written by the layout flow
as build/bridge_chip/scan_chains.txt (chain, position, flop or latch, instance). The scan shift
simulation (make scan-shift) passes on the routed netlist of route-10 (signoff-9 steps).

Interface budgets
-----------------

All delays are against the clock at the chip pin, as the specification states them. Minimum delays
are 0 ns, so hold gets no credit from the board.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Load
   * - USB FIFO bus
     - usb_clk, 20 ns
     - 13 ns
     - 13 ns
     - 8 pF
   * - PCIe inbound
     - pcie_rx_clk, 10 ns
     - 4.5 ns
     -
     -
   * - PCIe outbound
     - pcie_tx_clk, forwarded
     -
     - 4.5 ns
     - 5 pF, pcie_tx_clk too
   * - SPI, rst_n, test_mode, scan_en, irq
     - core_clk, 8.333 ns
     - 3.333 ns (40%)
     - 3.333 ns (40%)
     - 5 pF
   * - every port in scan shift
     - core_clk, 50 ns
     - 20 ns (40%)
     - 20 ns (40%)
     - as in functional mode

The USB outputs leave 20 - 13 - 0.6 = 6.4 ns for the clock pad, the test mux, the clock branch, the
flop and the 30 mA pad into the board, and the SPI and interrupt outputs leave 8.333 - 3.333 - 0.25 =
4.75 ns. Both are close to their limits (specification, section Clocking). The board must not add
load beyond the figures above, and the controller's FIFO timing and the board route together must
fit inside the 13 ns that each end is given. The PCIe outputs are timed against pcie_tx_clk at the
chip pin, so any difference between the board routes of pcie_tx_clk and its data comes out of the
link controller's 4.5 ns.

Hand-off views
--------------

``make views`` builds the hand-off views of the finished chip from the routed database into
build/bridge_chip/views, and fails if any view is missing or empty.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - bridge_chip.gds
     - seal ring and fill included, the file that sign-off reads
   * - abstract
     - bridge_chip.lef
     - outline, pad pins, every used layer blocked
   * - netlist
     - bridge_chip.v, bridge_chip_pg.v
     - the routed netlist without and with supply pins; pad fillers, corners, bond pads and core fill
       are left out
   * - parasitics
     - bridge_chip_CORNER.spef
     - extraction with coupling capacitance, one file per corner
   * - timing model
     - bridge_chip_func_CORNER.lib
     - functional mode, one file per corner, each from that corner's parasitics
   * - constraints
     - bridge_chip_func.sdc, bridge_chip_shift.sdc
     - the constraints of each mode as sign-off reads them

CORNER is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C. The timing models keep the 5% derate but
leave out the exceptions between clocks, so rst_n has ordinary setup and hold arcs against usb_clk and
pcie_rx_clk there. Use the SDC files for those paths, where every crossing has an 8 ns bound and no
hold check. The views are built from the layout of the current build and carry no sign-off by
themselves.

Power and IR drop
-----------------

Power of the bench workloads at the typical corner, in mW, from run power-9 on the layout of route-10.
The SRAM figures are estimates from the Liberty model of the macros. Core is standard cells and SRAM
together. The ratio is the one that the specification limits: idle standard-cell power over full-load
standard-cell power (at most 15%), and half-load core power over full-load core power (at most 60%).
The IR drop at full load is the static drop of each core rail (limit 1.6%) from sign-off run
signoff-9; in scan shift it is from make scan-power (limit 2%), with each supply pad as a source where
the pad ring joins the core ring.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells
     - SRAM
     - Pads
     - Core
     - Ratio
     - IR drop
   * - idle
     - 2.783
     - 0.004
     - 17.285
     - 2.787
     - 14.6%
     - not measured
   * - half load
     - 9.058
     - 0.089
     - 40.504
     - 9.147
     - 47.5%
     - not measured
   * - full load
     - 19.089
     - 0.153
     - 75.020
     - 19.242
     - 100%
     - VDD 0.202% (2.43 mV), VSS 0.145% (1.75 mV), fed at the four pads of each
   * - scan shift, 20 MHz, 0101 in every chain
     - 61.46
     - 6.80
     - 40.88
     - 68.26
     - 3.58 times full-load core power (19.05 mW in the same run)
     - VDD 1.20% (14.36 mV), VSS 0.86% (10.30 mV), scan-power-4

The same run (power-9, route-10, commit b17216a, typical corner, mW) by component and by class.
Clock tree is the buffers, gates and nets of the trees; the classes are internal and switching power,
with leakage on rows of its own. SRAM figures are estimates from the Liberty model alone.

.. list-table::
   :header-rows: 1

   * - Part
     - Idle
     - Half load
     - Full load
   * - standard cells, internal
     - 1.733
     - 5.485
     - 12.455
   * - standard cells, switching
     - 0.894
     - 3.417
     - 6.477
   * - standard cells, leakage
     - 0.156
     - 0.156
     - 0.157
   * - of these: clock tree
     - 1.524
     - 4.368
     - 9.858
   * - of these: sequential (flops, latches)
     - 0.963
     - 2.968
     - 6.770
   * - of these: combinational
     - 0.140
     - 1.566
     - 2.304
   * - SRAM macros, internal and switching (estimate)
     - 0.000
     - 0.085
     - 0.149
   * - SRAM macros, leakage (estimate)
     - 0.004
     - 0.004
     - 0.004
   * - pads
     - 17.285
     - 40.504
     - 75.020

Standard-cell power by unit at full load (power-9, typical corner, mW), with the clock-tree and repair
cells counted with the unit that they drive; the largest units and the rest together:

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load
     - Idle / full
     - Half / full
   * - TLP unit (u_tlp_unit)
     - 7.006
     - 13%
     - 43%
   * - UAS unit (u_uas_unit)
     - 4.085
     - 0%
     - 49%
   * - USB FIFO port and its crossings (u_usb_fifo_port)
     - 2.445
     - 47%
     - 71%
   * - crossbar (u_xbar)
     - 1.923
     - 0%
     - 50%
   * - command builder (u_cmd_builder)
     - 1.801
     - 1%
     - 2%
   * - clocks and resets (u_clock_reset)
     - 0.622
     - 62%
     - 79%
   * - SPI slave (u_spi_slave)
     - 0.189
     - 59%
     - 77%
   * - unit clock gates (u_xbar_gate, u_uas_gate, u_engine_gate, u_tlp_gate)
     - 0.440
     - 3%
     - 46%
   * - configuration registers, correlator, the memory wrappers' cells, fill
     - 0.579
     - 38%
     - 71%

Scan shift with 0101 in every chain toggles each flop in every shift cycle, the worst case; random
fill toggles half as often. Serial scan switches far more than normal operation, and power follows
the number of flop and input transitions (Random Access Scan slides, slides 2 and 11; Low-power path
delay test with a two-level scan structure, abstract). The SRAMs draw power in shift because chain
data toggles their enables. The drop scales with current: on route-10 (scan-power-4) the highest shift
clock that keeps 2% is about 33.4 MHz with 0101 (0.998 transitions per flop and shift cycle) and
54.1 MHz with 0011 (0.499), linear estimates whose shift timing was not checked. No SRAM is enabled
at idle (power-9).

Not signed off
--------------

The chip is not signed off. The current layout is route-10, with the root gate of the core clock and
hold repair in scan capture, rebuilt at release 1.0.1 as route-10b with an equal DEF. Its whole
sign-off run with --record, signoff-10, gave SIGNOFF OPEN: 27 checks pass (LVS 28 of 28, DRC with no
marker beyond the bond pads' Pad.fR notes, slack 51 of 51 in the functional, shift and capture modes)
and the mutant check is open. Every own check passed after it, and the clean make signoff
make-signoff-4 gave the same. The earlier layout route-8 passed a clean make signoff (make-signoff-1)
but missed the idle power limit.

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Reason
   * - mutant check on the RTL of route-9 and route-10
     - 25 of 30 caught over all modules, 26 needed (signoff-8 to signoff-10, make-signoff-4);
       control logic passes with 19 of 20
     - none of the five survivors changes an output that the specifications define in any bench run
       (trace-diff-1). Survivor 10 sends each outbound TLP one pcie_tx_clk cycle sooner, which the
       specifications leave free, and survivor 27 changes power alone. Four attempts are recorded
       (signoff/pending)
   * - release 1.0.1
     - made from route-10b and not signed off: the release run release-3 (commit 5b65b1c)
       gave SIGNOFF FAIL with 28 checks passing and the mutant check failed
     - a release needs nothing open, and the mutant check is open (25 of 30, 26 needed)
