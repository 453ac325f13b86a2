Tie clusters on the constant nets
=================================

The release 1.1 RTL took the reset off 7,360 storage flops. The kit has no flop without a reset
pin, so synthesis ties those RESET_B pins high, and it writes one sg13g2_tiehi for all of them and
one sg13g2_tielo for the memories' unused inputs. In tie-0 the placer's design repair had put 1,311
buffers behind the tiehi and 454 behind the tielo at global placement, and 1,296 of them were still
there at global route. Its own tie repair then gave each memory pin a tie cell of its own (1,696
cells). The placement stage now splits both nets into clusters of eight loads, each with its own
tie cell (specification, section Scan enable and reset trees). All runs used the same synthesized
netlist and floorplan, at four threads.

=========== ===================================================================================
Run         What it did
=========== ===================================================================================
tie-0       make place, make cts global_route on be83ec9: global route stopped in the tree check
            on reset_tree_usb_core. The global route stage was run again with the check's error
            caught, only to write the DEF for the figures. 49 s to placement (synthesis and
            floorplan included), 4 min 17 s clock tree and global route, 1 min 34 s the rerun
tie-1       make place with the tie clusters: stopped by the tie check
tie-2       the same with tie cells that follow moved loads, then make cts global_route: global
            route stopped in the same tree check as tie-0, and was run again the same way. 39 s
            placement, 4 min 34 s clock tree and global route, 1 min 52 s the rerun
tie-check-1 the check alone on tie-2's place.odb with the tie bound tightened to 20 um
tie-check-2 the same with the bound of 100 um restored
=========== ===================================================================================

The check
---------

tie-1 stopped on a real fault: ``distribution check: tie_cluster_hi has 1 loads farther than
100.0 um from their tie cell, such as {u_core\/u_tlp_unit\/u_outbound_fifo\/g_entry\[16\].word_q\[3\]$_DFF_P_}``
(195.1 um). Global placement leaves some cells over the macros, and legalization moves them up to
213 um. The clusters are built on the global placement, so the placement stage now runs
follow_tie_clusters after legalization. It gave 10 moved loads a tie cell of their own in tie-2,
and the clock-tree stage gave one more.

tie-check-1 failed as it should (``tie_cluster_lo has 1190 loads farther than 20.0 um from their
tie cell, ...; tie_cluster_hi has 3427 loads farther than 20.0 um ...``, exit 1), and tie-check-2
passed (``distribution check passed``).

Before and after
----------------

=================================================== =============== ===============
Figure                                              tie-0           tie-2
=================================================== =============== ===============
cells after placement (place.figures)               55,672          53,891
cells at global route after repair                  64,210          61,970
repair buffers at global route                      10,400          9,083
 short net, weak driver                             2,925           2,885
 high fanout                                        2,222           2,291
 setup repair                                       1,836           1,775
 long wire                                          1,371           1,401
 constant net (tie cell)                            1,296           0
 memory outputs                                     688             669
 scan port buffers                                  62              62
tie cells at global route                           1,710           1,226
 of them tie clusters                               0               1,214
hold buffers at global route                        3,779           3,346
cell area at global route, um2                      1,517,357       1,499,034
gcell edges into the 10% reserve after repair       352             70
global route func_slow setup core / pcie / usb      +0.22 / +0.25   +0.29 / +0.31
                                                    / +0.25         / +0.29
global route func_slow hold core                    +0.14           +0.21
global route func_fast hold core; shift_fast hold   +0.10; +0.10    +0.10; +0.10
=================================================== =============== ===============

Repair buffers are counted by make repair-buffers REPAIR_STAGE=global_route, and slacks are the worst
per scene and clock in ns, from global_route_repaired.scenes. In tie-2, 1,059 of the 1,214 cluster
nets hold eight loads and 247 reach memory pins. Design repair warns on 232 of them in every stage,
since its own rule gives every memory pin a tie cell of its own. Nothing in the kit asks for that,
and those nets stay as built because they are dont_touch.

What failed or was not run
--------------------------

- Global route stops in both tie-0 and tie-2 on the reset tree check: reset_tree_usb_core has a least
  fast delay of 0.327 ns (tie-0) and 0.310 ns (tie-2) against 0.359 ns. It comes with the release 1.1
  RTL, which left 145 loads on that tree (1,396 in dist-5), and is not a fault of the tie clusters.
  It is not mended here. global_route.odb is therefore not written, and detailed routing, extraction and
  sign-off were not run.
- make equivalence passed on tie-2's placed netlist (EQUIVALENT, exit 0, 26 s) and make check_floorplan
  passed. The scan swap ran once, in the floorplan stage that tie-0 and tie-2 share (14,840 flops and
  1,679 clock gates on scan_en). The scan shift simulation (make scan-shift on place.v, 169 s for
  tie-0 and 220 s for tie-2) shifts every chain without a mismatch in both runs, but fails both the
  same way: ``reset pins of chain flops not asserted by rst_n``. The bench watches the reset pins in
  groups of 256 chain flops, and six groups hold only flops whose reset is tied off, so the reset
  pulse never reaches them. The bench predates the release 1.1 RTL and is not changed here.
- The 100 um bound was not set from coupling that was measured on this layout.
