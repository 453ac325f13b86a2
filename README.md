# UAS-to-NVMe bridge chip

A bridge between a USB 3 device controller and a PCIe Gen1 x1 root-port link controller, built in
IHP SG13G2 with a 120 MHz core clock, eleven SRAMs and an 89-pad ring. The USB controller passes UAS
information units and data over a 32-bit synchronous FIFO bus, and the bridge is the NVMe host of the
SSD behind the PCIe link: its SRAMs are the host memory that the SSD reads and writes.

[![routed chip](doc/images/routed_small.png)](doc/images/routed.png)

The picture shows the routed chip of run route-7 (full size in doc/images/routed.png): the eight data
banks in a column in the middle, the SQ and PRP memories back to back in the south-east, the CQ memory
along the north edge, and the pad ring with USB on the west and south edges, PCIe on the east, and
SPI, clock and test pins on the north.

## Status

The design is not signed off. The current layout is route-7 (commit a38247d, RTL f72aa77), built in a
fresh clone and judged by the whole sign-off run signoff-5 with --record (SIGNOFF OPEN: 26 checks pass, and mutants and drc fail on their pending rows; its figures are
recorded in runs/signoff.csv, an excerpt in runs/signoff-5.txt). Three targets stand missed: idle
standard-cell power, the mutant check and one DRC marker. Each figure names its run; run records
are in [runs/](runs/), the latest in runs/power_pass.rst.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow_1p08V_125C with 5% OCV | met in both modes at every corner (36 of 36): worst setup +0.141 ns (bank 0 read data into the crossbar, slow), worst hold +0.027 ns (crossbar address into bank 0, fast) | signoff-5 |
| Standard cells | about 32,000 placed | 82,260 placed (62,234 synthesized, 14,837 flops); where they go is in the specification, Where the size goes | route-7 |
| Outline | die at most 9,796,900 um2 | 3,130 um square (9,796,900 um2); cells and macros 54.4% of the core | route-7 |
| Full-load throughput | at least 90 MB/s | 90.9 MB/s in the sign-off bench check, all 16 tags busy 99.9% of the window | signoff-5 |
| Completion to status IU | at most 8 core cycles | 4 cycles, worst of every run | signoff-5 |
| Line and branch coverage | at least 90% | lines 98.2%, branches 96.5% | signoff-5 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | **missed**: 25 of 30 over all modules; control logic passes | signoff-5 |
| Flops behind clock gates | at least 90% | 97.8% (14,509 of 14,837) | route-7 |
| Static IR drop | at most 1.6% per rail at full load | VDD 0.21% (2.54 mV), VSS 0.14% (1.74 mV), fed at the four pads of each | signoff-5 |
| Static IR drop in scan shift | at most 2% per rail | VDD 1.18% (14.14 mV), VSS 0.84% (10.14 mV) at 20 MHz with 0101 in every chain, 66.3 mW core, 3.5 times full load | scan-power-2 |
| DRC and LVS | the kit's decks, no waiver | LVS passes (28 of 28); DRC **fails** on one M1.e marker beside the PRP memory; density and every other rule pass with the own metal fill (beyond the bond pads' Pad.fR notes) | signoff-5 |
| Idle standard-cell power | at most 15% of full load | **missed**: 22.6% (4.263 of 18.902 mW, typical corner) | power-5 |
| Half-load core power | at most 60% of full load | 52.1% (9.937 of 19.054 mW; SRAM part an estimate) | power-5 |
| SRAMs enabled at idle | none | none of the eleven | power-5 |
| Clock skew inside a domain | at most 0.5 ns | slow corner, extracted: core_clk 0.452, usb_clk 0.280, pcie_clk 0.251 ns | tree-3 |

Closed in this pass:

- half-load power: the command engine and the UAS unit are clocked only in cycles in which one of
  their registers would load, not while commands wait at the SSD, and each crossing FIFO's read
  pointer synchronizers only while words are unread. Half-load core power fell from 70.5% to 52.1% of
  full load (power-2 on route-4 to power-5 on route-7). make power now gives the breakdown by class
  and by unit for each workload.
