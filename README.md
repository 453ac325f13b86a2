# UAS-to-NVMe bridge chip

A bridge between a USB 3 device controller and a PCIe Gen1 x1 root-port link controller, built in
IHP SG13G2 with a 120 MHz core clock, eleven SRAMs and an 89-pad ring. The USB controller passes UAS
information units and data over a 32-bit synchronous FIFO bus, and the bridge is the NVMe host of the
SSD behind the PCIe link: its SRAMs are the host memory that the SSD reads and writes.

[![routed chip](doc/images/routed_small.png)](doc/images/routed.png)

The picture shows the routed chip of run route-5 (full size in doc/images/routed.png): the eight data
banks in a column in the middle, the SQ and PRP memories back to back in the south-east, the CQ memory
along the north edge, and the pad ring with USB on the west and south edges, PCIe on the east, and
SPI, clock and test pins on the north.

## Status

The design is not signed off. Since the whole sign-off run signoff-2 (layout route-4, RTL e0b6d7a), the
RTL has taken three fixes with failing runs or review findings behind them (commits b985a9c and
f001816), and the layout was rebuilt from synthesis as route-5 (commit f8b256a) with the own metal
fill and the reworked clock trees. route-5 has not been through a whole sign-off run yet. Each figure
names its run in [runs/](runs/); runs signoff-2 and power-2 are on route-4.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow_1p08V_125C with 5% OCV | route-4: setup and hold met in both modes at every corner in sign-off (slack 36 of 36); route-5: the flow's own extraction shows core_clk setup at -0.07 ns on one path, not yet judged by sign-off | signoff-2, route-5 |
| Standard cells | about 32,000 placed | 81,125 placed (62,180 synthesized, 14,837 flops) | route-5 |
| Outline | die at most 9,796,900 um2 | 3,130 um square (9,796,900 um2); cells and macros 53.9% of the core | route-5 |
| Full-load throughput | at least 90 MB/s | 90.9 MB/s in the sign-off bench check, all 16 tags busy | coverage-3 |
| Completion to status IU | at most 8 core cycles | 4 cycles, worst of every run | coverage-3 |
| Line and branch coverage | at least 90% | lines 97.5%, branches 95.7% | coverage-3 |
| Flops behind clock gates | at least 90% | 97.2% (14,388 of 14,801) | route-4 |
| Static IR drop | at most 1.6% per rail at full load | VDD 0.26%, VSS 0.17% (3.1 and 2.1 mV), fed at the four pads of each | signoff-2 |
| Metal density | the kit's density rules | route-4 with the own metal fill: every density rule of the kit's deck passes (Metal2 39.7% of the die, was 32.6%) | fill-1 |
| Idle standard-cell power | at most 15% of full load | 18.9% (4.42 of 23.41 mW, typical corner) | power-2 |
| Half-load core power | at most 60% of full load | 70.5% (16.62 of 23.56 mW) | power-2 |
| SRAMs enabled at idle | none | none of the eleven | power-2 |
| Clock skew inside a domain | at most 0.5 ns | route-5, slow corner, extracted: core_clk 0.50, usb_clk 0.29, pcie_clk 0.23 ns (route-4: 1.11 and 0.86 ns) | route-5 |

Closed since signoff-2:

- the soft_reset bench run: a core soft reset cleared only the core half of the data-in crossing, and
  its usb half kept a word of a dropped READ and sent it ahead of the next READ's data. A core soft
  reset now clears the whole usb domain too (design review R13). Every bench run passes in Verilator
  and in the four-state simulator, and the sign-off bench and coverage checks pass (coverage-3).
- ABORT TASK after data-out space was granted: the space left is withdrawn and words read before the
  withdrawal are dropped up to a marker that the USB side returns, so the next WRITE takes only its
  own words. A usb soft reset during a WRITE's data-out phase now ends that WRITE with ABORTED COMMAND
  (interface specification, Task management and Resets). The directed run data_out_cut covers both:
  its usb reset part fails on the frozen RTL (the cut WRITE never ends) and passes now; its ABORT TASK
  part passes on both, because the bench cannot stall the data mover while words of the aborted WRITE
  are still in the crossing, so that fix is not shown by a failing test (listed miss).
- metal density: the own metal fill (flow/metal_fill.py) replaces the kit's; the kit's density deck
  passes on route-4's GDS (fill-1). Not yet seen in a sign-off DRC run.
- hand-off views: `make views` builds the GDS, a LEF abstract, Liberty models at three corners, the
  netlist with and without supplies, SPEF per corner and the SDC of each mode (below).
- the locked limits now hold the outline as a goal and name no driving cell, so the pending driver row
  is gone.

Open, each in [signoff/pending](signoff/pending) with its figure: the whole sign-off run on route-5
with --record, the gate-level bench runs and the mutant check on the new RTL (23 of 30 caught in
signoff-1, 26 needed), and idle and half-load power. The reset cases and the runs that cover them,
with what is not covered, are in doc/verification.rst. The bench runs take about 100 s in Verilator
against the 40 s guideline; make bench runs them in both simulators.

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
| `make scan-shift` | 0101 and 0011 flushes through all four chains, inout pads high-impedance, no reset | passes: 3,693/3,692/3,693/3,691 flops, 3 lockup latches each, 8 functional input ports toggling | route-4 |
| `make reset-x-netlist` | no control output unknown after reset, four-state | passes: no unknown on 44 control outputs and enables | route-4 |
| `make clock-gating` | at least 90% of flops behind a gate | 97.2% (14,388 of 14,801) | route-4 |
| `make power` | idle 15%, half load 60%, no SRAM at idle | fails: 18.9% and 70.5%; no SRAM enabled | power-2 |
| `make utilization` | cells at most 70% of free rows, cells and macros at least 50% of the core | passes: 40.3% and 53.9% | route-5 |
| `make clock-tree` | skew at most 0.5 ns inside a domain, fanout 8, clock-pin slew 0.15 ns | passes: tree skew core_clk 0.496, usb_clk 0.291, pcie_clk 0.228 ns at the slow corner; insertion at most 2.81, 2.05 and 2.20 ns | route-5 |
| `make equivalence-final` | routed netlist equal to the RTL with scan_en and test_mode at 0 | equivalent | route-4 |

The chip is implemented flat, as one level, so no flat timing across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; top bridge_chip, core bridge_core |
| tb/ | self-checking testbench and reference model |
| tests/ | test inputs: the list of bench runs (tests/cases) |
| doc/ | specification, interface specification, unit interfaces, design review, protocol models |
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
`make gds`, `make pictures`, `make bench-sim` (every bench run in the four-state simulator), and
`make model` (the protocol models, outside CI).

    make views

writes the hand-off views of the finished chip into build/bridge_chip/views: `bridge_chip.gds` (seal
ring and fill, as signed off), `bridge_chip.lef` (outline, pad pins, obstructions),
`bridge_chip_func_CORNER.lib` (timing models of the functional mode at slow_1p08V_125C, typ_1p20V_25C
and fast_1p32V_m40C, each from its own corner's parasitics), `bridge_chip.v` and `bridge_chip_pg.v`
(the routed netlist without and with supply pins), `bridge_chip_CORNER.spef` (extraction with
coupling per corner) and `bridge_chip_func.sdc` and `bridge_chip_shift.sdc` (the constraints of each
mode as sign-off reads them). tools/README.rst names the tool that writes each.
