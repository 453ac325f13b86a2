Scan enable and reset trees in place of repair buffers
=====================================================

route-10 carried 16,806 repair buffers, 5,603 of them on scan_en and the seven domain resets
(breakdown-1 in the record of where route-10's repair buffers go). This record traces why setup
repair touched scan_en, which every timed mode holds constant, and replaces the repair buffers on
those nets by designed trees (specification, section Scan enable and reset trees). All runs used
route-10's RTL and synthesized netlist (the same synth.v) and four threads.

=========== ===================================================================================
Run         What it did
=========== ===================================================================================
trace-1     route-10's clock-tree stage again from its place.odb, with the scan_en and reset trees
            listed before and after setup repair and report_constant and report_checks through them
trace-2     the same with repair_timing -skip_buffer_removal
dist-1      make place, make cts: the check stopped at a reset_sync register behind a repair buffer
            (a fault of the check, mended)
dist-2      make place cts: the clock-tree stage stopped in the check, slew at a load
dist-3      the same after the trees followed moved loads: stopped again, slew at a load
dist-4      make place cts global_route with cell sizing in the clock-tree stage: passed
dist-5      the same on the final scripts (port registers found through hold buffers too); the
            layout equals dist-4's. 43 s placement, 4 min 11 s clock tree, 2 min 8 s global route
check-1     the check alone on dist-5's global route with the reset slew bounds tightened tenfold
check-2     the same with the bounds restored
=========== ===================================================================================

Why setup repair touched scan_en
--------------------------------

In route-10 the 240 setup-repair buffers on scan_en are named rebuffer and first appear in cts.def
(239) and place.def (1). trace-1 repeats the clock-tree stage. Before setup repair, the scenes are
func_slow and func_fast and the scan_en pad's output is constant, so no path runs through the tree:

::

    trace before: scan_en 2918 buffers
    p2c 0                                    (report_constant u_pad_scan_en/p2c)
    [WARNING STA-9771] report_checks: no timed path runs by -from, -through and -to.
    No paths found.                          (func_slow and func_fast, through the pad and a tree buffer)

The repair's buffering rows then take buffers out all over the design and buffer nets anew,
scan_en's tree among them, though no path that it repairs runs there:

::

       2b |    2145 |    4357 |     1845 | ... |   -0.228 | ... | u_core/u_uas_unit/out_of_range$_DFFE_PN0P_/D
       4b |    2764 |    5420 |     2083 | ... |    0.173 | ... | u_core/u_tlp_unit/u_queue_memory/sq_read_q$_DFF_PN0_/RESET_B
    trace after: scan_en 2808 buffers, 239 new, 349 gone

These are route-10's 239. With -skip_buffer_removal (trace-2) the same repair leaves scan_en's tree
as it is (``trace after: scan_en 2918 buffers, 0 new, 0 gone``). So the cause is buffer removal in
setup repair's buffering rows, which works on every net, timed or not: it removed 349 buffers from
the constant scan_en tree and rebuffered the nets it had left over their slew and load limits, under
the name rebuffer. No scene and no path asked for it.

The resets are timed (recovery and removal in func mode), and setup repair did work on them for real
paths. Before it, func_slow had recovery misses in group asynchronous of -0.06 ns at
u_tlp_unit/u_queue_memory/sq_read_q/RESET_B (datapath reset) and -0.53 ns at
u_spi_slave/miso_enable_q/RESET_B (core reset, a port register on the clock pad's net). Row 4b's
worst endpoint is that RESET_B pin. The repair added 2, 5 and 3 rebuffer cells on the datapath,
pcie_core and usb_core trees and removed 33 to 170 buffers from each of the seven. The same
removal touched test_mode, also constant: 11 of the 48 repair buffers on its net come from setup
repair in dist-5.

The trees and their check
-------------------------

The specification describes the trees and derives their bounds. Each stage from placement on writes
the trees' figures into STAGE.distribution and stops if a bound is missed. The check failed in the
flow twice before it passed, each time on a real fault of the trees:

- dist-2: ``distribution check: reset_tree_core slew at a load 1.029 over 0.625 ns``. The clock-tree
  stage puts the SPI, interrupt and USB port registers beside their pads after the trees are built,
  and their leaf nets stretched. The stage now feeds every load that left its net's reach through
  repeaters (116 cells in dist-5).
- dist-3: ``reset_tree_datapath slew at a load 0.632 over 0.625 ns``, on the heavier wire estimate of
  the clock-tree stage. That stage now sizes tree cells one step up where a pin is over 0.4 ns
  (dist-4 and dist-5 pass).
- check-1, on a good layout with a tightened bound: ``distribution check: reset_tree_core slew at a
  load 0.304 over 0.062 ns; reset_tree_credit slew at a load 0.275 over 0.075 ns; ...``, exit 1.
  check-2 with the bounds restored: ``distribution check passed``.

In dist-5 the check finds no cell but the trees' own on any tree net at placement, clock tree and
global route, and every net holds at most eight loads. The repair-buffer report finds no repair
buffer on a net that a tree cell drives. The trees hold 4,799 cells at global route: 2,463 for
scan_en and 2,336 for the resets (4,241 sg13g2_buf_2, 360 buf_1, 160 buf_4, 31 buf_8, 5 buf_16,
2 inv_1), 9 to 18 cells deep from source to load. 4,501 of them stand at cluster centres, 139 are
repeaters on long links, 30 on trunks, 13 roots and 116 follow moved loads.

Before and after, at global route
---------------------------------

route-10's repair buffers at global route are those of its final layout (16,806), so the columns
compare the same stage. The scripts report the tree cells as a class of their own, not as repair
buffers (make repair-buffers REPAIR_STAGE=global_route).

=================================================== =============== ===============
Figure                                              route-10        dist-5
=================================================== =============== ===============
repair buffers                                      16,806          11,760
 high fanout                                        8,929           3,898
 short nets, fewer loads                            3,055           3,208
 setup repair                                       2,280           2,016
 long wires                                         1,879           1,868
 memory outputs                                     602             704
 scan input ports                                   61              66
repair buffers on scan_en and the reset trees       5,603           0
designed tree cells                                 0               4,799
hold buffers                                        3,193           4,070
cells, global route after repair                    81,522          82,027
cell area, um2                                      1,632,882       1,641,689
placement: setup core_clk / pcie_clk / usb_clk      +0.53 / 2.35    +0.47 / 2.16
                                                    / 1.31          / 1.31
clock tree func_slow setup core / pcie / usb        +0.21 / 0.00    +0.24 / 0.00
                                                    / 0.00          / 0.00
clock tree func_fast hold core; shift_fast hold     +0.10; -0.21    +0.01; -0.20
global route func_slow setup core / pcie / usb      +0.27 / +0.32   +0.15 / +0.31
                                                    / +0.31         / +0.31
global route func_slow hold core                    +0.22           -0.02
global route func_fast hold core; shift_fast hold   +0.10; +0.10    -0.22; -0.22
global route overflow                               none            one gcell edge (GRT-9014)
=================================================== =============== ===============

Slacks are the worst per scene and clock in ns, from the stages' .figures and .scenes files.

What failed or was not run
--------------------------

- Repair buffers stay above the target of 10,000: 11,760 at global route. The rest is mostly high
  fanout on logic nets of the TLP unit and USB FIFO port and short nets of 8 to 31 loads.
- Global route ends with one endpoint under hold in func_fast and shift_fast (-0.22 ns), a scan
  chain hop in the crossbar (write_data_q[5][25] to [5][31]) behind a clock leaf buffer of 0.44 ns
  at the fast corner, and -0.02 ns at the slow corner; global route leaves one gcell edge over.
  Detailed routing, extraction and sign-off were therefore not run, and the trees were not checked
  on routed or extracted wires.
- Hold buffers rose by 877, 467 of them in the clock-tree stage and 410 at global route; not traced.
- The router warns that 74 nets ahead of reset pins could be flipped by switching neighbours
  (RSZ-9971, for example reset_tree_core_3_0_0_3_net). The trees are dont_touch, so repair does not
  act on this, and no limit of the project asks for it.
- The bounds rest on Liberty figures, launch delays and the clock insertion spreads of route-10 and
  tree-7, typed into the check. They were not measured again on this layout's extracted clock tree.
