# UAS-to-NVMe bridge chip

A bridge between a USB 3 device controller and a PCIe Gen1 x1 root-port link controller, built in
IHP SG13G2 with a 120 MHz core clock, eleven SRAMs and an 89-pad ring. The USB controller passes UAS
information units and data over a 32-bit synchronous FIFO bus, and the bridge is the NVMe host of the
SSD behind the PCIe link: its SRAMs are the host memory that the SSD reads and writes.

[![routed chip](doc/images/routed_small.png)](doc/images/routed.png)

The picture shows the routed chip of run route-16, the layout of release 1.1 (full size in
doc/images/routed.png): the eight data banks in a column in the middle, the SQ and PRP memories back
to back in the south-east, the CQ memory along the north edge, and the pad ring with USB on the west
and south edges, PCIe on the east, and SPI, clock and test pins on the north.

## Status

**The chip is not signed off.** Release 1.1 is made from route-16 at commit b314d6f (RTL frozen at
75daa80) and keeps release 1.0.1's outline, ports and interface behaviour. Every release 1.1 target is
met on the release layout (second table below), and so is every target of the specification but the
mutant check, which stays open with the bench locked for this release: 23 of 30 caught against 26.
The clean `make signoff` of b314d6f on an empty build folder (make-signoff-5) rebuilt route-16 byte
for byte; its whole sign-off run with --record (signoff-12) gives SIGNOFF OPEN with 27 checks
passing, and all nine own checks pass on the release layout. The release run (release-4, `signoff run --release` on that layout) gives SIGNOFF FAIL with 28 checks passing, record 24 of 24 against signoff-12, and fails on the mutant check alone, as an open item does at a release. Release 1.0.1 (commit 5b65b1c) is the release before
(section Release 1.0.1). Run records are in [runs/](runs/), the recovery in runs/recovery_pass.rst.

Targets of the specification (release 1.1 layout, route-16; commit of the figures b314d6f):

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow_1p08V_125C with 5% OCV | func setup +0.097 ns at the slow corner (a crossbar read data register, on a memory read path), +1.953 typical, +2.529 fast; worst hold +0.048 ns (fast) | signoff-12 |
| Scan shift and capture | 20 MHz, 40% of the period at every port | setup +19.277 ns (slow), hold +0.048 ns (fast) in both modes | signoff-12 |
| Standard cells | about 32,000 placed | 59,337 placed (42,414 synthesized, 14,888 flops); by kind in the specification, Where the size goes | route-16 |
| Outline | die at most 9,796,900 um2 | 3,130 um square (9,796,900 um2), as in release 1.0.1 | route-16 |
| Full-load throughput | at least 90 MB/s | 90.9 MB/s in the sign-off bench check on mixed READs and WRITEs of 1 to 8 blocks with an SSD latency of 0.3 to 3 us, all 16 tags busy 99.9% of the window | signoff-12 |
| Completion to status IU | at most 8 core cycles | 4 cycles | signoff-12 |
| Line and branch coverage | at least 90% | lines 98.3% (2,456 of 2,499), branches 97.1% (1,424 of 1,467) | signoff-12 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | **missed**: 23 of 30 over all modules (survivors 0, 7, 10, 14, 17, 20, 24); control logic 18 of 20 (1 equivalent), passes. Survivors 14 and 24 are the new watch gates, which change no output; the directed tests catch 7, 14 and 24, but the sign-off bench is locked for this release (signoff/pending) | signoff-12 |
| Flops behind clock gates | at least 90% | 98.4% (14,647 of 14,888) | make-signoff-5 steps (own check) |
| Static IR drop | at most 1.6% per rail at full load | VDD 0.163% (1.96 mV), VSS 0.108% (1.30 mV), fed at the four pads of each | signoff-12 |
| Static IR drop in scan shift | at most 2% per rail | VDD 1.12% (13.45 mV), VSS 0.79% (9.46 mV) at 20 MHz with 0101 in every chain, 62.7 mW core; highest shift clock inside 2% about 35.7 MHz | make-signoff-5 steps (own check) |
| DRC and LVS | the kit's decks, no waiver | DRC passes, no marker beyond the 1,182 bond-pad Pad.fR notes, which sign-off does not count; LVS 28 of 28; routing clean | signoff-12 |
| Idle standard-cell power | at most 15% of full load | 11.0% (1.739 of 15.753 mW, typical corner) | make-signoff-5 steps (own check) |
| Half-load core power | at most 60% of full load | 45.4% (7.221 of 15.906 mW; SRAM part an estimate) | make-signoff-5 steps (own check) |
| SRAMs enabled at idle | none | none of the eleven | make-signoff-5 steps (own check) |
| Clock skew inside a domain | at most 0.5 ns | slow corner, extracted: core_clk 0.320, usb_clk 0.132, pcie_clk 0.175 ns | make-signoff-5 steps (own check) |