- spi_miso was driven for two core cycles after each reset release with spi_cs_n high (seen in the
  four-state reset_sweep run); it is now driven only within a frame (interface specification, SPI).
- ABORT TASK after data-out space was granted now has a failing test: the round abort_in_page_wait
  of run data_out_cut fails on the frozen RTL (the next WRITE took the aborted WRITE's word 1,024) and
  passes now.
- the gate-level bench runs pass on both netlists (signoff-3 to signoff-5).
- clock skew: route-6 had 0.788 ns inside core_clk, from four stacked sg13g2_buf_2 levels over the
  crossbar's branch; the tree builder no longer uses that buffer, and route-7 has 0.452 ns.
- scan shift power and drop (make scan-power) and the integration notes (doc/integration.rst).

Open, each in [signoff/pending](signoff/pending) with its figure:

- idle power, 22.6% against 15%. The clock trees that run free from the three clock pads take about
  2.4 to 2.9 mW of the 4.3 mW. Three attempts are recorded (unit gates, power-2; enables that follow
  the work, power-3; gated test trunk, reset and pointer synchronizers, power-4, which reached 18.5% at
  global route and was not kept). What remains needs a gate at the core clock's root, with the wake
  sources synchronized to it.
- mutants: 25 of 30 over all modules. Survivor 29 of route-5 is now caught by the errors run, but the
  new RTL's draw brought survivor 19 (a bit of the UAS status queue's twelfth slot), which no run
  reaches; the others change no output that the specification defines (runs/power_pass.rst).
- DRC: one M1.e marker at (1927.70, 789.43) um. A router Metal1 wire runs 0.18 um above the pin edge
  of the PRP memory, beside a 0.6 um wide Metal1 line of the macro, where the kit asks 0.22 um; the
  router keeps only the 0.18 um minimum. The same marker stood on route-6. A Metal1 keep-out of 0.5 um
  around the memories removed it in a clip of the rerouted chip (drc-probe-1); the whole chip has not
  been checked with it, so it is not in the flow yet.

A clean `make signoff` from a fresh clone has not been run on route-7: the whole run takes about two
hours after the 15-minute layout, and make signoff fails in any case on the power check. The bench
runs take about 100 s in Verilator against the 40 s guideline; make bench runs them in both
simulators. The reset cases and the runs that cover them are in doc/verification.rst.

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
| `make scan-shift` | 0101 and 0011 flushes through all four chains, inout pads high-impedance, no reset | passes: 3,702/3,701/3,702/3,700 flops, 3 lockup latches each, 8 functional input ports toggling | route-7 |
| `make reset-x-netlist` | no control output unknown after reset, four-state | passes: no unknown on 44 control outputs and enables | route-7 |
| `make clock-gating` | at least 90% of flops behind a gate | 97.8% (14,509 of 14,837) | route-7 |
| `make power` | idle 15%, half load 60%, no SRAM at idle | fails: idle 22.6%; half load 52.1%; no SRAM enabled | power-5 |
| `make utilization` | cells at most 70% of free rows, cells and macros at least 50% of the core | passes: 41.0% and 54.4% | route-7 |
| `make clock-tree` | skew at most 0.5 ns inside a domain, fanout 8, clock-pin slew 0.15 ns | passes: tree skew core_clk 0.452, usb_clk 0.280, pcie_clk 0.251 ns at the slow corner; insertion at most 2.83, 2.07 and 2.22 ns | tree-3 |
| `make scan-power` | static drop at most 2% per rail in scan shift at 20 MHz | passes: VDD 1.18%, VSS 0.84% with 0101 (every flop toggles each cycle), 0.72% and 0.52% with 0011; highest shift clock inside 2% about 34 MHz (linear estimate) | scan-power-2 |
| `make equivalence-final` | routed netlist equal to the RTL with scan_en and test_mode at 0 | equivalent | route-7 |

The chip is implemented flat, as one level, so no flat timing across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; top bridge_chip, core bridge_core |
| tb/ | self-checking testbench and reference model |
| tests/ | test inputs: the list of bench runs (tests/cases) |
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
