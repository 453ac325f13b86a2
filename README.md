# UAS-to-NVMe bridge chip

A bridge between a USB 3 device controller and a PCIe Gen1 x1 root-port link controller, built in
IHP SG13G2 with a 120 MHz core clock, eleven SRAMs and an 89-pad ring. The USB controller passes UAS
information units and data over a 32-bit synchronous FIFO bus, and the bridge is the NVMe host of the
SSD behind the PCIe link: its SRAMs are the host memory that the SSD reads and writes.

[![routed chip](doc/images/routed_small.png)](doc/images/routed.png)

The picture shows the routed chip of run route-9 (full size in doc/images/routed.png): the eight data
banks in a column in the middle, the SQ and PRP memories back to back in the south-east, the CQ memory
along the north edge, and the pad ring with USB on the west and south edges, PCIe on the east, and
SPI, clock and test pins on the north.

## Status

The design is not signed off. The current layout is route-9 (commit 6846750, RTL 9717cb3), built in
a fresh clone, with a gate at the core clock's root that brings idle power under its limit. Its whole
sign-off run signoff-7 stopped at 38 minutes after 25 checks had passed; the checks it had not reached
were run on the same layout alone: slack and clocks (timing-7) and bench and coverage (func-7) pass.
The run of mutants, IR, DRC, routing and LVS on route-9 (signoff-7b) had judged four checks at
landing: IR, DRC (no marker beyond the bond pads' Pad.fR notes) and routing pass, and the mutant
check's new draw on the changed RTL catches 25 of 30 (listed in [signoff/pending](signoff/pending));
LVS of route-9 is not judged yet. No whole run of route-9
has written a record yet: runs/signoff.csv holds route-8's (signoff-6). The own checks on route-9
pass but scan-power, which was not run on it. Every figure below names its run; those of route-9
come from commit 6846750. Run records are in [runs/](runs/), the latest in runs/root_gate_pass.rst.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow_1p08V_125C with 5% OCV | met in both modes at every corner (36 of 36): worst setup +0.225 ns (spi_cs_n into its synchronizer, slow), worst hold +0.039 ns (crossbar byte enable into bank 0, fast) | timing-7 |
| Standard cells | about 32,000 placed | 80,847 placed (62,325 synthesized, 14,838 flops); where they go is in the specification, Where the size goes | route-9 |
| Outline | die at most 9,796,900 um2 | 3,130 um square (9,796,900 um2); cells and macros 54.7% of the core | route-9 |
| Full-load throughput | at least 90 MB/s | 90.9 MB/s in the sign-off bench check, all 16 tags busy 99.9% of the window | func-7 |
| Completion to status IU | at most 8 core cycles | 4 cycles, worst of every run | func-7 |
| Line and branch coverage | at least 90% | lines 98.2%, branches 96.6% | func-7 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | **missed**: 25 of 30 over all modules on route-9's new draw (route-8's RTL passed with 26 of 30 in mutants-1 and make-signoff-1); control logic passes | signoff-7b |
| Flops behind clock gates | at least 90% | 97.9% (14,531 of 14,838) | route-9 |
| Static IR drop | at most 1.6% per rail at full load | route-9: passes on both rails, fed at the four pads of each (the run's figures are written when it ends, which it had not at landing); route-8: VDD 0.21% (2.54 mV), VSS 0.15% (1.75 mV) | signoff-7b, signoff-6 |
| Static IR drop in scan shift | at most 2% per rail | VDD 1.18% (14.14 mV), VSS 0.84% (10.14 mV) at 20 MHz with 0101 in every chain, 66.3 mW core, 3.5 times full load; not run on route-9 | scan-power-2 (route-7) |
| DRC and LVS | the kit's decks, no waiver | route-9: DRC passes, no marker beyond the bond pads' Pad.fR notes, which sign-off does not count; its LVS had not ended at landing. route-8: DRC passes and LVS 28 of 28 | signoff-7b, signoff-6 |
| Idle standard-cell power | at most 15% of full load | 14.6% (2.779 of 19.010 mW, typical corner) | power-7 |
| Half-load core power | at most 60% of full load | 47.5% (9.111 of 19.163 mW; SRAM part an estimate) | power-7 |
| SRAMs enabled at idle | none | none of the eleven | power-7 |
| Clock skew inside a domain | at most 0.5 ns | slow corner, extracted: core_clk 0.435, usb_clk 0.253, pcie_clk 0.193 ns | tree-5 |

Closed in this pass:

- idle power: a gate at the core clock's root, opened from a register beside it by every unit wake
  and the crossings', SPI's and configuration's clock requests, stops the whole core tree at idle;
  only the 57 registers that watch for new work stay ahead of it, on a short tree of their own behind
  delay cells that the layout flow sizes by measured arrival. Idle standard-cell power fell from 4.265
  to 2.779 mW, 22.6% to 14.6% of full load (power-6 on route-8 to power-7 on route-9), with the bench
  unchanged in every run. Three earlier attempts are recorded in runs/power_pass.rst.
- mutants: the new round statuses_behind_read of run status_hold holds fourteen statuses behind a
  READ whose data-in space is withheld and checks that each command gets one status with its own tag.
  It catches survivor 19, which sits in the ninth slot of the UAS status queue (not the twelfth, as
  read before); the mutant check passed with 26 of 30 on route-8's RTL (mutants-1, make-signoff-1).
- DRC: the detailed-route stage keeps Metal1 0.5 um clear around each memory, so no router wire
  comes within the kit's 0.22 um of the memories' wide Metal1 lines (M1.e); no marker since route-8.
- a clean `make signoff` from a fresh clone of route-8 (commit 886f227, make-signoff-1) gave SIGNOFF
  PASS in a 98-minute sign-off run, its layout equal to route-8 byte for byte; its own power check
  failed, as listed then, which route-9 now fixes.

Open:

- mutants on route-9's RTL: 25 of 30 over all modules (signoff-7b). The new survivor 27 inverts the
  TLP unit's inbound clock request in the root gate's wake term: the core clock then runs when it
  could stop, which changes power only, so no bench run sees it. It needs a bench check that the core
  clock behind the root gate stops in the idle run. The others (0, 10, 16, 19) change no output that
  the specification defines.
- on route-9: LVS (not judged yet), a whole sign-off run with --record, a clean
  `make signoff` (about 140 minutes) and scan-power.
- scan capture is not constrained in the flow or in sign-off. A probe of route-9 (capture-2) meets
  setup and finds 19 hold misses of up to 0.039 ns at the fast corner and 6 of up to 0.051 ns at the
  slow corner, all at the first stage of a USB crossing's pointer synchronizer; a test program must
  mask those flops in capture until the flow repairs hold in a capture scene (integration notes, Not
  signed off).
- margins: the idle ratio is 0.4 points under its limit and core_clk's tree skew 65 ps under its.

Release 1.0 is not made: it needs a clean make signoff that passes every check and own script, then
a --release run, on the root-gate layout once the mutant check passes again. The bench runs take about 80 s in Verilator against the 40 s guideline; make bench
runs them in both simulators. The reset cases and the runs that cover them are in
doc/verification.rst.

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
after the whole sign-off run; each is seen to fail on a bad input (run records).

| Check | Target | Result on the routed chip | Run |
|---|---|---|---|
| `make scan-shift` | 0101 and 0011 flushes through all four chains, inout pads high-impedance, no reset | passes: 3,702/3,701/3,702/3,701 flops, 3 lockup latches each, 8 functional input ports toggling | route-9 |
| `make reset-x-netlist` | no control output unknown after reset, four-state | passes: no unknown on 44 control outputs and enables | route-9 |
| `make clock-gating` | at least 90% of flops behind a gate | 97.9% (14,531 of 14,838) | route-9 |
| `make power` | idle 15%, half load 60%, no SRAM at idle | passes: idle 14.6%; half load 47.5%; no SRAM enabled | power-7 |
| `make utilization` | cells at most 70% of free rows, cells and macros at least 50% of the core | passes: 41.4% and 54.7% | route-9 |
| `make clock-tree` | skew at most 0.5 ns inside a domain, fanout 8, clock-pin slew 0.15 ns | passes: tree skew core_clk 0.435, usb_clk 0.253, pcie_clk 0.193 ns at the slow corner; insertion at most 3.39, 2.20 and 2.13 ns | tree-5 |
| `make scan-power` | static drop at most 2% per rail in scan shift at 20 MHz | passes: VDD 1.18%, VSS 0.84% with 0101 (every flop toggles each cycle), 0.72% and 0.52% with 0011; highest shift clock inside 2% about 34 MHz (linear estimate) | scan-power-2 |
| `make equivalence-final` | routed netlist equal to the RTL with scan_en and test_mode at 0 | equivalent | route-9 |

The chip is implemented flat, as one level, so no flat timing across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; top bridge_chip, core bridge_core |
| tb/ | self-checking testbench and reference model |
| tests/ | test inputs that the project writes: the list of bench runs (tests/cases); no test input is taken from elsewhere, so there is no tests/fixtures |
| doc/ | specification, interface specification, unit interfaces, integration notes, design review, verification plan, protocol models |
| model/ | Murphi models of the page protocol and of the lookup and completion pipelines |
| constraints/ | SDC of the functional and scan shift modes |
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
signoff`, since it takes about 45 minutes), synthesis and the layout
through detailed placement, the floorplan check, the equivalence check of the placed netlist and the
early sign-off of the placed layout, the reset check and the clock-gating share, and holds each failure
against signoff/pending.

    make signoff

builds the whole layout to GDS, runs the whole sign-off and then the own checks above; it fails on any
miss, listed or not. Other targets: `make bench`, `make synth`, `make floorplan`, `make place`,
`make check_floorplan`, `make picture`, `make cts`, `make global_route`, `make route`, `make finish`,
`make gds`, `make pictures`, `make bench-sim` (every bench run in the four-state simulator),
`make scan-power` (scan shift power and static drop), `make cell-breakdown` (registers and cells by
unit and storage item, into the specification) and `make model` (the protocol models, outside CI).

    make views

writes the hand-off views of the finished chip into build/bridge_chip/views: `bridge_chip.gds` (seal
ring and fill, as signed off), `bridge_chip.lef` (outline, pad pins, obstructions),
`bridge_chip_func_CORNER.lib` (timing models of the functional mode at slow_1p08V_125C, typ_1p20V_25C
and fast_1p32V_m40C, each from its own corner's parasitics), `bridge_chip.v` and `bridge_chip_pg.v`
(the routed netlist without and with supply pins), `bridge_chip_CORNER.spef` (extraction with
coupling per corner) and `bridge_chip_func.sdc` and `bridge_chip_shift.sdc` (the constraints of each
mode as sign-off reads them). tools/README.rst names the tool that writes each.
