# UAS-to-NVMe bridge chip

A bridge between a USB 3 device controller and a PCIe Gen1 x1 root-port link controller, built in
IHP SG13G2 with a 120 MHz core clock, eleven SRAMs and an 89-pad ring. The USB controller passes UAS
information units and data over a 32-bit synchronous FIFO bus, and the bridge is the NVMe host of the
SSD behind the PCIe link: its SRAMs are the host memory that the SSD reads and writes.

[![routed chip](doc/images/routed_small.png)](doc/images/routed.png)

The picture shows the routed chip of run route-10 (full size in doc/images/routed.png): the eight data
banks in a column in the middle, the SQ and PRP memories back to back in the south-east, the CQ memory
along the north edge, and the pad ring with USB on the west and south edges, PCIe on the east, and
SPI, clock and test pins on the north.

## Status

**The chip is not signed off.** The mutant check catches 25 of the 30 mutants drawn over all
modules, one short of its bar, after four recorded attempts (listed in
[signoff/pending](signoff/pending)); every other sign-off check and every own check passes. The
layout is route-10 (RTL 9717cb3), rebuilt from scratch at commit 04f387d as route-10b with a DEF
equal to route-10's. This pass put scan capture into sign-off as a third mode, gave the mutant
survivors a fourth attempt, made a missing flow stage stop the layout, and recorded where the repair
buffers and the clock power go. signoff-10, the whole run with --record on route-10b (64 minutes),
gave SIGNOFF OPEN (27 checks pass, mutants open), and the own checks after it all passed. A clean
`make signoff` of commit 5b65b1c (make-signoff-4) gave the same, and the release run release-3
failed on the mutant check alone (section Release 1.0.1). The figures below come from commit 04f387d unless a row names
another run; the record is in runs/signoff.csv. Run records are in [runs/](runs/), the latest in
runs/release_pass.rst.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow_1p08V_125C with 5% OCV | met in all three modes at every corner (51 of 51): worst setup +0.156 ns (spi_cs_n into its synchronizer, slow), worst hold +0.045 ns (configuration register into the SQ memory, fast) | signoff-10 |
| Scan shift and capture | 20 MHz, 40% of the period at every port | shift and capture: setup +19.686 ns (slow), hold +0.045 ns (fast), outputs +19.215 ns setup and +0.968 ns hold | signoff-10 |
| Standard cells | about 32,000 placed | 81,522 placed (62,325 synthesized, 14,838 flops; 62,298 as sign-off counts them); where they go is in the specification, Where the size goes, and the repair buffers by cause in runs/size_and_clock_power.rst | route-10, breakdown-1 |
| Outline | die at most 9,796,900 um2 | 3,130 um square (9,796,900 um2); cells and macros 54.9% of the core | route-10 |
| Full-load throughput | at least 90 MB/s | 90.9 MB/s in the sign-off bench check, all 16 tags busy 99.9% of the window | signoff-10 |
| Completion to status IU | at most 8 core cycles | 4 cycles, worst of every run | signoff-10 |
| Line and branch coverage | at least 90% | lines 98.2%, branches 96.6% | signoff-10 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | **missed**: 25 of 30 over all modules (survivors 0, 10, 16, 19, 27; four attempts recorded); control logic 19 of 20 passes (16 before the new rounds). Route-8's RTL passed with 26 of 30 (mutants-1, make-signoff-1) | make-signoff-4 |
| Flops behind clock gates | at least 90% | 97.9% (14,531 of 14,838) | signoff-10 (own check) |
| Static IR drop | at most 1.6% per rail at full load | VDD 0.202% (2.43 mV), VSS 0.145% (1.75 mV), fed at the four pads of each | signoff-10 |
| Static IR drop in scan shift | at most 2% per rail | VDD 1.20% (14.36 mV), VSS 0.86% (10.30 mV) at 20 MHz with 0101 in every chain, 68.3 mW core, 3.6 times full load; highest shift clock inside 2% about 33.4 MHz | scan-power-4, signoff-10 (own check) |
| DRC and LVS | the kit's decks, no waiver | DRC passes, no marker beyond the 1,182 bond-pad Pad.fR notes, which sign-off does not count; LVS 28 of 28 | signoff-10 |
| Idle standard-cell power | at most 15% of full load | 14.6% (2.783 of 19.089 mW, typical corner); 86.6% of it in three ungated clock branches (clock-power-1) | power-9, signoff-10 (own check) |
| Half-load core power | at most 60% of full load | 47.5% (9.147 of 19.242 mW; SRAM part an estimate) | power-9, signoff-10 (own check) |
| SRAMs enabled at idle | none | none of the eleven | power-9, signoff-10 (own check) |
| Clock skew inside a domain | at most 0.5 ns | slow corner, extracted: core_clk 0.448, usb_clk 0.261, pcie_clk 0.204 ns; core_clk's latest end is the crossbar's read data registers (skew-1) | tree-7, signoff-10 (own check) |

