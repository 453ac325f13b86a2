First clock tree and global route
=================================

The stages after placement (scan stitching, clock trees with hold repair, global route) ran for the
first time on the netlist of 2026-12-24 00:30. Global routing ended in overflow, with up to 211% demand
near (1872, 878) um, and the flow stopped there as designed (GRT-0116), so no detailed route, GDS or
whole sign-off run was made.

.. image:: ../doc/images/congestion.png

The congestion sits in one band along the west end and top of the completion-queue memory, in the 50 um
gap between it and the bank column. Most nets there are the crossbar's read and write data registers
and the SQ memory's data inputs. A capacity adjustment of 0.05 gave the same hot spot, so the fix is in
the floorplan (a wider gap, or the queue memories moved), not in the router settings. The netlist before
the last RTL changes routed globally without overflow at an adjustment of 0.1.

Clock-tree stage, placement parasitics (WNS/TNS in ns):

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup
     - Hold
   * - func slow
     - core -2.43/-2.49 (spi_miso, irq), usb +0.34, pcie +1.74, pcie_tx +2.13
     - all +0.11 or better
   * - func fast
     - all +1.46 or better
     - all +0.10 or better
   * - shift slow
     - -4.04 (pcie_tx_clk port timed as data)
     - core -1.76/-123
   * - shift fast
     - -0.26
     - core -1.31/-150

What worked: four scan chains of 3,189 to 3,191 flops with 12 lockup latches; the test clock muxes
fixed beside their clock pads (the tree builder had moved them about 1.4 mm); the USB port registers on
their own branch from the mux, which took the USB outputs from -0.90 to +0.34 ns; SRAM write hold (R11)
and PCIe outbound hold at the fast corner (R12) met with a 0.1 ns margin.

What is open: the congestion above; spi_miso and irq, whose pads take 3.73 ns of the 3.33 ns left by
the 40% output budget once the clock tree is in, and spi_miso comes from a gated register; the shift
constraints, which time the forwarded pcie_tx_clk as data and check hold on pins that do nothing while
scan_en is high, and one real hold miss from scan-in to the USB read strobe register (-1.62 ns); Activ
and GatPoly density before fill (24% and 5.7% against 35% and 15%).
