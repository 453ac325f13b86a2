# UAS-to-NVMe bridge chip

A bridge between a USB 3 device controller and a PCIe Gen1 x1 root-port link controller, built in
IHP SG13G2 with a 120 MHz core clock, eleven SRAMs and an 89-pad ring. The USB controller passes UAS
information units and data over a 32-bit synchronous FIFO bus, and the bridge is the NVMe host of the
SSD behind the PCIe link: its SRAMs are the host memory that the SSD reads and writes.

[![routed chip](doc/images/routed_small.png)](doc/images/routed.png)

The picture shows the routed chip of run route-13 (full size in doc/images/routed.png): the eight data
banks in a column in the middle, the SQ and PRP memories back to back in the south-east, the CQ memory
along the north edge, and the pad ring with USB on the west and south edges, PCIe on the east, and
SPI, clock and test pins on the north.

## Status

**The chip is not signed off.** Release 1.0.1 is the last release (commit 5b65b1c, section Release
1.0.1). Release 1.1, which recovers area and power on the same outline, is in progress: its
specification change was reviewed (doc/design_review.rst, rows S1 to S5). route-13 (commit dfed69e)
went through the whole sign-off run with --record, signoff-11, which gives SIGNOFF FAIL: 26 checks
pass, slack fails by 38 ps on one endpoint, and the mutant check stays open. route-14 (commit
56217ae, the head's design) adds the receive ring's staging register and the data-pin isolation of
the landing slots and transmit header to route-13, and was laid out and measured for cells and
power, but has had no sign-off run yet. The figures below come from route-13 and signoff-11 unless a
row names another run. Run records are in [runs/](runs/), the recovery in runs/recovery_pass.rst.

Targets of the specification:

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow_1p08V_125C with 5% OCV | **missed** by 38 ps: 50 of 51 slack items pass; func setup -0.038 ns at the slow corner on one endpoint (cmd_builder entry_reset[5] to the root gate's enable register), +1.889 typical, +2.769 fast; worst hold +0.029 ns (crossbar write data into bank 6, fast) | signoff-11 |
| Scan shift and capture | 20 MHz, 40% of the period at every port | setup +19.253 ns (slow), hold +0.029 ns (fast) in both modes | signoff-11 |
| Standard cells | about 32,000 placed | 61,797 placed (42,600 synthesized, 14,840 flops); by kind in the specification, Where the size goes. route-14: 61,364 placed (42,674 synthesized, 14,880 flops) | route-13, route-14 |
| Outline | die at most 9,796,900 um2 | 3,130 um square (9,796,900 um2), as in release 1.0.1 | route-13 |
| Full-load throughput | at least 90 MB/s | 90.9 MB/s in the sign-off bench check, all 16 tags busy 99.9% of the window | signoff-11 |
| Completion to status IU | at most 8 core cycles | 4 cycles | signoff-11 |
| Line and branch coverage | at least 90% | lines 98.3%, branches 97.0% | signoff-11 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | **missed**: 24 of 30 over all modules (survivors 0, 7, 10, 16, 19, 27); control logic passes. Survivor 7 is new: the receive side no longer takes the pcie domain's reset, and the locked bench does not check TLPs that wait whole in the bridge at a pcie soft reset | signoff-11 |
| Flops behind clock gates | at least 90% | 97.9% (14,531 of 14,840) | signoff-11 (own check) |
| Static IR drop | at most 1.6% per rail at full load | VDD 0.231% (2.77 mV), VSS 0.147% (1.76 mV), fed at the four pads of each | signoff-11 |
| Static IR drop in scan shift | at most 2% per rail | VDD 1.16% (13.95 mV), VSS 0.80% (9.64 mV) at 20 MHz with 0101 in every chain, 65.6 mW core, 3.4 times full load; highest shift clock inside 2% about 34.5 MHz | signoff-11 (own check) |
| DRC and LVS | the kit's decks, no waiver | DRC passes, no marker beyond the 1,182 bond-pad Pad.fR notes, which sign-off does not count; LVS 28 of 28; routing clean | signoff-11 |
| Idle standard-cell power | at most 15% of full load | 13.5% (2.254 of 16.692 mW, typical corner) on route-14; 11.4% (2.141 of 18.863 mW) on route-13 | power-14, power-13 |
| Half-load core power | at most 60% of full load | 47.1% (7.929 of 16.845 mW; SRAM part an estimate) on route-14; 57.5% on route-13 | power-14, power-13 |
| SRAMs enabled at idle | none | none of the eleven | power-14, power-13 |
| Clock skew inside a domain | at most 0.5 ns | slow corner, extracted: core_clk 0.460, usb_clk 0.220, pcie_clk 0.215 ns on route-13; **missed** on route-14: core_clk 0.506 ns (usb_clk 0.221, pcie_clk 0.218) | tree-13, tree-14 |

Targets of release 1.1 (the job's own; measured by make release-targets and the scripts it reads):

| Figure | Release 1.0.1 (route-10) | Target | route-13 (dfed69e) | route-14 (56217ae) |
|---|---|---|---|---|
| Placed standard cells | 81,522 | at most 65,000 | 61,797, met (breakdown-13) | 61,364, met (route-14) |
| Repair buffers (slew, load, fanout, setup) | 16,806 | at most 10,000, none from setup repair on scan enable or a reset | 9,324, met; none on the scan enable and reset trees, which the layout builds (3,932 cells) (breakdown-13) | 9,081, met; none on the trees (route-14) |
| Full-load standard-cell power, typical | 19.089 mW | at most 17.5 mW | **missed**: 18.863 mW (power-13) | 16.692 mW, met (power-14) |
| Idle standard-cell power | 14.6% of full load | at most 12% | 11.4%, met (power-13) | **missed**: 13.5% (2.254 mW) (power-14) |
| core_clk tree skew, slow corner, extracted | 0.448 ns | at most 0.40 ns | **missed**: 0.460 ns (tree-13, skew-13) | **missed**: 0.506 ns, over the specification's 0.5 ns as well (tree-14) |
| Flops behind gates, half load, SRAMs at idle, throughput, status latency, IR, scan-shift IR | as in 1.0.1 | still met | met on route-13, see the table above (signoff-11) | half load and SRAMs met (power-14); the rest not run |

Closed in this pass:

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
  when they are written: full load 18.863 to 16.692 mW, half load 57.5% to 47.1% of full load
  (power-13, power-14; pwr-1 and pwr-2 on their own layouts).

Open:

- idle power on route-14: 13.5% of full load against 12%. The staging register took full load from
  18.863 to 16.692 mW, so the same idle power is a larger share. Ungated registers that watch for
  work at idle (FIFO pointer synchronizers, reset and running-flag synchronizers, landing pointers)
  could be gated for about 0.4 mW (clk-f's list in runs/recovery_pass.rst); not tried.
- core_clk skew 0.460 ns on route-13 and 0.506 ns on route-14 against 0.40 ns (and 0.5 ns in the
  specification, which route-14 misses): unit gate copies reached 0.349 ns, but the routed
  equivalence check ended without a verdict, so they were reverted (clk-f, clk-g). The tree builder
  balances branches coarsely and several branches span 0.3 ns inside themselves (skew-13). The
  second attempt is merged at the head: the clock-tree and global-route stages estimate wires from
  the kit's extraction rules, and a balance step puts delay cells ahead of early branches at every
  level. On route-13's RTL it gave 0.296 ns with the routed equivalence check passing, 58,924 cells
  and 2,174 hold buffers, but spi_miso setup only +0.003 ns (skew-route-6, skew-route-7,
  runs/core_clk_skew.rst). It has not been laid out with the head's RTL.
- core clock setup: the root gate's enable register misses by 38 ps at the slow corner in
  signoff-11, where the layout's own timer read +0.010 ns.
- mutants: 24 of 30 over all modules (26 needed); the bench is locked for this job.
- route-14 has had no sign-off run: its figures are from the layout flow and the own power check.
  The head's design (route-14's RTL with the tree balance) has not been laid out.
- the release runs of 1.1 (a clean make signoff and signoff run --release) have not been made.
- not checked: capture is timed with rst_n held high; no proof decided the survivors; the read-ready
  window is swept for ABORT TASK only (runs/release_pass.rst, What was not checked).

## Power of the three workloads

From the bench's activity on route-14's routed netlist with extracted parasitics (run power-14, the
power check of the head on route-14's layout, typical corner typ_1p20V_25C, mW). SRAM figures rest on
the SRAM Liberty model alone and are estimates. Route-13's figures (power-13) and release 1.0.1's
(power-9) are in runs/recovery_pass.rst.

| Workload | Internal | Switching | Leakage | Std cells | of these clock tree | SRAM | Pads | Core | Ratio (limit) |
|---|---|---|---|---|---|---|---|---|---|
| idle | 1.590 | 0.499 | 0.165 | 2.254 | 1.083 | 0.004 | 17.284 | 2.258 | 13.5% of full-load std cells (15%) |
| half load | 5.265 | 2.409 | 0.166 | 7.840 | 3.713 | 0.089 | 40.503 | 7.929 | 47.1% of full-load core (60%) |
| full load | 11.205 | 5.321 | 0.166 | 16.692 | 8.901 | 0.153 | 75.016 | 16.845 | - |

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
for the seal ring on each side: 3,130 um square, die_area_um2 = 9,796,900. Release 1.1 keeps that
outline. Its RTL changes follow the reviewed specification change (design review, rows S1 to S5) and
the run records, and each RTL commit names the row or record that calls for it. The freeze of
release 1.1 moves to the commit that ends those changes, which is not reached yet: route-14's RTL
(the head's) adds the receive ring's staging register to route-13's, and the idle target may still
call for gates on the registers that watch for work at idle.

## Own checks

Beside the sign-off command, short scripts cover what it does not measure. `make signoff` runs them
after the whole sign-off run; each is seen to fail on a bad input (run records). The results below
are those of the steps after signoff-11, in its clone of dfed69e on route-13 (21:50 to 22:24 UTC,
beside other runs), unless a row names another run. On route-14 the clock-tree check fails (tree-14).

| Check | Target | Result on the routed chip | Run |
|---|---|---|---|
| `make scan-shift` | 0101 and 0011 flushes through all four chains, inout pads high-impedance, no reset | passes: 3,702 flops and 3 lockup latches in each chain, 8 functional input ports toggling; 7,360 storage flops have their reset pin on a tie cluster and are counted apart | signoff-11 steps |
| `make reset-x-netlist` | no control output unknown after reset, four-state | passes: no unknown on 44 control outputs and enables | signoff-11 steps |
| `make clock-gating` | at least 90% of flops behind a gate | 97.9% (14,531 of 14,840) | signoff-11 steps |
| `make power` | idle 15%, half load 60%, no SRAM at idle | passes: idle 11.4%, half load 57.5%, no SRAM enabled. The check of dfed69e, which left tie outputs at the timer's default activity, read 14.2% and 57.2% in the signoff-11 steps | power-13 |
| `make utilization` | cells at most 70% of free rows, cells and macros at least 50% of the core | passes: 38.3% and 52.5% | signoff-11 steps |
| `make clock-tree` | skew at most 0.5 ns inside a domain, fanout 8, clock-pin slew 0.15 ns | passes: tree skew core_clk 0.460, usb_clk 0.220, pcie_clk 0.215 ns at the slow corner | signoff-11 steps, tree-13 |
| `make release-targets` | the release 1.1 targets (section Status) | fails, listed in signoff/pending: full-load power and core_clk skew (and idle, from the power check of dfed69e) | signoff-11 steps |
| `make scan-power` | static drop at most 2% per rail in scan shift at 20 MHz | passes: VDD 1.16%, VSS 0.80% with 0101 (every flop toggles each cycle), 0.74% and 0.51% with 0011; 58.8 mW of standard cells and 65.6 mW core in shift; highest shift clock inside 2% about 34.5 MHz (linear estimate) | signoff-11 steps |
| `make directed` | a core soft reset cuts a TLP in passage cleanly; a pcie soft reset drops the TLPs that wait whole | passes: 233 inbound and 185 outbound core reset starts (signoff-11 steps); with the pcie soft reset case, 40 more starts pass (directed-3), and that case fails on a copy with sign-off survivor 7 (directed-4) | signoff-11 steps, directed-3, directed-4 |
| `make equivalence-final` | routed netlist equal to the RTL with scan_en and test_mode at 0 | equivalent | equivalence-final-13 (route-13, in signoff-11's clone) |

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
early sign-off of the placed layout, the reset check, the clock-gating share and the directed test,
and holds each failure against signoff/pending.

    make signoff

builds the whole layout to GDS, runs the whole sign-off and then the own checks above; it fails on any
miss, listed or not. Other targets: `make bench`, `make synth`, `make floorplan`, `make place`,
`make check_floorplan`, `make picture`, `make cts`, `make global_route`, `make route`, `make finish`,
`make gds`, `make pictures`, `make bench-sim` (every bench run in the four-state simulator),
`make scan-power` (scan shift power and static drop), `make cell-breakdown` (registers and cells by
unit and storage item, into the specification), `make repair-buffers` (repair buffers by cause and
net), `make clock-power` (clock network power by domain and tree level, after `make power`), `make
clock-skew-branches` (the branches at both ends of a clock tree), `make directed` (the directed test
of soft resets against TLPs in passage, also a landing check), `make release-targets` (the release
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
