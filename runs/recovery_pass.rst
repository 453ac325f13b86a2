Release 1.1: area and power recovery
====================================

Release 1.0.1 (route-10) passed every sign-off check but the mutant check with 81,522 placed standard
cells, and runs/size_and_clock_power.rst traced where they and the power went. This pass reopened the
RTL and the layout scripts on the same outline and recorded each change against route-10. The
specification was changed first and reviewed (design review, rows S1 to S5), and the RTL changes
followed in the order of the record below. Every bench run, the reset check, the directed test and the
equivalence check passed after each RTL change. The layouts are route-11 (storage RTL and the scan
enable and reset trees), route-12 (tie clusters) and route-13 (own gates for the remaining hold
multiplexers, clock entry regions, unit gates among their registers), all from clean stage runs.
route-13 is commit dfed69e. Its whole sign-off run is signoff-11.

Targets of the job
------------------

.. table:: Targets of release 1.1 against route-10 and route-13

   ========================================== ======================= ===================== ==============
   figure                                     route-10                route-13              target
   ========================================== ======================= ===================== ==============
   placed standard cells                      81,522                  61,797                at most 65,000
   repair buffers                             16,806                  9,324                 at most 10,000
   repair buffers on scan enable and resets   5,603 (240 from setup)  0                     none
   full-load standard-cell power (typical)    19.089 mW               18.863 mW             at most 17.5
   idle standard-cell power                   14.6% (2.783 mW)        11.4% (2.141 mW)      at most 12%
   core_clk tree skew, slow corner            0.448 ns                0.460 ns              at most 0.40
   ========================================== ======================= ===================== ==============

Cells, repair buffers and idle power meet their targets. Full-load power and skew do not. The power
figures of route-13 are those of the power check with every tie cell's output held constant (commit
13ffa3f). Before that fix the check gave the tie nets the timer's default activity, which showed
route-11 at 16.2% idle (3.523 mW) where its cells draw 13.1% (run pwr-0).

Cells by kind
-------------

.. table:: Placed standard cells by kind (make cell-breakdown)

   ========================================== ======== ========
   kind                                       route-10 route-13
   ========================================== ======== ========
   registers (scan flops) from synthesis      14,838   14,840
   clock gates from synthesis                 1,466    1,698
   logic cells from synthesis                 39,213   22,683
   scan lockup latches and their ties         24       23
   clock tree buffers and delay cells         3,719    3,841
   scan enable and reset tree buffers         0        3,932
   tie clusters                               0        1,210
   hold buffers                               3,193    3,882
   repair buffers (slew, load, fanout, setup) 16,806   9,324
   logic rebuilt by timing repair             567      364
   tie cells at the SRAM pins                 1,696    0
   standard cells placed                      81,522   61,797
   ========================================== ======== ========

Synthesis went from 62,325 to 42,600 cells. The logic cells fell by 16,530, almost all of them hold
multiplexers (an AOI and an inverter a bit): 8,578 flops had one in route-10's netlist and 128 have
one now.

Repair buffers
--------------

.. table:: Repair buffers by cause (make repair-buffers; breakdown-1 for route-10)

   ============================ ======== ========
   cause                        route-10 route-13
   ============================ ======== ========
   high fanout (32 loads up)    8,929    2,294
   short nets, fewer loads      3,055    2,722
   setup repair                 2,280    1,901
   long wires (400 um up)       1,879    1,741
   memory outputs               602      610
   scan input ports             61       56
   total                        16,806   9,324
   ============================ ======== ========

The scan enable and reset trees (3,932 cells) and the tie clusters (1,210 cells) are built by the
flow from the placed loads and are not repair buffers. No repair buffer stands on a net that a tree
cell or a tie cluster drives. The ten nets with the most repair buffers in route-13 are the eight bits
of the receive ring's incoming byte (rx_data_q, 64 to 80 buffers each, 289 loads over up to 1.85 mm),
test_mode from its pad to the two clock muxes and three usb_fifo_port loads (63 buffers over 3.08 mm)
and one TLP-unit logic net of 132 loads (32). In route-10 they were scan_en (2,811), the seven
reset trees (2,730) and TLP-unit logic and rx_data_q (200).

Power
-----

.. table:: Standard-cell power of the three workloads at typ_1p20V_25C, mW (make power)

   ========== ======== ======== ===================================
   workload   route-10 route-13 route-13 by class (clock, sequential, logic, leakage)
   ========== ======== ======== ===================================
   idle       2.783    2.141    0.945, 0.988, 0.043, 0.165
   half load  9.058    10.854   4.080, 5.174, 1.435, 0.165
   full load  19.089   18.863   9.067, 7.518, 2.113, 0.165
   ========== ======== ======== ===================================