Targets of release 1.1 (the job's own; measured by make release-targets and the scripts it reads):

| Figure | Release 1.0.1 (route-10) | Target | route-13 (dfed69e) | route-16, release 1.1 (b314d6f) |
|---|---|---|---|---|
| Placed standard cells | 81,522 | at most 65,000 | 61,797 (breakdown-13) | 59,337, met (targets-16) |
| Repair buffers (slew, load, fanout, setup) | 16,806 | at most 10,000, none from setup repair on scan enable or a reset | 9,324; none on the trees (breakdown-13) | 8,903, met; none on the scan enable and reset trees, which the layout builds (targets-16) |
| Full-load standard-cell power, typical | 19.089 mW | at most 17.5 mW | 18.863 mW, missed (power-13) | 15.753 mW, met (power-16, make-signoff-5 steps) |
| Idle standard-cell power | 14.6% of full load | at most 12% | 11.4% (power-13) | 11.0% (1.739 mW), met (power-16, make-signoff-5 steps) |
| core_clk tree skew, slow corner, extracted | 0.448 ns | at most 0.40 ns | 0.460 ns, missed (tree-13) | 0.320 ns, met (tree-16, make-signoff-5 steps) |
| Flops behind gates, half load, SRAMs at idle, throughput, status latency, IR, scan-shift IR | as in 1.0.1 | still met | met (signoff-11) | met: gates 98.4%, half load 45.4%, no SRAM at idle, 90.9 MB/s, 4 cycles, IR 0.163% (signoff-12, make-signoff-5 steps); scan-shift IR 1.12% (make-signoff-5 steps) |

The figures of route-16 are those of the layout that the clean `make signoff` rebuilt: its final DEF
equals route-16's byte for byte (make-signoff-5).

Closed in release 1.1:

- the storage of every crossing, the receive ring, the landing slots and the transmit header loads
  on every edge of its own clock gate, without an enable and without a reset, and 14 own gates take
  the hold multiplexers off the last register groups that had one: 62,325 to 42,600 synthesized and
  81,522 to 61,797 placed cells (rtl-1, gate-1, route-13).
- scan enable and the seven domain resets are buffer trees that the layout builds from the placed
  loads, with bounds that the flow checks, and the constant nets are tie clusters: no repair buffer
  on them, 16,806 to 9,324 repair buffers. Setup repair had rebuilt the constant scan enable tree by
  buffer removal (trace-1, trace-2).
- the registers that run at idle stand in a region beside each clock entry, and each unit gate
  stands among its registers: idle 14.6% to 11.4% of full load (power-13).
- the review of the change found five faults (S1 to S5). S1, older than the change, let the rest of a
  TLP cut by a core soft reset execute as requests: the receive side now drops it, and a directed test
  (make directed) fails on release 1.0.1's RTL and passes now (directed-1, directed-2).
- the power check holds tie cell outputs constant; the timer's default activity on them had shown
  route-11 at 16.2% idle where its cells draw 13.1% (pwr-0).
- the receive ring gathers each word in a staging register and writes it whole, and the ring, the
  landing slots and the transmit header take their write data through AND gates that are open only
  when they are written: full load 18.863 to 16.692 mW (power-13, power-14).
- the core clock tree is balanced at every level on wires estimated from the kit's extraction rules:
  core_clk skew 0.506 to 0.279 ns and full load 16.692 to 15.403 mW (route-14 to route-15; tree-15,
  power-15; runs/core_clk_skew.rst).
- the usb and pcie sides of the six crossings that the core writes watch for words behind a gate
  that a synchronized copy of the root gate's enable opens: idle 2.014 to 1.739 mW, 13.1% to 11.0% of
  full load (power-15, power-16).
- setup closes in an ECO stage on the extracted routed chip (flow/eco.tcl), with a margin that covers
  the gap to sign-off's extraction: the sign-off timing groups went from -0.036 ns on five memory
  read paths and one slew miss (st-16) to passing (st-16c).

Open:

- mutants: 23 of 30 over all modules (26 needed; signoff-12); the bench is locked for this release.
  Survivors 14 and 24 (the new watch gates) and 7 are caught by the directed tests (directed-3,
  directed-4, directed-6, directed-7), which the sign-off bench does not run; the causes of 17 and
  20 are from a reading of the RTL only (signoff/pending).
- the flow's own extraction reads long wires and the clock tree faster than sign-off, which takes the
  extraction rules' capacitance times 1.12 at the slow corner: the ECO stage holds 0.15 ns in hand
  for it (st-16, st-16c). spi_miso has +0.000 ns in the flow's extraction, set by its pad (4 of its
  4.75 ns); sign-off lists it nowhere among its worst core_clk paths, all above +0.19 ns (signoff-12).
