Where route-10's repair buffers and clock power go
==================================================

This record makes no design change. It splits the 16,806 repair buffers of route-10 by cause, splits
the clock network's power by domain and by level of the tree, and traces the two thin margins (idle
power and core_clk skew) to the branches that set them. Every run below read the results of route-10
(commit b17216a, RTL 9717cb3) from a clean build of that commit, with the scripts of this record.

=============== ====================================================================================
Run             What it read and did
=============== ====================================================================================
breakdown-1     scripts/repair_buffers.py on the stage DEFs (global_place, place, cts, global_route,
                final) and the synthesized netlist of route-10
clock-power-1   scripts/clock_power.tcl on the routed netlist and final.spef with power-9's activity
                files, idle and full load, typ_1p20V_25C (power-9's own setup)
clock-power-2   the same on the sign-off run's typical extraction (signoff-9), as a cross-check
skew-1          scripts/clock_skew_branches.tcl on the session of the clock-tree check at the slow
                corner in functional mode, final.spef (tree-7's session)
=============== ====================================================================================

Repair buffers by cause (breakdown-1)
-------------------------------------

The layout names each buffer by the step that inserted it, and the stage DEFs show which stage first
holds each name. Timing-driven global placement runs its own design repair and keeps the buffers,
all named rebuffer: 15,428 were in global_place.def and 12,298 of them are still in the final
layout. After placement, design repair names its buffers fanout, load_slew and max_cap, and setup
repair names its buffers rebuffer. Their number ranges do not overlap inside a stage, so the prefix
tells the two steps apart. The 61 port_scan_buffer cells are the clock-tree stage's own buffers
between a scan input and its register.

Each buffer was then traced up through the other repair buffers to the cell that drives its net in
synthesis, and down to the net's loads. A net with 32 or more loads counts as high fanout. A net with
fewer loads, one of them 400 um or more from the driver (Manhattan), counts as a long wire. The
units come from the register names and, for logic cells, from the attribution of the specification's
size tables (specification, section Where the size goes). Slew, load and fanout limits hold in every
mode, so design repair buffered the scan enable tree although the functional constraints hold scan
enable low.

.. table:: Repair buffers of route-10 by cause and step (breakdown-1)

   ============================ ====== ===== ========= ========= ========== ======= =========
   cause                        count  share global    after     after the  after   scan port
                                             placement placement clock tree global  buffers
                                                                            route
   ============================ ====== ===== ========= ========= ========== ======= =========
   high fanout (32 loads up)    8,929  53.1% 7,880     327       321        401
   short nets, fewer loads      3,055  18.2% 2,392     153       382        128
   setup repair                 2,280  13.6%           263       1,768      249
   long wires (400 um up)       1,879  11.2% 1,424     69        320        66
   memory outputs               602    3.6%  602
   scan input ports             61     0.4%                                         61
   total                        16,806       12,298    812       2,791      844     61
   ============================ ====== ===== ========= ========= ========== ======= =========

The high-fanout buffers feed reset pins (2,786), the scan enable pins (2,571) and logic (3,572). One
scan enable tree and seven reset trees hold 5,603 buffers, a third of all. The logic nets are mostly
in the TLP unit, 1,847 buffers on 184 nets driven by logic cells and 296 on five bits of the receive
ring's incoming data (rx_data_q). The largest of them reach 100 to 290 loads spread over 0.9 to 2 mm.
The short nets mostly have 8 to 31 loads (2,178 buffers) within 400 um. The memory outputs are nets
driven by the SRAMs' data pins. Setup repair added 1,768 of its 2,280 buffers after the clock tree.

Long wires, by the unit of the driver and that of most loads: TLP unit inside itself 269, SPI slave
to configuration registers 238, crossbar inside itself 198, command builder inside itself 166, UAS
unit to USB FIFO port 152, UAS unit inside itself 141, UAS unit to command builder 110, USB FIFO port
inside itself 87, TLP unit to UAS unit 72, pads to the clocks and resets 51 (40 of them on test_mode
to the clock muxes), configuration registers to the PRP memory 48 and command builder to the SQ
memory 41.

.. table:: Nets with the most repair buffers (breakdown-1)

   ========== ============================================== ======= ===== ============================================================
   buffers    driver                                         loads   span  loads by unit
   ========== ============================================== ======= ===== ============================================================
   2,811      scan_en pad (240 of them from setup repair)    16,304  4,058 TLP unit 6,178, USB FIFO port 3,188, command builder 2,296,
                                                                           crossbar 1,482 and the rest (SCE of every flop and clock gate)
   1,007      u_datapath_reset_sync bypass mux                5,010  2,758 command builder 1,903, crossbar 1,228, UAS unit 1,180, tag table 411
   531        u_pcie_core_reset_sync bypass mux               2,840  2,957 TLP unit 2,833
   450        u_pcie_reset_sync bypass mux                    2,616  1,596 TLP unit 2,615
   281        u_usb_reset_sync bypass mux                     1,642  2,371 USB FIFO port 1,640
   248        u_usb_core_reset_sync bypass mux                1,396  2,466 USB FIFO port 1,388
   213        u_core_reset_sync bypass mux                    1,046  1,980 configuration registers 930, SPI slave 94
   68         TLP unit logic (_052709_, an inverter)            288  1,678 TLP unit
   66         u_tlp_unit/u_receive/rx_data_q[1]                 286  1,996 TLP unit
   66         u_tlp_unit/u_receive/rx_data_q[7]                 289  1,775 TLP unit
   ========== ============================================== ======= ===== ============================================================

Spans are the largest Manhattan distance from the driver to a load, in um. The ten nets hold 5,741
buffers (34.2%). Hold repair is not among the 16,806: its 3,193 hold buffers come from the placement
stage (10), the clock-tree stage (2,080) and global route (1,103).

Clock network power by domain and level (clock-power-1)
-------------------------------------------------------

The script runs the power check's own analysis first (scripts/power.tcl, unchanged), so views,
parasitics, activity and every class total are power-9's. Its result files are equal to power-9's.
A clock cell is any cell with a clock on an output, as in the power check's clock class, and carries
its internal power and the switching power of the net that it drives, so the clock pins' load
counts with the buffer that drives them. The clock-pin share of a register or memory was taken by
holding every other pin of it still (duty kept, so that the state conditions of the Liberty tables
weigh as before) with its clock pin's activity pinned, and reading its internal power again.

.. table:: Clock network power at typ_1p20V_25C, mW (clock-power-1, route-10)

   ================================= =========== ====== ===== =========
   level                             domain      cells  idle  full load
   ================================= =========== ====== ===== =========
   clock buffers ahead of every gate core_clk    45     0.412 0.412
   clock buffers ahead of every gate usb_clk     71     0.494 0.494
   clock buffers ahead of every gate pcie_clk    41     0.576 0.576
   test clock muxes                  usb_clk     1      0.004 0.004
   test clock muxes                  pcie_clk    1      0.005 0.005
   root gate                         core_clk    1      0.002 0.007
   unit clock gates                  core_clk    4      0.000 0.022
   register clock gates              core_clk    1,319  0.000 1.175
   register clock gates              usb_clk     51     0.014 0.026
   register clock gates              pcie_clk    91     0.016 0.081
   clock buffers behind a gate       core_clk    2,725  0.000 6.610
   clock buffers behind a gate       usb_clk     323    0.000 0.104
   clock buffers behind a gate       pcie_clk    515    0.000 0.342
   clock cells, power-9's clock tree             5,188  1.524 9.858
   register clock pins               core_clk    10,300 0.291 4.784
   register clock pins               usb_clk     1,660  0.392 0.450
   register clock pins               pcie_clk    2,890  0.235 0.520
   memory clock pins (estimate)      core_clk    11     0.000 0.047
   clock network with its pins                          2.443 15.659
   ================================= =========== ====== ===== =========

By domain, cells and pins together, the network takes 0.705 and 13.057 mW on core_clk, 0.904 and
1.078 mW on usb_clk, and 0.832 and 1.524 mW on pcie_clk (idle and full load). pcie_tx_clk has no
standard cell: it is pcie_clk forwarded through its output pad, which draws 8.30 mW in the pads
group at both loads.

The clock cells add up to power-9's clock tree exactly (1.524 and 9.858 mW). The register clock pins
take 0.919 of the registers' 0.963 mW at idle and 5.754 of 6.770 mW at full load, and the memories'
clock pins 0.047 of their 0.149 mW (SRAM figures are estimates from the SRAM Liberty model alone).
With logic, the registers' other pins and leakage (decap and fill cells included, as in power-9) the
standard cells come to 2.783 and 19.089 mW, power-9's totals to the last digit. With the sinks' other
pins held, the clock cells read 9.740 mW at full load (1.2% less), because the enables of the clock
gates that synthesis added follow the held registers; no figure above comes from that state.

clock-power-2, on the sign-off run's typical extraction, gives 1.506 and 9.743 mW for the clock cells
and 2.765 and 18.935 mW for the standard cells, the same 14.6% at idle, and 7.14 mW for the
pcie_tx_clk pad.

The idle margin
---------------

Idle may take 15% of 19.089 mW, that is 2.863 mW, and takes 2.783 mW, 0.080 mW under the limit. At
idle the root gate and every unit gate are closed, so what runs is the top of each tree that no gate
stands above: the usb and pcie trunks from the test muxes, which run because the link is up, and
core_clk's branch ahead of the root gate that clocks the registers that watch for a wake.

.. table:: The three branches that run at idle (clock-power-1, mW)

   ===================================== ===== ===== ======================== ===== =========
   branch                                cells sinks cells and sink pins idle share full load
   ===================================== ===== ===== ======================== ===== =========
   usb_clk trunk below the test mux      72    192   0.498 + 0.392 = 0.890    32.0% 0.833
   pcie_clk trunk below the test mux     42    57    0.581 + 0.235 = 0.816    29.3% 0.782
   core_clk ahead of the root gate       45    60    0.412 + 0.291 = 0.703    25.3% 0.677
   three branches                        159   309   2.409                    86.6%
   ===================================== ===== ===== ======================== ===== =========

The other 0.374 mW is, rounded, the usb and pcie register clock gates (0.030), the root gate
(0.002), the registers' other pins (0.044), logic (0.140) and leakage (0.156). So the idle ratio is
set by 159 buffers and 309 registers, and mostly by the buffers. The 41 pcie trunk buffers draw
14 uW each at 100 MHz and the 71 usb ones 7 uW each at 50 MHz, against 2.4 uW for a buffer behind a
gate at full load. power-9 counts these cells with the units that they drive, which is why its idle figures by
unit are led by the USB FIFO port (1.137 mW), the TLP unit (0.877 mW) and the clocks and resets
(0.387 mW).

The core_clk skew margin (skew-1)
---------------------------------

skew-1 repeats tree-7's session (its figures file is equal to tree-7's) and groups the 10,308 tree
sinks of core_clk by the gates above them. The tree skew is 0.448 ns, from 2.958 to 3.406 ns. The
table shows the seven first gates below the root gate with the latest sinks and the one with the
earliest. The other 15 first gates hold 1,075 sinks between 3.034 and 3.192 ns.

.. table:: core_clk arrivals by the first gate below the root gate, slow corner, ns (skew-1)

   ================================================== ===== ===== ===== =====
   first gate below the root gate                     sinks min   mean  max
   ================================================== ===== ===== ===== =====
   u_xbar_gate                                        1,236 3.105 3.251 3.406
   none (the watch registers and the root's own)      79    2.973 3.245 3.354
   u_tlp_gate                                         884   3.085 3.183 3.336
   u_config_regs/u_config_gate                        929   3.141 3.208 3.268
   u_uas_gate                                         1,593 2.977 3.104 3.232
   u_tlp_unit/u_outbound_fifo/u_write_gate            2,126 3.128 3.181 3.227
   u_engine_gate                                      1,977 3.034 3.132 3.208
   u_usb_fifo_port/u_status_queue/u_write_gate        409   2.958 3.065 3.126
   ================================================== ===== ===== ===== =====

The 40 sinks within 50 ps of the latest are crossbar read data registers (read_data_q[3] to
read_data_q[5]), five behind each of eight register gates that synthesis added
(u_xbar/clockgate$_195 to $_221), 17 levels deep behind three gates. The 212 sinks within 50 ps of
the earliest are the USB status queue's entry 1 (51 sinks behind its entry gate, from 2.958 ns), 137
sinks right behind the UAS unit gate (a lockup latch among them), and 16 tag table and status queue
registers of the UAS unit. tree-7's paths to the two ends show where the time goes:

::

    latest   u_root_gate 0.167 (1451,2733) ... clkbuf_leaf_0__001064_ 1.200 (1859,1315)
             u_xbar_gate 1.360 (1764,1308) ... clkbuf_leaf_34__000882_ 2.773 (987,1788)
             u_xbar/clockgate$_216 2.989 (932,1784), clkbuf_0__002178_ 3.246, read_data_q[5][0] 3.406
    earliest u_root_gate 0.167 ... clkbuf_leaf_3__001064_ 1.534 (1080,525)
             u_status_queue/u_write_gate 1.668 (1092,438) ... g_entry[1].u_entry_gate 2.174 (975,420)
             ... clkbuf_leaf_5__001003_ 2.829 (919,404), word_q[43] 2.958

The crossbar's unit gate stands at (1764,1308), and the tree below it runs 8 buffer levels and about
1,300 um west and north to the register gate at (932,1784), 1.63 ns from the unit gate to the
register gate. The xbar branch alone spans 0.30 ns. Both ends are 17 levels and three gates deep,
so the difference lies in the wires and buffers between the gates, and most of it below the
crossbar's unit gate, which stands far from the read data registers that it clocks. The margin to
0.5 ns is 52 ps, so 52 ps more at the crossbar end or 52 ps less at the status queue end would reach
the limit.

What was not checked
--------------------

- The cause of each buffer is read from the net it serves and the step that added it, not from the
  repair's own reasons, which the logs do not give per buffer. The 32-load and 400 um bounds are
  ours. Another choice moves buffers between the short-net, long-wire and high-fanout rows, not in
  or out of setup repair or the memory outputs.
- Why setup repair put 240 buffers on the scan enable tree, which is held low in the functional
  constraints, was not traced.
- Units of logic cells are those of the size tables' attribution and are approximate. Loads that
  synthesis did not make (hold buffers, rebuilt logic) take the unit of their driver.
- The clock-pin split rests on the timer's internal power tables and on holding the other pins, and
  was not compared with another tool. Half load was not run.
- The skew work names the branches. No change to the tree was tried, so no figure here shows a gain.

The three scripts run on a built layout as follows, with PDK_ROOT and FLOW_HOME set as make sets
them. The power step also needs the activity files that make power leaves in build/power, LEFS
stands for the LEF files that make cell-breakdown passes, and OUT for a folder of one's own.

::

    python3 scripts/repair_buffers.py --stage-dir build/bridge_chip --netlist build/bridge_chip/synth.v \
      --lef LEFS --run route-10
    POWER_WORKLOAD=idle POWER_ACTIVITY=build/power/idle.activity POWER_RESULT=OUT/idle.result \
      CLOCK_POWER_RESULT=OUT/idle.clock POWER_NETLIST=build/bridge_chip/final.v \
      POWER_SPEF=build/bridge_chip/final.spef POWER_DEF= POWER_SDC=constraints/bridge_chip_func.sdc \
      openroad -no_init -threads 2 -exit scripts/clock_power.tcl
    tclsh scripts/clock_power_table.tcl OUT idle full_load
    CLOCK_MODE=func CLOCK_CORNER=slow BUILD_DIR=OUT openroad -no_init -threads 1 -exit scripts/clock_skew_branches.tcl

Each takes under three minutes on route-10. The table script and the repair-buffer script stop with
an error on a missing input (seen on a missing result folder and on a missing LEF).