Half-load core power is 57.5% of full load (route-10: 47.5%, limit 60%). The receive ring is why:
its flops now take rx_data_q straight on their data pins, so every byte of a stored TLP toggles 288
data pins a bit, where the multiplexers kept them still. u_receive draws 4.085 mW at half load and
3.123 mW at full load against 1.509 and 1.219 mW in route-10.

.. table:: Clock network power by level at typ_1p20V_25C, mW (make clock-power; clock-power-1 for route-10)

   ================================= ======== ================ ================
   level                             domain   route-10         route-13
                                              idle / full      idle / full
   ================================= ======== ================ ================
   clock buffers ahead of every gate core_clk 0.412 / 0.412    0.190 / 0.190
   clock buffers ahead of every gate usb_clk  0.494 / 0.494    0.318 / 0.318
   clock buffers ahead of every gate pcie_clk 0.576 / 0.576    0.393 / 0.393
   root and unit gates               core_clk 0.002 / 0.029    0.002 / 0.029
   register clock gates              core_clk 0.000 / 1.175    0.000 / 1.198
   register clock gates              usb_clk  0.014 / 0.026    0.014 / 0.026
   register clock gates              pcie_clk 0.016 / 0.081    0.017 / 0.212
   clock buffers behind a gate       core_clk 0.000 / 6.610    0.000 / 5.936
   clock buffers behind a gate       usb_clk  0.000 / 0.104    0.000 / 0.115
   clock buffers behind a gate       pcie_clk 0.000 / 0.342    0.000 / 0.638
   register clock pins               core_clk 0.291 / 4.784    0.300 / 2.912
   register clock pins               usb_clk  0.392 / 0.450    0.393 / 0.449
   register clock pins               pcie_clk 0.235 / 0.520    0.249 / 0.501
   ================================= ======== ================ ================

The three ungated branches draw 1.854 mW at idle with their sink pins (route-10: 2.409 mW): the
core_clk branch ahead of the root gate 0.490, the usb trunk 0.715 and the pcie trunk 0.649. The clock
entry regions put the registers that run at idle beside the clock entries, so core_clk's ungated
branch has 30 buffers instead of 45. The pcie_clk register gates and gated buffers rose with the
288 lane gates of the receive ring.

Skew
----

.. table:: core_clk arrivals at the slow corner by the first gate below the root gate, ns (make clock-skew-branches)

   ================================================ ===== ===== ===== =====
   first gate below the root gate (route-13)        sinks min   mean  max
   ================================================ ===== ===== ===== =====
   u_spi_slave/u_frame_gate                         83    3.028 3.107 3.256
   u_xbar_gate                                      1,236 2.909 3.056 3.245
   u_usb_fifo_port/u_command_queue/u_read_gate      10    3.209 3.209 3.209
   u_config_regs/u_config_gate                      929   3.034 3.108 3.163
   u_uas_gate                                       1,592 2.848 2.957 3.119
   u_tlp_gate                                       884   2.947 3.057 3.114
   u_tlp_unit/u_outbound_fifo/u_write_gate          2,128 2.796 2.966 3.084
   u_engine_gate                                    1,977 2.858 2.954 3.060
   ================================================ ===== ===== ===== =====

The tree skew is 0.460 ns, from 2.796 ns (outbound crossing entries 44 and 52) to 3.256 ns (SPI
shift register). In route-10 it was 0.448 ns, set by the crossbar's read data registers 1,300 um
below their unit gate. Placing each unit gate among its registers took the crossbar's latest sinks
from 3.406 to 3.245 ns, but the spread now lies inside several branches at once (the outbound
crossing's branch alone spans 0.29 ns), so no single gate sets it.

Scan chains
-----------

route-10 had chains of 3,702, 3,701, 3,702 and 3,701 flops, route-13 has four of 3,702, each with
three lockup latches. 7,360 chain flops have their reset pin on a tie cluster; the scan shift check
counts them apart and watches the other 7,460 reset pins.

Slack and the sign-off run
--------------------------

signoff-11 is the whole sign-off run with --record on route-13, in a fresh clone of dfed69e with
route-13's build folder (started 20:14 UTC). Worst slack by mode and corner, ns (signoff-10 on
route-10 beside it):

