# UAS-to-NVMe bridge chip

A bridge between a USB 3 device controller and a PCIe Gen1 x1 root-port link controller, built in
IHP SG13G2 with a 120 MHz core clock, eleven SRAMs and an 89-pad ring. The USB controller passes UAS
information units and data over a 32-bit synchronous FIFO bus, and the bridge is the NVMe host of the
SSD behind the PCIe link: its SRAMs are the host memory that the SSD reads and writes.

![placed chip](doc/images/placed.png)

The picture shows the chip after detailed placement (run trial-2, an earlier netlist): the eight data banks as four facing
pairs in the middle, the queue memories to the south-east, and the pad ring with USB on the west and
south edges and PCIe on the east.

## Status

The design is not signed off. The RTL, the testbench, the constraints and the layout through detailed
placement with four stitched scan chains are in place, and every bench run passes. The stages after
placement (clock trees, routing, GDS) are written, but their first run stopped at global route with
overflow beside the completion-queue memory (run record "First clock tree and global route"), so no
routed layout, GDS or whole sign-off run exists yet. Each figure names its run in [runs/](runs/) and the commit it came
from.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow_1p08V_125C with 5% OCV | setup met after placement with ideal clocks, WNS +0.39 ns (landing-2, 7aeb181); after the clock tree spi_miso and irq miss by up to 2.43 ns (global-route-1) | landing-2, global-route-1 |
| Setup and hold, both modes, slow corner; hold at fast | all met | hold at the SRAM write pins -0.71 ns before repair; shift mode and fast corner not timed on a placed layout | landing-1, 3d15f0c |
| Standard cells | about 32,000 placed | 72,998 placed with scan, 14,800 flops | landing-2, 7aeb181 |
| Full-load throughput | at least 90 MB/s | 90.9 MB/s in the sign-off bench check, 94.7 in make bench, all 16 tags busy | bench-1, 033c765 |
| Completion to status IU | at most 8 core cycles | 4 cycles, worst of every run | bench-1, 033c765 |
| Flops behind clock gates | at least 90% | 94.6% after placement | landing-1, 3d15f0c |
| Static IR drop | at most 2% per rail at 1.25 times full load | not measured | |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Half-load core power | at most 60% of full load | not measured | |
| SRAMs enabled at idle | none | not measured | |

The placed netlist, scan chains included, is proved equivalent to the RTL in functional mode (run landing-2), and the clean-clone landing checks passed in 7 minutes on that commit. Open items stand in
[signoff/pending](signoff/pending): the mutant check, whose baseline run fails on the RTL as the mutant
flow reads it, and everything after placement, which no sign-off run has reached yet.

Known weaknesses, found by review and not yet covered by a failing check: when ABORT TASK ends a
data-out phase, page space already granted to the USB side is not withdrawn, so words of the next WRITE
could be read early; and a usb soft reset during a WRITE's data-out phase leaves that WRITE waiting for
words that the reset dropped.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; top bridge_chip, core bridge_core |
| tb/ | self-checking testbench and reference model |
| doc/ | specification, interface specification, unit interfaces, design review, protocol models |
| model/ | Murphi models of the page protocol and of the lookup and completion pipelines |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | layout stages (OpenROAD commands) and the floorplan check |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| signoff/ | sign-off configuration, the specification's locked limits, and the pending list |
| runs/ | table of runs and a record of each run that decided something |

## Building and testing

Required tools: the `signoff` command (the project's sign-off), Verilator, OpenROAD, KLayout, the
tools listed in tools/README.rst, and the IHP SG13G2 kit in `$PDK_ROOT`. Results go to `build/`.

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the sign-off function checks (lock, design, bench, mutants), synthesis and the layout through detailed
placement, the floorplan check, the equivalence check of the placed netlist and the early sign-off of
the placed layout, the reset check and the clock-gating share, and holds each failure against
signoff/pending.

Other targets: `make bench` (every bench run on the RTL), `make synth`, `make floorplan`,
`make place`, `make check_floorplan`, `make picture`, `make cts`, `make global_route`, `make route`,
`make finish`, `make gds`, and `make model` (the protocol models, outside CI).

The chip is implemented flat, as one level, so no flat timing across a hierarchy is needed.
