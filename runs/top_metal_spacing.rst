TopMetal2 wide-line spacing, and the ECO stage's parasitics
==========================================================

Runs tm2-deck-1, wide-line-1, wide-line-2, st-20a, ext-1, st-20, route-20, landing-checks-16,
make-signoff-8 and signoff-16. The kit's rule TM2.bR asks 5.0 um of space beside a TopMetal2 line
wider than 5.0 um where the two run side by side for more than 50 um. Route-19 broke it once, and
sign-off's DRC did not show it.

The space on route-19
---------------------

route-19's layout was rebuilt from commit acff564 (make layout, 8 threads, about 9 minutes). In the
channel between the fourth pair of data banks (banks 6 and 7, y 2,227.05 to 2,287.05 um) the power
grid's regular VDD strap on TopMetal2, 6.0 um wide, runs through the channel at y 2,253.78 to
2,259.78 um. The grid generator added a VSS strap of the same width in the channel, from x 947.16
to 1,763.16 um at y 2,243.00 to 2,249.00 um, to reach the channel's TopMetal1 stubs of that net,
and kept only the plain TopMetal2 spacing of 2.0 um: the two stood 4.78 um apart over 816 um. The
same generator added such straps in two other bank channels, 5.78 and 6.78 um from the regular
strap there.

- tm2-deck-1: the kit's DRC script with its TopMetal2 table alone and its recommended rules on
  (the default), on that GDS. It ran rule TM2.bR and reported no violation (109 s).
- wide-line-1: the new own check (``make wide-line-spacing``, scripts/wide_line_spacing.py) on the
  same GDS fails with the one space (6 s)::

    TM2.bR at (1355.16, 2251.39): space 4.78 um, wide run 818.93 um
    WIDE-LINE-SPACING FAIL: 1 space(s) under 5.0 um beside a TopMetal2 line wider than 5.0 um over more than 50.0 um in bridge_chip

  Its cases with known answers (``make wide-line-spacing-selftest``) pass: 6.0 um lines 4.78 um
  apart over 816 um (1 found), 6.0 um lines 5.0 um apart (0), 5.0 um lines 4.78 um apart (0), a
  6.0 um line beside a 2.0 um line 3.0 um apart (1), 6.0 um lines 4.0 um apart over 40 um (0) and
  over an overlap of 60 um (1), 12.0 um lines 5.0 um apart (0).

The mend
--------

Every TopMetal2 strap is now 5.0 um wide (commit fbca8aa), so that no strap is wider than the rule's
5.0 um; the wide TopMetal2 lines left are the 12.0 um ring lines, 5.0 um apart, and the pad feeds.
Signals route on Metal2 to Metal5 only, so placement did not move (the placed DEF's components equal
route-19's), but the clock trees did: the tree builder made 2,810 clock buffers in place of 2,806.

- wide-line-2: the check passes on that layout.
- st-20a: sign-off's timing checks alone (``--only timing``) on it, with the ECO stage as it was,
  failed one item by 0.0106 ns: setup at the slow corner from the usb data-out queue's write reset
  synchronizer to the core root gate's enable register, u_core/u_clock_reset/root_enable. The ECO
  stage had timed that path 0.354 ns clear, on the router's own extraction with 7% more derate on
  late data paths.

ext-1, the extractions compared on that layout's final DEF (signoff's parasitics of st-20a against
the router's extraction written as SPEF, and against OpenROAD's extraction with the kit's rules):

.. list-table::
   :header-rows: 1

   * - Pair
     - Nets
     - Resistance, sign-off over the other (10th, 50th, 90th percentile)
     - Capacitance, same
   * - sign-off / router, all nets
     - 62,163
     - 2.35, 5.15, 7.72
     - 0.83, 0.94, 1.00
   * - sign-off / router, nets above 200 ohms in the router's
     - 3,519
     - 1.43, 2.01, 2.80
     - 0.96, 0.99, 1.02
   * - sign-off / OpenROAD with the kit's rules
     - 62,163 (23,787 above 200 ohms)
     - 1.00, 1.00, 1.00
     - 1.00, 1.00, 1.00

Sign-off's capacitance is its unit of 1.12 pF at the slow corner times the same numbers. On the
failing path the buffer rebuffer15310 drives a net of 2,381 ohms in sign-off's extraction and
1,139 ohms in the router's. With sign-off's parasitics read into the router's timer, that path
had -0.0115 ns, against sign-off's -0.0106 ns.

The ECO stage now times the routed chip on flow/extract.tcl's parasitics (OpenROAD, the kit's
rules, a capacitance unit of 1.12 late and 0.88 early; commits 4521e1d, 55741ed, de9a1f7) without
the extra derate. Its worst setup slack on them was -0.042 ns; its repair resized 4 cells on the
3 endpoints under 0 and the slew and load repair added 38 buffers and resized 82 cells; 122 cells
changed and 218 nets were routed again. That layout is route-20.

- st-20: sign-off's timing checks alone on route-20: 51 of 51 items pass, setup +0.2696 ns, hold
  +0.0287 ns (7.4 minutes at 6 cores).
- make-signoff-8: the clean ``make signoff SIGNOFF_RECORD=--record`` of commit de9a1f7 in a
  fresh clone on an empty build folder built a final DEF equal to route-20's byte for byte. Its
  sign-off run is signoff-16 (runs/signoff-16.txt), its steps are in runs/make-signoff-8.txt.

Own checks on route-20
----------------------

own-20 (the own steps of make signoff on route-20's first build) and make-signoff-8's own steps:
nine of ten pass. The wide-line check passes. The release 1.1 idle target misses: idle standard-cell
power is 12.1% of full load (1.768 of 14.635 mW at the typical corner) against 12%, and the
specification's 15% is met. power-19b, the same power run on route-19 rebuilt, gave 1.753 of
14.673 mW (11.9%). With the same RTL and placement, idle rose 0.015 mW, all of it in the clock tree
class (0.800 against 0.785 mW), as the trees were built anew; no change aimed at idle power was
made. The static drop in scan shift is VDD 1.14% and VSS 0.89% (route-19: 1.18% and 0.85%), and
sign-off's full-load drop VDD 0.142% and VSS 0.120% (signoff-16; route-19: 0.150% and 0.110%).

Still open
----------

- The release 1.1 idle target (signoff/pending).

- The router's extraction still gives the final stage's figures (final.figures, final.scenes),
  the ECO stage's after-figures, the SPEF that the own clock-tree and power checks read
  (final.spef) and the hand-off SPEF and timing views. They read long wires faster than sign-off.