.. table:: Worst slack in sign-off, ns

   ======= =============== ================= ================= ================ ================
   mode    corner          setup signoff-10  setup signoff-11  hold signoff-10  hold signoff-11
   ======= =============== ================= ================= ================ ================
   func    slow_1p08V_125C +0.156            -0.038            +0.093           +0.193
   func    typ_1p20V_25C   +1.615            +1.889            +0.067           +0.099
   func    fast_1p32V_m40C +2.441            +2.769            +0.045           +0.029
   shift   slow_1p08V_125C +19.215           +19.253           +0.093           +0.193
   shift   typ_1p20V_25C   +20.779           +21.494           +0.067           +0.099
   shift   fast_1p32V_m40C +21.455           +21.960           +0.045           +0.029
   capture slow_1p08V_125C +19.215           +19.253           +0.093           +0.193
   capture typ_1p20V_25C   +20.779           +21.494           +0.067           +0.099
   capture fast_1p32V_m40C +21.455           +21.960           +0.045           +0.029
   ======= =============== ================= ================= ================ ================

One endpoint misses: the root gate's enable register, from cmd_builder's entry_reset[5], by 38 ps at
the slow corner. The layout's own timer read +0.010 ns for core_clk at the end of the flow. The path
runs from the command engine through an inv_1 that repair left driving 168 fF (1.06 ns of slew) and a
nor4_1 with 1.08 ns of slew, to the enable register, which now stands in the clock entry region on
the north edge. The worst hold is crossbar write data into bank 6 (+0.029 ns, fast). Recovery and
removal meet everywhere, the worst by +0.129 ns.

The mutant check drew anew from the changed RTL and caught 24 of 30 over all modules (26 needed);
control logic passes. The survivors are 0, 10, 16, 19 and 27 as before, and 7: a pcie soft reset that
never asserts the pcie domain's reset (rtl/clock_reset.v, line 126). Since the receive side no longer
takes that reset and drops a TLP cut by the core half's reset on its own, only the TLPs that wait
whole in the bridge show the difference, and the locked bench sends none at a pcie soft reset. The
directed test now has that case: it passes on the RTL (directed-3) and fails on a copy with survivor
7 applied (directed-4). It is not part of the sign-off bench, which is locked for this release.

The other checks of signoff-11 pass: design, size, structure, placement, antenna, crossings,
equivalence, parasitics, electrical, bench, corners, grid, coverage (lines 98.3%, branches 97.0%),
exceptions, clocks, constrained, sdc, rtl, gatesim, power, macros, IR (VDD 0.231%, VSS 0.147% at
full load), LVS (28 of 28), DRC and routing. The record check wrote route-13's 22 figures into
runs/signoff.csv. The bench runs took 134 s in the bench check against 53 s in signoff-10, on a
machine that ran other jobs beside it. The verdict is SIGNOFF FAIL (26 checks pass, slack fails,
mutants open). The steps of make signoff after it ran in the same clone (section Own checks of the
README).

What each change gained and cost
--------------------------------

.. list-table:: Changes in the order they were made
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Gain and cost
   * - Crossing entries load on every edge of their own gate, without reset
     - 73,157 to 62,370 cells at placement (rtl-1)
   * - Receive ring: a gate per byte lane
     - 62,370 to 57,231 placed (rtl-1); the receive unit's power rose by 1.9 mW at full load and 2.6 mW at half load (section Power)
   * - Landing slots, transmit header and pending word without enable
     - 57,231 to 56,224 placed (rtl-1)
   * - Crossing pointers without their final enable
     - no gain (56,416 placed), kept as written
   * - Landing slots and header words without reset
     - 56,224 to 56,412 placed: taking resets off is about neutral, since the reset trees lost 1,360 buffers and the tie net gained 1,293 (rtl-1)
   * - Outbound crossing at 32 words
     - 3,090 cells fewer, but full load missed 90 MB/s at four bench seeds (rtl-depth-1); not kept (design review, row S3)
   * - Own gates for the CDB words, data-out pair, mailbox results, executor header and write words
     - 55,672 to 54,518 placed, core_clk setup at placement from -0.04 to +0.54 ns (gate-1)
   * - Scan enable and reset trees
     - 5,603 repair buffers replaced by 3,932 tree cells, with no setup repair on them (route-11, route-13)
   * - Tie clusters
     - 1,284 repair buffers on the one tie net replaced by 1,210 tie cells: 64,210 to 61,970 placed (route-11, route-12)
   * - Clock entry regions and unit gates among their registers
     - idle 14.6% to 11.5% on release 1.0.1's RTL (clk-f); gated core_clk buffers add 0.47 mW at full load
   * - Unit gate copies
     - core_clk skew 0.349 ns (clk-f), but the routed equivalence check ended without a verdict; reverted (clk-g: 0.457 ns)