Closed in this pass:

- scan capture in sign-off: the specification's limits name a capture mode, whose constraints are a
  committed file (constraints, capture mode) read by the layout's hold repair and by sign-off. It
  passed at once on route-10 (timing-capture-1) and in the whole run signoff-10: slack 51 of 51 in
  func, shift and capture. The generator that wrote capture constraints from the shift ones and the
  capture probe are gone.
- the mutant survivors, fourth attempt: the check at patience 90 decided no survivor's proof (each
  proof still cut at 20 s of CPU time), so the setting was not kept (mutants-patience-1). Every
  chip output in every cycle of every bench run was compared with and without each survivor
  (trace-diff-1): survivors 0, 16, 19 and 27 change none, and survivor 10 sends each outbound TLP
  one pcie_tx_clk cycle sooner with the same bytes, which the specifications leave free. New rounds
  catch the control-logic survivors 97, 90 and 91 (control logic 16 to 19 of 20, make-signoff-4),
  and the interface specification says when an aborted tag entry is free again
  (runs/survivor_tests.rst).
- a missing scan stitching stage now stops placement (f11-1).
- where the repair buffers and the clock power go, and what sets the idle and skew margins, is
  recorded with no design change (runs/size_and_clock_power.rst): a third of the 16,806 repair
  buffers are on the scan enable and reset trees, and three ungated clock branches make 86.6% of
  idle power.

Open:

- mutants: 25 of 30 over all modules (signoff-8 to signoff-10, make-signoff-4; 26 needed). Four
  attempts are recorded (signoff/pending). None of the five survivors changes an output that the
  specifications define in any bench run. Best figure: 26 of 30 on route-8's RTL.
- a clean `make signoff` ends in SIGNOFF OPEN for the mutant check, and so fails; every own check in
  it passes.
- margins: the idle ratio is 0.4 points under its limit and core_clk's tree skew 52 ps under its.
  Their drivers are recorded, and no change was tried.
- the bench runs take about 53 s in sign-off's bench check against the 40 s guideline, and sign-off
  allows at most 12 runs, so new rounds sit at the end of existing runs.
- not checked: capture is timed with rst_n held high, so reset release in test mode is timed in no
  mode; no proof decided whether survivors 0, 16, 19, 27 and 105 can change an output under inputs
  that the bench does not apply; the read-ready window is swept for ABORT TASK only
  (runs/release_pass.rst, What was not checked).

## Power of the three workloads

From the bench's activity on route-10's routed netlist with extracted parasitics (run power-9, commit
b17216a, typical corner typ_1p20V_25C, mW). SRAM figures rest on the SRAM Liberty model alone and are
estimates. Breakdown by class and by unit in the integration notes, Power and IR drop.

| Workload | Internal | Switching | Leakage | Std cells | of these clock tree | SRAM | Pads | Core | Ratio (limit) |
|---|---|---|---|---|---|---|---|---|---|
| idle | 1.733 | 0.894 | 0.156 | 2.783 | 1.524 | 0.004 | 17.285 | 2.787 | 14.6% of full-load std cells (15%) |
| half load | 5.485 | 3.417 | 0.156 | 9.058 | 4.368 | 0.089 | 40.504 | 9.147 | 47.5% of full-load core (60%) |
| full load | 12.455 | 6.477 | 0.157 | 19.089 | 9.858 | 0.153 | 75.020 | 19.242 | - |
| scan shift, 20 MHz, 0101 | - | - | - | 61.46 | 12.33 | 6.80 | 40.88 | 68.26 | 3.6 times full-load core (scan-power-4) |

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

The bench runs take about 53 s in sign-off's bench check against the 40 s guideline; make bench runs
them in both simulators. The reset cases and the runs that cover them are in doc/verification.rst.

## RTL freeze

