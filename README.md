# UAS-to-NVMe bridge chip

A bridge between a USB 3 device controller and a PCIe Gen1 x1 root-port link controller, built in
IHP SG13G2 with a 120 MHz core clock, eleven SRAMs and an 89-pad ring. The USB controller passes UAS
information units and data over a 32-bit synchronous FIFO bus, and the bridge is the NVMe host of the
SSD behind the PCIe link: its SRAMs are the host memory that the SSD reads and writes.

![routed chip](doc/images/routed.png)

The picture shows the routed chip of run route-4: the eight data banks as four facing pairs in the
middle, the SQ and PRP memories back to back in the south-east, the CQ memory in the north-east, and
the pad ring with USB on the west and south edges, PCIe on the east, and SPI, clock and test pins on
the north.

## Status

The design is not signed off. The RTL is frozen (below), and the chip has been taken through clock
trees, routing, extraction, fill and GDS to a whole sign-off run. The figures below come from commit
fbc1890 unless a row names another; each names its run in [runs/](runs/).

The whole sign-off run signoff-2 on route-4 ends in SIGNOFF FAIL with 24 checks passed: lock,
design, size, structure, placement, antenna, crossings, clocks, equivalence with the synthesized
netlist and the RTL, slack in both modes at every corner, electrical, sdc, exceptions, constraints,
parasitics, grid, macros, routing, LVS, power, IR drop and the goals. It fails the bench's soft_reset
run (and gatesim on it; coverage and mutants stop on it), metal density in DRC, and the record check,
which has no recorded run yet (run record "Whole sign-off runs").

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow_1p08V_125C with 5% OCV | setup and hold met in both modes at every corner after extraction (sign-off slack 36 of 36) | signoff-2 |
| Setup and hold, both modes, every corner | all met | met: sign-off slack, clocks and electrical pass; hold buffers keep 0.1 ns of margin at the SRAM write pins (R11) and the PCIe outputs (R12) | signoff-2 |
| Standard cells | about 32,000 placed | 81,316 placed (61,891 synthesized, 14,801 flops) | route-4 |
| Outline | 52% core utilization or the pad ring | core 2,369.76 x 2,366.28 um, die 3,130 um square (9,796,900 um2); 53.8% of the core | route-4 |
| Full-load throughput | at least 90 MB/s | 90.9 MB/s in the sign-off bench check, all 16 tags busy | signoff-1 |
| Completion to status IU | at most 8 core cycles | 4 cycles, worst of every run | signoff-1 |
| Flops behind clock gates | at least 90% | 97.2% (14,388 of 14,801) | route-4 |
| Static IR drop | at most 1.6% per rail at full load | VDD 0.26%, VSS 0.17% (3.1 and 2.1 mV), fed at the four pads of each | signoff-2 |
| Idle standard-cell power | at most 15% of full load | 18.9% (4.42 of 23.41 mW, typical corner) | power-2 |
| Half-load core power | at most 60% of full load | 70.5% (16.62 of 23.56 mW) | power-2 |
| SRAMs enabled at idle | none | none of the eleven | power-2 |
| Line and branch coverage | at least 90% | passes in the sign-off coverage check (signoff-2 stops on the soft_reset run) | signoff-1 |

Closed in this pass: the outline and RTL freeze, scan chains, clock trees with hold repair in both
modes, global and detailed routing with no overflow and no router violation, decap and fill cells,
seal ring, metal, active and poly fill, the GDS, the whole sign-off run, and the project's own checks
on the routed chip (below). Open, each in [signoff/pending](signoff/pending) with its figure:

- the soft_reset bench run fails in the sign-off build, in the four-state simulator and on both
  netlists, while make bench passes it: after a usb soft reset a later READ gets one data word from a
  READ that the reset cut (design review R13, open again; cause not yet found). The coverage and mutant
  checks stop on this run; the first whole run measured coverage above 90% and caught 23 of 30 mutants
  over all modules (26 needed) and 16 of 20 in control logic, and the bench has since gained checks
  that catch four of the seven survivors in a scratch copy.
- metal density: the kit's metal fill leaves Metal2 at 32.6% of the die (35% needed) and 46 windows of
  800 um over the logic under 25% on Metal2 to Metal5; active (37.1%) and poly (16.8%) pass.
- power: idle standard-cell power 18.9% of full load (15% allowed) and half-load core power 70.5%
  (60% allowed), down from 32.7% and 76.4% before the clock gates of the freeze.
- clock-tree skew above the project's 0.5 ns (core_clk 1.11 ns, usb_clk 0.86 ns).
- the record check: no run with --record has been made yet, since no run passes every check.
- the locked port limits name a driving cell that the plan's design review (R8) leaves out; the
  constraints follow R8 and the sdc check passes them.

Known weaknesses, found by review and not yet covered by a failing check: when ABORT TASK ends a
data-out phase, page space already granted to the USB side is not withdrawn, so words of the next WRITE
could be read early; and a usb soft reset during a WRITE's data-out phase leaves that WRITE waiting for
words that the reset dropped. The clock-tree skew inside core_clk (1.11 ns) and usb_clk (0.86 ns) is
above the project's own 0.5 ns limit although every path meets timing.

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
| `make utilization` | cells at most 70% of free rows, cells and macros at least 50% of the core | passes: 40.1% and 53.8% | route-4 |
| `make clock-tree` | skew at most 0.5 ns inside a domain, fanout 8, clock-pin slew 0.15 ns | fails: core_clk 1.11 ns, usb_clk 0.86 ns of skew | route-4 |
| `make equivalence-final` | routed netlist equal to the RTL with scan_en and test_mode at 0 | equivalent | route-4 |

The chip is implemented flat, as one level, so no flat timing across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; top bridge_chip, core bridge_core |
| tb/ | self-checking testbench and reference model |
| tests/ | the four-state reset bench |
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

It runs the sign-off function checks (lock, design, bench, coverage, mutants), synthesis and the layout
through detailed placement, the floorplan check, the equivalence check of the placed netlist and the
early sign-off of the placed layout, the reset check and the clock-gating share, and holds each failure
against signoff/pending.

    make signoff

builds the whole layout to GDS, runs the whole sign-off and then the own checks above; it fails on any
miss, listed or not. Other targets: `make bench`, `make synth`, `make floorplan`, `make place`,
`make check_floorplan`, `make picture`, `make cts`, `make global_route`, `make route`, `make finish`,
`make gds`, `make pictures`, and `make model` (the protocol models, outside CI).