After route-13: the receive ring's staging register (route-14)
---------------------------------------------------------------

The ring's flops took every incoming byte on their data pins, which cost 1.9 mW at full load. The
ring now gathers each word in a staging register and writes it whole one cycle later, in four groups
of 18 words behind AND gates, and the landing slots and the transmit header take their write data
through AND gates that are open only in their write cycles (commits c6772a7, dc2077f, 1e9dfa6 and
602c115, measured on their own layouts as pwr-1 and pwr-2). route-14 is route-13 with these changes,
laid out from clean stage runs (commit 7cddbe3, whose design files are those of 56217ae). It has had
no sign-off run.

.. table:: route-13 against route-14

   ========================================== ========= =========
   figure                                     route-13  route-14
   ========================================== ========= =========
   placed standard cells                      61,797    61,364
   repair buffers (none on the trees)         9,324     9,081
   hold buffers                               3,882     3,577
   idle standard-cell power, mW               2.141     2.254
   half-load standard-cell power, mW          10.854    7.840
   full-load standard-cell power, mW          18.863    16.692
   idle share of full load                    11.4%     13.5%
   half-load core share of full load          57.5%     47.1%
   core_clk tree skew, slow corner, ns        0.460     0.506
   core_clk setup at the flow's end, ns       +0.010    +0.000
   ========================================== ========= =========

Full-load power now meets its target, and the idle share misses, since full load fell and idle did
not. core_clk skew moved from 0.460 to 0.506 ns with the same tree scripts, over the specification's
0.5 ns, so the clock-tree check fails on route-14.

After route-14: the tree balance, the watch gates and the ECO stage (route-15, route-16)
----------------------------------------------------------------------------------------

route-15 lays out commit e22913e, route-14's RTL with the core clock tree balanced at every level
(runs/core_clk_skew.rst). route-16 adds the watch gates of the crossings that the core writes (commit
75daa80, from the list below) and the ECO stage on the extracted routed chip. Both are clean stage
runs at 8 threads.

.. table:: route-14, route-15 and route-16 (flow figures; power at the typical corner)

   ============================================ ============== ============== ==============
   figure                                       route-14       route-15       route-16
   ============================================ ============== ============== ==============
   synthesized cells, flops                     42,674, 14,880 42,674, 14,880 42,414, 14,888
   placed standard cells                        61,364         59,179         59,337
   repair buffers                               9,081          not counted    8,903
   core_clk tree skew, slow, extracted (ns)     0.506          0.279          0.320
   idle standard-cell power (mW)                2.254          2.014          1.739
   half-load standard-cell power (mW)           7.840          7.157          7.132
   full-load standard-cell power (mW)           16.692         15.403         15.753
   idle share of full load                      13.5%          13.1%          11.0%
   core_clk setup, final extraction (ns)        +0.000         -0.370         +0.000 (spi_miso)
   ============================================ ============== ============== ==============

What each change gained and cost:

- The tree balance (route-14 to route-15) took core_clk skew from 0.506 to 0.279 ns (tree-15), 2,185
  placed cells out (fewer hold buffers) and 1.3 mW off full load, most of it clock power. Idle
  power fell by 0.24 mW, but its share stayed at 13.1% (power-15). It cost setup on the extracted
  chip: global route read +0.090 ns and the final extraction -0.370 ns on an and-or cell that drives
  660 um of wire, which the first ECO stage mended with 8 resized cells (eco-1).
- The watch gates (route-15 to route-16) took idle power from 2.014 to 1.739 mW, 0.275 mW, and the
  idle share to 11.0% (power-16). The usb and pcie sides of the six crossings that the core writes
  had watched for words on every edge; their synchronizers and data flags now stand behind one gate
  in each domain. Full load rose by 0.35 mW on the new layout; half load fell by 0.03 mW.
- The ECO stage (route-16) found sign-off 86 ps worse than the flow on five bank 0 read data paths
  (st-16: -0.036 ns in sign-off at +0.053 ns in the flow), from a clock tree that sign-off reads about
  0.2 ns slower and a buf_1 on 120 fF of wire. Sign-off takes the extraction rules' capacitance times
  1.12 at the slow corner. The stage's repair stopped at spi_miso, which no cell change can move,
  and a setting of the repair's own price of area per period changed nothing, so it was taken out
  again. Putting the path cells one size up where that gains slack moved eight buf_1 to buf_2, and a
  slew and load repair with 30% and 20% in hand mended a memory read enable at 0.671 ns against
  0.595 in sign-off. The sign-off timing groups then passed: func setup +0.097 ns (slow), hold
  +0.048 ns (fast) (st-16c).