The RTL is frozen at commit e0b6d7a. The outline was computed then from the placed standard-cell area
of run landing-2 (specification, section Floorplan and power grid): core area = (1,437,669 um2 of
macros + 1,459,781 um2 of placed cells) / 0.52 = 5,571,250 um2, 2,360.4 um square, rounded to the
site and row grid as 2,369.76 x 2,366.28 um; the pad ring's minimum (24 pads on the west and south
edges) is smaller. The die adds 60 um of core margin, the 180 um pads, the 70 um bond pads and 70 um
for the seal ring on each side: 3,130 um square, die_area_um2 = 9,796,900. The layout of this pass is
built on that outline. Later RTL changes need a reason from a report, a review or a failing test.

## Own checks

Beside the sign-off command, short scripts cover what it does not measure. `make signoff` runs them
after the whole sign-off run; each is seen to fail on a bad input (run records). The results below
are those of the steps after signoff-10, on route-10b (25 minutes beside other runs), equal to those
after signoff-9 on route-10 and in make-signoff-4, and of make equivalence-final on route-10.

| Check | Target | Result on the routed chip | Run |
|---|---|---|---|
| `make scan-shift` | 0101 and 0011 flushes through all four chains, inout pads high-impedance, no reset | passes: 3,702/3,701/3,702/3,701 flops, 3 lockup latches each, 8 functional input ports toggling | signoff-10 steps |
| `make reset-x-netlist` | no control output unknown after reset, four-state | passes: no unknown on 44 control outputs and enables | signoff-10 steps |
| `make clock-gating` | at least 90% of flops behind a gate | 97.9% (14,531 of 14,838) | signoff-10 steps |
| `make power` | idle 15%, half load 60%, no SRAM at idle | passes: idle 14.6%; half load 47.5%; no SRAM enabled | power-9 |
| `make utilization` | cells at most 70% of free rows, cells and macros at least 50% of the core | passes: 41.6% and 54.9% | signoff-10 steps |
| `make clock-tree` | skew at most 0.5 ns inside a domain, fanout 8, clock-pin slew 0.15 ns | passes: tree skew core_clk 0.448, usb_clk 0.261, pcie_clk 0.204 ns at the slow corner; insertion at most 3.41, 2.19 and 2.14 ns | tree-7 |
| `make scan-power` | static drop at most 2% per rail in scan shift at 20 MHz | passes: VDD 1.20%, VSS 0.86% with 0101 (every flop toggles each cycle), 0.74% and 0.53% with 0011; highest shift clock inside 2% about 33.4 MHz (linear estimate) | scan-power-4 |
| `make equivalence-final` | routed netlist equal to the RTL with scan_en and test_mode at 0 | equivalent | equivalence-final-10 (route-10) |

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
early sign-off of the placed layout, the reset check and the clock-gating share, and holds each failure
against signoff/pending.

    make signoff

builds the whole layout to GDS, runs the whole sign-off and then the own checks above; it fails on any
miss, listed or not. Other targets: `make bench`, `make synth`, `make floorplan`, `make place`,
`make check_floorplan`, `make picture`, `make cts`, `make global_route`, `make route`, `make finish`,
`make gds`, `make pictures`, `make bench-sim` (every bench run in the four-state simulator),
`make scan-power` (scan shift power and static drop), `make cell-breakdown` (registers and cells by
unit and storage item, into the specification), `make repair-buffers` (repair buffers by cause and
net), `make clock-power` (clock network power by domain and tree level, after `make power`), `make
clock-skew-branches` (the branches at both ends of a clock tree) and `make model` (the protocol
models, outside CI).

    make views

writes the hand-off views of the finished chip into build/bridge_chip/views: `bridge_chip.gds` (seal
ring and fill, as signed off), `bridge_chip.lef` (outline, pad pins, obstructions),
`bridge_chip_func_CORNER.lib` (timing models of the functional mode at slow_1p08V_125C, typ_1p20V_25C
and fast_1p32V_m40C, each from its own corner's parasitics), `bridge_chip.v` and `bridge_chip_pg.v`
(the routed netlist without and with supply pins), `bridge_chip_CORNER.spef` (extraction with
coupling per corner) and `bridge_chip_func.sdc`, `bridge_chip_shift.sdc` and `bridge_chip_capture.sdc`
(the constraints of each mode as sign-off reads them). tools/README.rst names the tool that writes each.