- registers that still run at idle and could be gated (reset and running-flag synchronizers,
  landing pointers, framing and credit state, SPI synchronizers; about 0.25 mW by clk-f's list in
  runs/recovery_pass.rst) are not gated; the idle target is met without them.
- not checked: capture is timed with rst_n held high; no proof decided the survivors; the read-ready
  window is swept for ABORT TASK only (runs/release_pass.rst, What was not checked). Release 1.0.1's
  commit 5b65b1c was not rebuilt this release.

## Power of the three workloads

From the bench's activity on route-16's routed netlist with extracted parasitics (the power step of
make-signoff-5, which gives power-16's figures; typical corner typ_1p20V_25C, mW). SRAM figures rest on the SRAM Liberty model alone and are
estimates. Earlier layouts' figures are in runs/recovery_pass.rst.

| Workload | Internal | Switching | Leakage | Std cells | SRAM | Pads | Core | Ratio (limit) |
|---|---|---|---|---|---|---|---|---|
| idle | 1.195 | 0.378 | 0.167 | 1.739 | 0.004 | 17.285 | 1.743 | 11.0% of full-load std cells (15%; release target 12%) |
| half load | 4.772 | 2.193 | 0.167 | 7.132 | 0.089 | 40.502 | 7.221 | 45.4% of full-load core (60%) |
| full load | 10.465 | 5.121 | 0.167 | 15.753 | 0.153 | 75.017 | 15.906 | - |

## Release 1.1

Release 1.1 keeps release 1.0.1's outline, ports and interface behaviour and recovers area and power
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

The bench runs take about 53 s in sign-off's bench check against the 40 s guideline; make bench runs
them in both simulators. The reset cases and the runs that cover them are in doc/verification.rst.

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
ends those changes; the commits after it change no file in rtl/.

## Own checks

Beside the sign-off command, short scripts cover what it does not measure. `make signoff` runs them
after the whole sign-off run; each is seen to fail on a bad input (run records). The results below
are those of the steps of make-signoff-5, in its clone of b314d6f on the release layout route-16
(03:15 UTC on, beside release-4), unless a row names another run.

| Check | Target | Result on the routed chip | Run |
|---|---|---|---|
| `make scan-shift` | 0101 and 0011 flushes through all four chains, inout pads high-impedance, no reset | passes: 3,714 flops and 3 lockup latches in each chain, 8 functional input ports toggling | make-signoff-5 steps |
| `make reset-x-netlist` | no control output unknown after reset, four-state | passes: no unknown on 44 control outputs and enables | make-signoff-5 steps |
| `make clock-gating` | at least 90% of flops behind a gate | 98.4% (14,647 of 14,888) | make-signoff-5 steps |
| `make power` | idle 15%, half load 60%, no SRAM at idle | passes: idle 11.0%, half load 45.4%, no SRAM enabled | make-signoff-5 steps |
| `make utilization` | cells at most 70% of free rows, cells and macros at least 50% of the core | passes: 37.2% and 51.7% | make-signoff-5 steps |
| `make clock-tree` | skew at most 0.5 ns inside a domain, fanout 8, clock-pin slew 0.15 ns | passes: tree skew core_clk 0.320, usb_clk 0.132, pcie_clk 0.175 ns at the slow corner | make-signoff-5 steps |
| `make release-targets` | the release 1.1 targets (section Status) | passes: 59,337 placed cells, 8,903 repair buffers (none on the trees), full load 15.753 mW, idle 11.0%, core_clk skew 0.320 ns | make-signoff-5 steps |
| `make scan-power` | static drop at most 2% per rail in scan shift at 20 MHz | passes: VDD 1.12%, VSS 0.79% with 0101 (every flop toggles each cycle), 0.71% and 0.49% with 0011; 55.7 mW of standard cells and 62.7 mW core in shift (typical); highest shift clock inside 2% about 35.7 MHz (linear estimate) | make-signoff-5 steps |
| `make directed` | a core soft reset cuts a TLP in passage cleanly; a pcie soft reset drops the TLPs that wait whole; the watch clocks stay still at idle and each domain's copy of the root gate's enable is held three cycles | passes: 233 inbound and 185 outbound core reset starts and the pcie soft reset case (core_reset_tlp, make-signoff-5 steps); watch_gate, added after b314d6f, passes (directed-5) and fails on copies with survivors 14 and 24 applied (directed-6, directed-7) | make-signoff-5 steps, directed-5 to directed-7 |
| `make equivalence-final` | routed netlist equal to the RTL with scan_en and test_mode at 0 | equivalent | equivalence-final-16 (route-16) |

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
early sign-off of the placed layout, the reset check, the clock-gating share and the directed tests,
and holds each failure against signoff/pending.

    make signoff

builds the whole layout to GDS (the layout stages end with a setup ECO on the extracted chip), runs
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