- One fix of the flow came with route-16: a tie cluster whose loads had moved at placement got the
  same names for its moves at the clock-tree stage, which stopped the stage (commit 8ed198b).

Registers that run at idle
--------------------------

clk-f listed the sinks of the three ungated branches (on release 1.0.1's RTL) that need not run at
idle, with the enable that could gate each and the saving at clk-f's idle clock-pin power per sink
(4.9 uW core, 2.0 uW usb, 4.1 uW pcie). The second row is gated from route-16 on (watch gates,
0.275 mW in power-16 with the trunk buffers that went with them); the others are not:

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Registers
     - Enable that could gate them
     - Saving, mW
   * - reset and running-flag synchronizers (14 core_clk, 16 usb_clk, 12 pcie_clk)
     - output still in reset
     - 0.17
   * - usb and pcie side write-pointer synchronizers and data flags of the crossings that the core
       writes (49 usb_clk, 15 pcie_clk)
     - a synchronized copy of root_enable, held about three cycles
     - 0.14
   * - landing buffer pointers and count (14 usb_clk)
     - write_valid or read_fire
     - 0.025
   * - tlp_receive framing and credit state (7 pcie_clk)
     - a byte, a drain, a credit or pcie_up low
     - 0.025
   * - SPI sclk and mosi synchronizers (4)
     - a frame in progress or a cs_n edge
     - 0.02
   * - unit enables and root_enable (5)
     - core_wake or root_enable, on the tight root-enable path
     - 0.02

The port registers (by the specification) and the FIFO registers that watch for a new word cannot be
gated. Together the list is worth about 0.4 mW, which would bring route-14's idle share to about 11%.

The release layout and its sign-off run (signoff-12)
----------------------------------------------------

make-signoff-5 is a clean `make signoff SIGNOFF_RECORD=--record` of commit b314d6f in a fresh clone
on an empty build folder. Its layout equals route-16's byte for byte, and signoff-12 is its whole
sign-off run with --record (94 minutes). Worst slack by mode and corner, ns, beside signoff-11:

.. table:: Worst slack in sign-off, ns

   ======= =============== ================= ================= ================ ================
   mode    corner          setup signoff-11  setup signoff-12  hold signoff-11  hold signoff-12
   ======= =============== ================= ================= ================ ================
   func    slow_1p08V_125C -0.038            +0.097            +0.193           +0.154
   func    typ_1p20V_25C   +1.889            +1.953            +0.099           +0.119
   func    fast_1p32V_m40C +2.769            +2.529            +0.029           +0.048
   shift   slow_1p08V_125C +19.253           +19.277           +0.193           +0.154
   shift   fast_1p32V_m40C +21.960           +21.751           +0.029           +0.048
   ======= =============== ================= ================= ================ ================

The shift figures are from st-16c on the same layout; signoff-12's slack check passes all 51 items
in all three modes. signoff-12 gives SIGNOFF OPEN with 27 checks passing: DRC, LVS 28 of 28, routing,
antenna, IR (VDD 0.163%, VSS 0.108%), coverage (lines 98.3%, branches 97.1%), the bench (90.9 MB/s,
4 cycles to status) and gate-level runs pass. The mutant check drew anew from the changed RTL and
caught 23 of 30 over all modules (26 needed), control logic 18 of 20 with one equivalent. The
survivors are 0, 7 and 10 as before, 14 and 24 in the new watch gates, and 17 and 20, new draws in
the tag table and the transmit word count (signoff/pending gives each cause). A directed test
written from the specification's watch-gate rules, watch_gate, passes on the RTL and fails on copies
with survivor 14 or 24 applied (directed-5 to directed-7); the sign-off bench is locked and does not
run it.

What failed or was not checked
------------------------------

- On route-13, full-load power missed its target by 1.36 mW, with the receive ring's data pins the
  largest cause; route-14 meets it and misses the idle share instead. Skew misses on both, with no
  single branch at fault.
- The root-enable path of the root gate missed setup by 38 ps at the slow corner in signoff-11 (see
  above), where the layout's own timer read +0.010 ns; the ECO stage mends such gaps from route-16 on.
- The mutant check misses on the release layout with 23 of 30 (signoff-12). The causes given for
  survivors 17 and 20 come from a reading of the RTL; no run checked them.
- The other registers that run at idle (the table above, less the second row) are not gated.
- The skew and power figures of the changes made on release 1.0.1's RTL (clk-f, clk-g) are not the
  same as on route-13's RTL, whose figures stand in the tables.
- The power figures rest on the RTL bench's activity and the SRAM Liberty model, as in release 1.0.1.
