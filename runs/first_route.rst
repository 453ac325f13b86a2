First detailed route
====================

The run global-route-1 had stopped at global route with 211% demand beside the completion-queue
memory. Its SQ and PRP memories faced each other across a closed channel, and their pins could only
leave sideways, into a 60 um gap between the queue stack and the bank column where every net between
the two halves of the chip also passed. The floorplan now gives each queue memory open logic on its
pin side (SQ south, PRP north, back to back, and CQ near the north edge facing south), widens the gap
to about 150 um, and sizes the core from the placed standard-cell area of landing-2 (the outline in
the specification, section Floorplan and power grid). The global route of the new floorplan had no
overflow: 59 gcell edges used part of the tenth of each layer kept back for the detailed router, all
with free tracks.

.. image:: ../doc/images/congestion.png

The shift mode had three faults in the first clock-tree run: the forwarded pcie_tx_clk was timed as
data against core_clk (-4.04 ns), rst_n was timed as a changing reset, and hold was checked on every
scan flop's D input, which scan_en leaves uncaptured. The shift constraints now define pcie_tx_clk as
a generated clock, hold rst_n high by case analysis and cut hold from registers to the D inputs. Hold
from the ports stays, since the early sign-off run failed its cut (43 ports timed for setup with hold
cut), and hold repair now sees the shift scenes. The scan inputs took 1.3 to 1.6 ns of hold delay.

Detailed routing then took under a minute on eight threads and left no violation in the router's own
check and no antenna violation. After extraction only the SPI and interrupt outputs missed.
spi_miso is the hardest path of the chip: the 16 mA tri-state pad takes 4.03 ns into the 5 pF load
and the 1.6 pF that extraction finds on the pad and bond pad, out of the 4.75 ns that the 40% budget
leaves after uncertainty. Two changes followed, each judged after extraction.

.. list-table:: spi_miso and irq setup slack at the slow corner, extracted (ns)
   :header-rows: 1

   * - Run
     - Change
     - spi_miso
     - irq
     - Clock at the register
   * - route-1
     - port registers on a buffer of their own at the clock pad
     - -0.147
     - +0.005
     - 0.38 ns
   * - route-2
     - registers on the clock pad's own net
     - -0.121
     - +0.03
     - 0.27 ns, 0.26 ns slew
   * - route-3
     - spi_miso and irq pads moved beside core_clk
     - -0.035
     - +0.124
     - 0.21 ns, 0.17 ns slew

Every other path of route-3 met setup and hold in both modes at both corners of the flow (worst
hold +0.05 ns at the fast corner). spi_miso stays open: the remaining 35 ps lie in the flop's clock
to output (0.39 ns) and the two inverters that the repair put ahead of the pad (0.15 ns).

Not checked in these runs: the whole sign-off, DRC and LVS of the GDS, and density, which the runs
that follow take up.
