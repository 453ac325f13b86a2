# UAS-to-NVMe bridge chip

A bridge between a USB 3 device controller and a PCIe Gen1 x1 root-port link controller, built in
IHP SG13G2 with a 120 MHz core clock, eleven SRAMs and an 89-pad ring. The USB controller passes UAS
information units and data over a 32-bit synchronous FIFO bus, and the bridge is the NVMe host of the
SSD behind the PCIe link: its SRAMs are the host memory that the SSD reads and writes.

[![routed chip](doc/images/routed_small.png)](doc/images/routed.png)

The picture shows the routed chip of run route-20, with TopMetal2 straps of 5.0 um (full size in
doc/images/routed.png): the eight data banks in a column in the middle, the
SQ and PRP memories back to back in the south-east, the CQ memory along the north edge, and the pad
ring with USB on the west and south edges, PCIe on the east, and SPI, clock and test pins on the
north.

## Status

**The chip is not signed off.** route-20 is the layout of route-19's RTL with TopMetal2 straps
of 5.0 um, so that no power strap is wider than the 5.0 um above which the kit's rule TM2.bR asks
5.0 um of space over a run of more than 50 um (commit fbca8aa). Route-19 broke that rule once, in
the channel between banks 6 and 7, where sign-off's DRC did not show it; the own check `make
wide-line-spacing`, added to `make signoff`, fails on route-19's GDS with that space and passes on
route-20's (runs/top_metal_spacing.rst). The ECO stage now times the routed chip on an extraction
that equals sign-off's (flow/extract.tcl, run ext-1). route-20 is built by the clean `make signoff`
of commit de9a1f7 on an empty build folder (make-signoff-8), whose final DEF equals that of
route-20's first build byte for byte. Its sign-off run with --record (signoff-16) gives SIGNOFF
OPEN with every check passing but the mutant check, which stays open at 22 of 30 against 26. Of
the ten own checks nine pass; the release 1.1 idle target is missed by 0.1 point (12.1% against
12%). Both misses stand in signoff/pending. Release 1.1 (route-16, commit b314d6f) is the release
before (section Release 1.1). Run records are in [runs/](runs/).

Targets of the specification (route-20; commit of the figures de9a1f7):

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow_1p08V_125C with 5% OCV | func setup +0.270 ns at the slow corner (usb_data[8]; +0.319 ns on a register, a data mover clock gate's enable); worst hold +0.029 ns (fast, a crossbar write-data register into an SRAM data input); 51 of 51 slack items in the three modes | signoff-16 |
| Scan shift and capture | 20 MHz, 40% of the period at every port | met in both modes (slack 51 of 51) | signoff-16 |
| Standard cells | about 32,000 placed | 61,434 placed (44,291 synthesized, 15,595 flops); by kind in the specification, Where the size goes | route-20 |
| Outline | die at most 9,796,900 um2 | 3,130 um square (9,796,900 um2), as in release 1.0.1 | route-20 |
| Full-load throughput | at least 90 MB/s | 90.9 MB/s in the sign-off bench check on mixed READs and WRITEs of 1 to 8 blocks with an SSD latency of 0.3 to 3 us, all 16 tags busy 99.9% of the window | signoff-16 |
| Completion to status IU | at most 8 core cycles | 4 cycles | signoff-16 |
| Line and branch coverage | at least 90% | lines 98.0% (2,575 of 2,627), branches 97.0% (1,471 of 1,516) with the extra bench; 97.7% and 96.4% by the twelve runs of the sign-off bench alone | signoff-16 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | **missed**: 22 of 30 over all modules (survivors 0, 7, 10, 15, 17, 20, 24 and 27); control logic 17 of 20, passes. Causes in signoff/pending | signoff-16 |
| Flops behind clock gates | at least 90% | 98.5% (15,354 of 15,595) | make-signoff-8 |
| Static IR drop | at most 1.6% per rail at full load | VDD 0.142% (1.70 mV), VSS 0.120% (1.44 mV), fed at the four pads of each | signoff-16 |
| Static IR drop in scan shift | at most 2% per rail | VDD 1.14%, VSS 0.89% at 20 MHz with 0101 in every chain; highest shift clock inside 2% about 35.3 MHz | make-signoff-8 |
| DRC and LVS | the kit's decks, no waiver | DRC passes, no marker beyond the 1,182 bond-pad Pad.fR notes, which sign-off does not count; TopMetal2 wide-line spacing (TM2.bR), which sign-off's DRC does not report, passes by the own check; LVS 28 of 28 (279,765 instances, 62,268 nets); routing clean | signoff-16, make-signoff-8 |
| Idle standard-cell power | at most 15% of full load | 12.1% (1.768 of 14.635 mW, typical corner) | make-signoff-8 |
| Half-load core power | at most 60% of full load | 46.2% (6.830 of 14.776 mW; SRAM part an estimate) | make-signoff-8 |
| SRAMs enabled at idle | none | none of the eleven | make-signoff-8 |
| Clock skew inside a domain | at most 0.5 ns | slow corner, extracted: core_clk 0.290, usb_clk 0.153, pcie_clk 0.160 ns | make-signoff-8 |

Targets of release 1.1 (the job's own; measured by make release-targets and the scripts it reads):

| Figure | Release 1.0.1 (route-10) | Target | route-16, release 1.1 (b314d6f) | route-20 (de9a1f7) |
|---|---|---|---|---|
| Placed standard cells | 81,522 | at most 65,000 | 59,337 | 61,434, met |
| Repair buffers (slew, load, fanout, setup) | 16,806 | at most 10,000, none from setup repair on scan enable or a reset | 8,903; none on the trees | 8,563, none on the trees, met |
| Full-load standard-cell power, typical | 19.089 mW | at most 17.5 mW | 15.753 mW | 14.635 mW, met |
| Idle standard-cell power | 14.6% of full load | at most 12% | 11.0% (1.739 mW) | **12.1% (1.768 mW), missed** |
| core_clk tree skew, slow corner, extracted | 0.448 ns | at most 0.40 ns | 0.320 ns | 0.290 ns, met |

The figures of route-20 come from make-signoff-8 (runs/make-signoff-8.txt): its sign-off run
signoff-16 and its own steps, which took 100 minutes in all (layout 10, sign-off run 63,
own checks 28). make signoff fails on the sign-off step (the mutant check) and on the release
targets. The commits after de9a1f7 add the run records, the record of the figures, the pending row
of the release targets, the pictures, the specification's size tables and this README, and change
no RTL, constraint, test or layout script. The layout is built anew by the flow, whose ECO stage is
a scripted part of it, so no ECO patch or metal change of an earlier layout is kept.

Closed by route-20 (commits fbca8aa, d00f714, 4521e1d, 55741ed, de9a1f7):

- bridge_chip:drc:rule/TM2.bR: every TopMetal2 strap of the grid is 5.0 um wide, so the wide
  TopMetal2 lines are the 12.0 um ring lines, 5.0 um apart, and the pad feeds. `make
  wide-line-spacing` reads the final GDS and finds no space under 5.0 um beside a TopMetal2 line
  wider than 5.0 um over more than 50 um (make-signoff-8). It fails on route-19's GDS with the
  space of 4.78 um at (1355.16, 2251.39) (wide-line-1), which the kit's TopMetal2 table with its
  recommended rules passed (tm2-deck-1); `make ci` runs its seven cases with known answers.
- the ECO stage's parasitics: OpenROAD extracts the routed DEF with the kit's rules and a
  capacitance unit of 1.12 late and 0.88 early, which matched sign-off's parasitics net for net
  (ext-1); the router's own extraction, which the stage used before, reads wire resistance at a
  median of a fifth of sign-off's over all nets and half over those above 200 ohms. On that
  extraction the stage saw and repaired the one path that the new clock trees had left 0.0106 ns
  short in sign-off (route-20a, st-20a); sign-off's setup slack is now +0.270 ns.

Closed before: the usb soft reset cut of an aborted data-in phase (commit 05a9fb8; design review
row B7; runs/abort_reset_mend.rst), and the mends of six faults of release 1.1 (commit cf3477c;
design review rows B1 to B6 and C1 to C8; runs/fault_mends.rst): ABORT TASK behind a command
waiting for pages or for the data mover, ABORT TASK of a failed WRITE, READ data lost at a usb soft
reset, soft resets into pcie-domain logic that outlives them, INQUIRY page codes, and READ
CAPACITY(16).

Open:

- mutants: 22 of 30 over all modules (26 needed; signoff-16); the causes of the survivors are in
  signoff/pending. The directed tests that caught the earlier draw's watch-gate survivors probe
  the clock_reset signals, so they cannot join the sign-off bench; core_reset_tlp could, and was not
  added.
- the release 1.1 idle target: 12.1% against 12% on route-20 (11.9% on route-19 with the same RTL
  and placement); the 0.015 mW more at idle lie in the clock trees, which were built anew with the
  narrower straps (signoff/pending). No change aimed at idle power was made.
- the router's extraction still gives the flow's own figures (final.figures, eco_after), the SPEF
  that the own clock-tree and power checks read (final.spef), and the hand-off SPEF and timing
  views (tools/README.rst); they read long wires faster than sign-off.
- hold at the fast corner is +0.029 ns, into an SRAM data input.
- the cut of an aborted INQUIRY or READ CAPACITY phase whose word waits in the data mover at a usb
  soft reset is reached by no run: the nine INQUIRY words fit in the usb side's data-in queue. The
  READ rounds of abort_usb_reset drain slowly only over the last 100 words and at full rate again
  900 ns after the abort, and a round whose ABORT TASK IU was read less than 150 ns before the reset
  accepts a lost response (verification plan, Not covered).
- from the review of the earlier mends, not covered by a run: an aborted command's data-in phase cut
  by a usb soft reset after its tag was reused (C2), whether the spare can overtake a write-ready IU
  queued for the aborted WRITE (C3), and a usb soft reset that shortens a strobe on the bus (C5).
  The bridge counts a data-in end as on its way until the usb side has written everything handed
  over after it, so a usb soft reset can end a complete data-in phase with ABORTED COMMAND
  (interface specification, Clocks and resets).
- registers that still run at idle and could be gated (reset and running-flag synchronizers,
  landing pointers, framing and credit state, SPI synchronizers) are not gated.
- not checked: capture is timed with rst_n held high; no proof decided the survivors; the other
  kit rules that sign-off's DRC might not report were not searched for; no release run was made
  for route-18, route-19 or route-20, and no release was made from them.

## Power of the three workloads

From the bench's activity on route-20's routed netlist with extracted parasitics (make-signoff-8;
typical corner typ_1p20V_25C, mW). SRAM figures rest on the SRAM Liberty model alone and are
estimates. The parasitics are the router's own extraction (final.spef), which reads long wires
with less resistance than sign-off's. Release 1.1's figures are in the section Release 1.1 and in
runs/recovery_pass.rst.

| Workload | Internal | Switching | Leakage | Std cells | SRAM | Pads | Core | Ratio (limit) |
|---|---|---|---|---|---|---|---|---|
| idle | 1.201 | 0.404 | 0.163 | 1.768 | 0.004 | 17.289 | 1.772 | 12.1% of full-load std cells (15%; release 1.1 target 12%, missed) |
| half load | 4.374 | 2.204 | 0.164 | 6.741 | 0.089 | 40.505 | 6.830 | 46.2% of full-load core (60%) |
| full load | 9.412 | 5.059 | 0.164 | 14.635 | 0.141 | 72.292 | 14.776 | - |

## Release 1.1

Release 1.1 (route-16; full load 15.753 mW, idle 1.739 mW or 11.0%, half load 45.4%) keeps release 1.0.1's outline, ports and interface behaviour and recovers area and power
(targets in section Status; record in runs/recovery_pass.rst; review rows S1 to S5 in
doc/design_review.rst).

- Commit of the figures: b314d6f (route-16; RTL 75daa80), record commit e5671a6 (runs/signoff.csv
  from signoff-12). The commits after b314d6f add the directed test watch_gate, the pending row,
  records and documents, and change no RTL, constraint or layout script.
- make-signoff-5: `make signoff SIGNOFF_RECORD=--record` in a fresh clone of b314d6f on an empty
  build folder, started 01:27 UTC (layout 13 minutes, whole sign-off run 94, own checks 46): the
  final DEF equals route-16's byte for byte. signoff-12, its sign-off run with --record: SIGNOFF
  OPEN with 27 checks passing (slack 51 of 51, LVS 28 of 28, DRC and routing clean), the mutant check
  open with 23 of 30 over all modules and 18 of 20 in control logic (runs/signoff-12.txt). Own
  checks: all nine pass (scan shift, four-state reset, clock gating 98.4%, power, utilization, clock tree, release targets, scan-shift drop, directed); make-signoff-5 took 153 minutes in all. make signoff fails on the sign-off step for the mutant check.
- release-4: `signoff run signoff/bridge_chip.toml --release` on make-signoff-5's layout, in a fresh
  clone of e5671a6, 03:21 to 04:54 UTC beside make-signoff-5's own checks: SIGNOFF FAIL with 28 checks passing
  (record 24 of 24 against signoff-12's figures, slack 51 of 51, LVS 28 of 28, DRC and routing clean);
  the mutant check fails with the same 23 of 30 and the same survivors, as an open item does at a
  release (runs/release-4.txt).
- Miss: mutants, 23 of 30 caught over all modules against 26 (best of this release: 24 of 30 on
  route-13's RTL, signoff-11). Cause: the RTL change drew anew, and none of the seven survivors
  changes an output that the locked bench checks: survivors 14 and 24 change only when the watch
  clocks run, survivor 7 only TLPs that wait whole at a pcie soft reset, survivor 10 sends a TLP one
  cycle sooner, survivor 0 changes no output in any bench run (trace-diff-1), and 17 and 20 touch a
  flag and a count bit that, by a reading of the RTL, the bench never brings to an output
  (signoff/pending).
- A first clean make signoff, of cd34327, was stopped (make-signoff-5a): its mutant check stopped on
  the module run_hold, which the design description did not list yet (fixed in b314d6f).
- Hand-off views: `make views` builds them from the routed database (views-16 on route-16).

## Release 1.0.1

Release 1.0.1 is made from route-10b, route-10 rebuilt from scratch at commit 04f387d with a DEF
equal to route-10's, and **the chip is not signed off**: the release run fails on the one target
that stays missed after four recorded attempts.

- Commit of the figures: 04f387d (route-10b; RTL 9717cb3); record commit 74269b4 (runs/signoff.csv
  from signoff-10). make-signoff-4 and release-3 ran at commit 5b65b1c, which adds make
  targets, bench rounds and documents to 04f387d and leaves the RTL, constraints and layout
  scripts as they were.
- signoff-10: the steps of `make signoff` with --record added to the whole run, in a fresh clone of
  04f387d (whole run 64 minutes, SIGNOFF OPEN, 27 checks pass; own checks 25 minutes, all pass).
- make-signoff-4: `make signoff` in a fresh clone of 5b65b1c on an empty build folder
  (148 minutes: layout 11, whole run 94, own checks 43): the 22 recorded figures equal
  signoff-10's; SIGNOFF OPEN with 28 checks passing (record 24 of 24, slack 51 of 51), mutants 25
  of 30 over all modules and 19 of 20 in control logic; all seven own checks pass, and make signoff
  fails on the sign-off step for the mutant check (runs/make-signoff-4.txt).
- release-3: `signoff run signoff/bridge_chip.toml --release` on make-signoff-4's layout, in a
  fresh clone of 5b65b1c (106 minutes, beside other runs): SIGNOFF FAIL with 28 checks passing
  (record 24 of 24 within 2% of signoff-10's, LVS 28 of 28, DRC and routing clean); the mutant
  check fails with the same 25 of 30 and the same survivors, as an open item does at a release
  (runs/release-3.txt).
- Miss: mutants, 25 of 30 caught over all modules against 26 (best: 26 of 30 on route-8's RTL, in
  mutants-1 and make-signoff-1). Cause: none of the five survivors changes an output that the
  specifications define in any bench run (trace-diff-1); survivor 27 changes power alone and
  survivor 10 answers a pcie_tx_clk cycle sooner (runs/survivor_tests.rst).
- Hand-off views: `make views` builds them from the routed database (views-4 on route-10b).
- Release 1.0 (release-2, commit 5d9b615, route-10) failed on the same check alone.

The twelve runs of the sign-off bench and the eight of its extra bench take about 2 minutes
together in the two-state build, against the 40 s guideline; make bench runs all 20 in both
simulators. The reset cases and the runs that cover them are in doc/verification.rst.

## RTL freeze

The RTL of release 1.0.1 was frozen at commit e0b6d7a. The outline was computed then from the placed
standard-cell area of run landing-2 (specification, section Floorplan and power grid): core area =
(1,437,669 um2 of macros + 1,459,781 um2 of placed cells) / 0.52 = 5,571,250 um2, 2,360.4 um square,
rounded to the site and row grid as 2,369.76 x 2,366.28 um; the pad ring's minimum (24 pads on the
west and south edges) is smaller. The die adds 60 um of core margin, the 180 um pads, the 70 um bond
pads and 70 um for the seal ring on each side: 3,130 um square, die_area_um2 = 9,796,900. Release 1.1
keeps that outline. Its RTL changes follow the reviewed specification change (design review, rows S1
to S5) and the run records, and each RTL commit names the row or record that calls for it. The RTL of
release 1.1 is frozen at commit 75daa80, the watch gates of the crossings that the core writes, which
ends those changes. The mends of six faults found after release 1.1 change rtl/ again, in the
commits merged up to cf3477c, the RTL of route-18, each after the specification's rule that it follows
(design review rows B1 to B6); the outline and the ports stay as they were. The mend of the usb soft
reset cut changes the data mover alone, at commit 05a9fb8, the RTL of route-19 (row B7).

## Own checks

Beside the sign-off command, short scripts cover what it does not measure. `make signoff` runs them
after the whole sign-off run; each is seen to fail on a bad input (run records). The results below
are those of make-signoff-8's own steps on route-20 (own-20, the same steps on route-20's first
build, gave the same results).

| Check | Target | Result on the routed chip | Run |
|---|---|---|---|
| `make scan-shift` | 0101 and 0011 flushes through all four chains, inout pads high-impedance, no reset | passes: 3,891, 3,891, 3,891 and 3,890 flops and 3 lockup latches in each chain, 8 functional input ports toggling | make-signoff-8 |
| `make reset-x-netlist` | no control output unknown after reset, four-state | passes: no unknown on 44 control outputs and enables | make-signoff-8 |
| `make clock-gating` | at least 90% of flops behind a gate | 98.5% (15,354 of 15,595) | make-signoff-8 |
| `make power` | idle 15%, half load 60%, no SRAM at idle | passes: idle 12.1%, half load 46.2%, no SRAM enabled | make-signoff-8 |
| `make utilization` | cells at most 70% of free rows, cells and macros at least 50% of the core | passes: 39.0% and 53.0% | make-signoff-8 |
| `make clock-tree` | skew at most 0.5 ns inside a domain, fanout 8, clock-pin slew 0.15 ns | passes: tree skew core_clk 0.290, usb_clk 0.153, pcie_clk 0.160 ns at the slow corner | make-signoff-8 |
| `make release-targets` | the release 1.1 targets (section Status) | **fails** on idle power, 12.1% against 12% (listed in signoff/pending); met: 61,434 placed cells, 8,563 repair buffers (none on the trees), full load 14.635 mW, core_clk skew 0.290 ns | make-signoff-8 |
| `make scan-power` | static drop at most 2% per rail in scan shift at 20 MHz | passes: VDD 1.14%, VSS 0.89% with 0101 (every flop toggles each cycle), 0.73% and 0.57% with 0011; highest shift clock inside 2% about 35.3 MHz (linear estimate) | make-signoff-8 |
| `make directed` | a core soft reset cuts a TLP in passage cleanly; a pcie soft reset drops the TLPs that wait whole; the watch clocks stay still at idle and each domain's copy of the root gate's enable is held three cycles | passes (core_reset_tlp and watch_gate) | make-signoff-8 |
| `make wide-line-spacing` | the kit's rule TM2.bR in the final GDS: 5.0 um of space beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um, which sign-off's DRC does not report | passes: no such space (on route-19's GDS it fails with one space of 4.78 um, wide-line-1); `make wide-line-spacing-selftest`, a landing check, runs seven small layouts with known answers | make-signoff-8 |

The chip is implemented flat, as one level, so no flat timing across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; top bridge_chip, core bridge_core |
| tb/ | self-checking testbench and reference model |
| tests/ | test inputs that the project writes: the list of bench runs (tests/cases); no test input is taken from elsewhere, so there is no tests/fixtures |
| doc/ | specification, interface specification, unit interfaces, integration notes, design review, verification plan, protocol models |
| model/ | Murphi models of the page protocol and of the lookup and completion pipelines |
| constraints/ | SDC of the functional, scan shift and scan capture modes, read by the layout stages and by sign-off |
| flow/ | layout stages (OpenROAD commands), GDS merge and fill, and the floorplan check |
| scripts/ | the own checks and the landing step runner |
| views/ | timing view and model of the kit's bond pad, which the kit ships without |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| signoff/ | sign-off configuration, the specification's locked limits, and the pending list |
| runs/ | table of runs and a record of each run that decided something |

## Building and testing

Required tools: the `signoff` command (the project's sign-off), Verilator, OpenROAD, KLayout, the
tools listed in tools/README.rst, and the IHP SG13G2 kit in `$PDK_ROOT`. Results go to `build/`.

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the sign-off function checks (lock, design, bench, coverage; the mutant check runs in `make
signoff`, since it takes about 25 minutes), synthesis and the layout
through detailed placement, the floorplan check, the equivalence check of the placed netlist and the
early sign-off of the placed layout, the reset check, the clock-gating share, the directed tests
and the wide-line spacing check's own cases, and holds each failure against signoff/pending.

    make signoff

builds the whole layout to GDS (the layout stages end with a setup ECO on the chip's extraction with the kit's rules), runs
the whole sign-off and then the own checks above; it fails on any miss, listed or not. `make signoff
SIGNOFF_RECORD=--record` also writes the run's figures to runs/signoff.csv. Other targets: `make bench`, `make synth`, `make floorplan`, `make place`,
`make check_floorplan`, `make picture`, `make cts`, `make global_route`, `make route`, `make finish`,
`make gds`, `make pictures`, `make bench-sim` (every bench run in the four-state simulator),
`make scan-power` (scan shift power and static drop), `make cell-breakdown` (registers and cells by
unit and storage item, into the specification), `make repair-buffers` (repair buffers by cause and
net), `make clock-power` (clock network power by domain and tree level, after `make power`), `make
clock-skew-branches` (the branches at both ends of a clock tree), `make directed` (the directed test
of soft resets against TLPs in passage and the directed test of the watch gates, also a landing check), `make release-targets` (the release
1.1 targets, after `make power` and `make clock-tree`) and `make model` (the protocol models, outside
CI).

    make views

writes the hand-off views of the finished chip into build/bridge_chip/views: `bridge_chip.gds` (seal
ring and fill, as signed off), `bridge_chip.lef` (outline, pad pins, obstructions),
`bridge_chip_func_CORNER.lib` (timing models of the functional mode at slow_1p08V_125C, typ_1p20V_25C
and fast_1p32V_m40C, each from its own corner's parasitics), `bridge_chip.v` and `bridge_chip_pg.v`
(the routed netlist without and with supply pins), `bridge_chip_CORNER.spef` (extraction with
coupling per corner) and `bridge_chip_func.sdc`, `bridge_chip_shift.sdc` and `bridge_chip_capture.sdc`
(the constraints of each mode as sign-off reads them). tools/README.rst names the tool that writes each.
