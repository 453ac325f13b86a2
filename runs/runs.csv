run,date,commit,stage reached,TAG_ENTRIES,synthesized cells,registers,placed cells,core_clk setup WNS ns,core_clk setup TNS ns,worst other setup WNS ns,core_clk hold WNS ns,overflow,DRC count,cell area um2,note
trial-1,2026-12-23,working tree before the first RTL commit,detailed placement,32,72823,17752,85873,0.57,0.00,1.03 (pcie_tx_clk),-0.71,not routed,not routed,1737333,first synthesis of the whole chip; four-slot TLP store
trial-2,2026-12-23,fd7943b,detailed placement,16,52545,12791,62603,0.51,0.00,0.90 (pcie_tx_clk),-0.71,not routed,not routed,1255855,two-slot TLP store and 16 tag entries; landing checks in a clean clone took 34.5 min
bench-1,2026-12-24,033c765,bench (RTL),16,,,,,,,,,,,all eleven bench runs pass; full_load 94.7 MB/s (90.9 in the sign-off check); status latency 4 cycles
gating-1,2026-12-24,95e0462 plus unit edits in progress,detailed placement,16,,12928,,0.50,0.00,0.92 (usb_clk),-0.62,not routed,not routed,1275336,per-word clock gates: 93.0% of flops behind a gate (51.5% before)
equiv-1,2026-12-24,working tree after 0852cab,equivalence,16,,,,,,,,,,,placed netlist proved equivalent to the RTL in 50 s on four threads
landing-1,2026-12-24,3d15f0c,detailed placement,16,,14800,72955,0.38,0.00,1.06 (pcie_tx_clk),-0.71,not routed,not routed,1459273,clean-clone landing checks: 7 passed in 7 min; 94.6% of flops behind a gate; placed netlist equivalent to the RTL
landing-2,2026-12-24,7aeb181,detailed placement with four scan chains,16,,14800,72998,0.39,0.00,1.10 (pcie_tx_clk),-0.66,not routed,not routed,1459781,clean-clone landing checks: 7 passed; chains stitched; placed netlist equivalent to the RTL with scan_en held at 0
global-route-1,2026-12-24,netlist of the working tree at 00:30 (after 0852cab),global route (overflow),16,,,68480,-2.43,-2.49,+0.34 (usb_clk),+0.11 (func slow),211% peak demand beside the CQ memory,not routed,1343000,clock trees and hold repair; stopped at global route; see global_route_overflow.rst
global-route-2,2026-12-24,034994c and c9a1a39,global route,16,61787,14801,81234,+0.14,0.00,+0.14 (usb_clk),+0.10 (func fast; shift +0.10),none (59 gcell edges into the reserved tenth),not routed,1568376,queue memories facing open logic; outline from the placed area of landing-2; shift hold repaired
route-1,2026-12-24,c9a1a39,detailed route and extraction,16,61787,14801,81234,-0.147,-0.147,+0.03 (usb_clk),+0.05 (func fast),none,0 (router),1568376,spi_miso misses into 5 pF plus 1.6 pF of extracted pad metal; every other path met; see first_route.rst
route-3,2026-12-24,4a6cabf,detailed route and extraction,16,61787,14801,80015,-0.035,-0.035,+0.16 (usb_clk),+0.05 (func fast; shift +0.05),none,0 (router),1563559,spi_miso and irq pads beside core_clk and their registers on its net; see first_route.rst
power-1,2026-12-24,afa61cb (routed chip of route-2),power at typ_1p20V_25C,16,,,,,,,,,,,idle std-cell power 32.7% of full load (limit 15%); half-load core 76.4% (limit 60%); no SRAM enabled at idle
signoff-1,2026-12-24,working tree after 3316b6f on the layout of route-3 with decap cells (RTL before e0e8088),whole sign-off (stopped after density),16,61787,14801,80015,met (slack 36 of 36),0.00,met,met,none,routing passes; density fails on metal 2 to 5 (M2 32.6% global; 46 windows under 25%),1563559,slack and electrical pass; clocks failed on the port registers (then listed as offsets); crossings unlisted (then listed); mutants 23 of 30; ir and power pass; see whole_signoff.rst
route-4,2026-12-24,e0b6d7a,detailed route and extraction,16,61891,14801,81316,-0.03 (flow estimate),-0.03,+0.17 (pcie_clk),+0.06 (func fast; shift +0.06),none (195 gcell edges into the reserved tenth),0 (router),1571036,RTL with the power gates and constant selects; active 37.1% and poly 16.8% with decap cells and tile fill
power-2,2026-12-24,e0b6d7a (route-4),power at typ_1p20V_25C,16,,,,,,,,,,,idle std-cell power 18.9% of full load (limit 15%); half-load core 70.5% (limit 60%); no SRAM enabled at idle
signoff-2,2026-12-24,route-4 with a42de62 configuration and abddaba views,whole sign-off (SIGNOFF FAIL; 24 passed),16,61891,14801,81316,met (slack 36 of 36),0.00,met,met,none,routing and LVS pass; DRC fails only on metal density (M2.j and 49 windows on M2 to M5),1571036,soft_reset bench run fails in the sign-off build and on both netlists; coverage and mutants stop on it; ir VDD 0.26% and VSS 0.17%; see whole_signoff.rst
route-5,2026-12-24,f8b256a (RTL f001816),detailed route and extraction; GDS with the own metal fill,16,62180,14837,81125,-0.07 (flow estimate),-0.07,+0.17 (usb_clk),+0.05 (func fast; shift +0.05),none after incremental repair,0 (router; no antenna violation),1578468,RTL with the core-reset and data-out fixes; memory clock pins rejoin their gate trees; not yet through a whole sign-off run
coverage-3,2026-12-24,5ad5c69 (clean clone),sign-off coverage check,16,,,,,,,,,,,lines 97.5% (2388 of 2448) and branches 95.7% (1386 of 1449) on the RTL with the reset and data-out fixes; the bench check passes all 16 items
fill-1,2026-12-24,45cdc9a (on route-4's sealed GDS),metal fill and the kit's density deck,16,,,,,,,,,,,own metal fill in 5.5 min; density deck passes every rule (Metal2 39.7% global; windows 32.4% lowest on Metal2); fill and slit spacing tables pass on the whole chip; the full main deck ran on a 1 mm square only; see closure_pass.rst
tree-1,2026-12-24,f8b256a (on route-4's placement),clock-tree stage and global route,16,,,82381,,,,+0.10 (every scene at global route),none,not routed,1584134,memory clock pins moved to their gate trees: core_clk tree skew 1.34 to 0.65 ns on placement estimates; hold buffers 906 to 1614 at the tree stage; see closure_pass.rst
signoff-3,2026-12-24,route-5 at 1bc0213,whole sign-off stopped at 66 min by the memory limit (second run beside it),16,62180,14837,81125,met (slack 36 of 36),0.00,met,met,none,drc and lvs not reached,1578468,gatesim passes on both netlists (only its pending row failed); mutants 25 of 30 (26 needed); ir passes; see power_pass.rst
route-6,2026-12-24,99eeee4 (RTL f72aa77; fresh clone),detailed route and extraction; GDS,16,62234,14837,81453,-0.04 (flow estimate),-0.04,+0.05 (usb_clk),+0.07 (func fast),none after incremental repair,0 (router),1588164,enables that follow the work; spi_miso only within a frame
power-3,2026-12-24,route-6,power at typ_1p20V_25C,16,,,,,,,,,,,idle std cells 20.6% of full load (3.846 of 18.715 mW; limit 15%); half-load core 51.5% (limit 60%); breakdown by class and unit
power-4,2026-12-24,route-6 RTL with the idle patch (not kept),power at global route with wires estimated,16,,,,,,,,290 gcell edges over capacity,not routed,,idle 18.5% against route-6's 21.1% at the same stage; saves 0.67 mW; not kept
scan-power-1,2026-12-24,route-5,scan shift power and static drop at 20 MHz,16,,,,,,,,,,,0101: 64.07 mW core; VDD 1.16% and VSS 0.83% (limit 2%)
tree-2,2026-12-24,route-6,make clock-tree,16,,,,,,,,,,,fails: core_clk tree skew 0.788 ns (stacked sg13g2_buf_2 over the crossbar branch)
signoff-4,2026-12-24,route-6 (fresh clone),whole sign-off with --record; stopped in lvs once route-7 replaced it,16,62234,14837,81453,met (slack 36 of 36),0.00,met,met,none,back end: Pad.fR notes and one M1.e marker,1588164,mutants 25 of 30 (survivor 29 caught; new survivor 19)
route-7,2026-12-24,a38247d (fresh clone),detailed route and extraction; GDS,16,62234,14837,82260,-0.04 (flow estimate),-0.04,+0.16 (usb_clk),+0.04 (func fast; shift +0.04),none after incremental repair,0 (router),1607118,route-6 from the tree stage without sg13g2_buf_2 in the clock trees
tree-3,2026-12-24,route-7,make clock-tree,16,,,,,,,,,,,passes: tree skew core_clk 0.452; usb_clk 0.280; pcie_clk 0.251 ns; 3418 core_clk tree buffers (route-6: 3836)
power-5,2026-12-24,route-7,power at typ_1p20V_25C,16,,,,,,,,,,,idle std cells 22.6% of full load (4.263 of 18.902 mW); half-load core 52.1%; clock tree at idle 2.875 mW (route-6: 2.473)
scan-power-2,2026-12-24,route-7,scan shift power and static drop at 20 MHz,16,,,,,,,,,,,0101: 66.29 mW core (3.48 times full load); VDD 1.18% and VSS 0.84% (limit 2%)
route-8,2026-12-24,31208c8 (route-7's placement and trees),detailed route with the Metal1 keep-out around the memories; extraction; GDS,16,62234,14837,82260,-0.04 (flow estimate),-0.04,+0.16 (usb_clk),+0.04,none,0 (router),1607118,route-7 rerouted from the detailed-route stage
signoff-6,2026-12-24,route-8,whole sign-off with --record (97 min),16,62207,14837,82277,met (slack 36 of 36; +0.142),0.00,met,met (+0.022 fast),none,0 beyond the Pad.fR notes,1607210,27 checks pass; drc failed only on its stale pending row; mutants 25 of 30 on the older bench; LVS 28 of 28
mutants-1,2026-12-24,921e0f5 bench on route-8's RTL,sign-off mutant check alone (19 min),16,,,,,,,,,,,26 of 30 over all modules (86.7%); control 16 of 20; survivor 19 caught by status_hold seed 7
tree-4,2026-12-24,route-8,make clock-tree,16,,,,,,,,,,,passes: tree skew core_clk 0.438; usb_clk 0.280; pcie_clk 0.250 ns; clock network 17.6 mW typical
power-6,2026-12-24,route-8,power at typ_1p20V_25C,16,,,,,,,,,,,idle std cells 22.6% of full load (4.265 of 18.904 mW); half-load core 52.2%
root-gate-1,2026-12-24,route-8 RTL with a gate at the core clock's root (not kept),power at global route with wires estimated,16,62325,14838,,+0.11 (after repair),0.00,,+0.10,none,not routed,,idle 14.5% against route-7's 23.1% at the same stage; make clock-tree fails (core_clk tree skew 2.45 ns: branches not balanced against the deeper gated tree)
capture-1,2026-12-24,route-8,scan capture timing probe (scripts/capture_probe.tcl),16,,,,,,,,,,,hold misses 18 (fast; worst -0.057 ns) and 20 (slow; worst -0.160 ns) at the first stage of USB crossing pointer synchronizers; setup +19.5 ns
capture-2,2026-12-25,route-9,scan capture timing probe (scripts/capture_probe.tcl),16,,,,,,,,,,,hold misses 19 (fast; worst -0.039 ns) and 6 (slow; worst -0.051 ns) at the first stage of USB crossing pointer synchronizers; setup +19.2 ns
make-signoff-1,2026-12-24,886f227 (fresh clone; layout equal to route-8),make signoff: layout; whole sign-off; own checks (140 min),16,62207,14837,82277,met (slack 36 of 36),0.00,met,met,none,0,1607210,SIGNOFF PASS (30 checks; mutants 26 of 30; record 24 of 24); own power failed on idle 22.6% (listed); scan-power stopped by hand for memory
route-9,2026-12-25,6846750 (fresh clone),GDS; root gate of the core clock; watch tree behind measured delay cells,16,62325,14838,80847,+0.020 (flow estimate),0.00,+0.24 (usb_clk),+0.06,none,0 (router),1621598,RTL 9717cb3; 2770 core tree buffers
tree-5,2026-12-25,route-9,make clock-tree,16,,,,,,,,,,,passes: tree skew core_clk 0.435; usb_clk 0.253; pcie_clk 0.193 ns; clock network 17.8 mW typical
power-7,2026-12-25,route-9,power at typ_1p20V_25C,16,,,,,,,,,,,passes: idle std cells 14.6% of full load (2.779 of 19.010 mW); half-load core 47.5%; no SRAM at idle
signoff-7,2026-12-25,route-9 (fresh clone),whole sign-off with --record; stopped at 38 min (shell ended),16,,,,,,,,,,,25 checks passed before the stop (through power); no report and no record
timing-7,2026-12-25,route-9,sign-off slack and clocks alone,16,,,,+0.225 (slack 36 of 36),0.00,met,+0.039 (fast),,,,clocks 16 of 16; clock-pin slew 110.9 ps typical
func-7,2026-12-25,route-9,sign-off bench and coverage alone,16,,,,,,,,,,,bench 17 of 17 (90.9 MB/s; latency 4); lines 98.2%; branches 96.6%
signoff-7b,2026-12-25,route-9,sign-off mutants; ir; drc; routing; lvs alone; unfinished at landing,16,,,,,,,,,,,mutants 25 of 30 (new survivor 27 in the root gate's wake); ir; drc and routing pass; lvs not ended
wake-probe-1,2026-12-25,107f478 with a bench round not committed,bench run window on the RTL and on a copy with survivor 27 applied,16,,,,,,,,,,,probe failed on the RTL itself: reads from idle -1.85 ns (two-state) and 0.76 ns (four-state) slower than with the root gate held open; same on the mutant copy
signoff-8,2026-12-25,107f478 (fresh clone; layout rebuilt by make; route-9),whole sign-off with --record (65 min),16,62298,,80847,+0.225 (slack 36 of 36),0.00,met,+0.039 (fast),none,0,1621650,SIGNOFF OPEN: 27 passed; open mutants 25 of 30; DRC no marker beyond Pad.fR; LVS 28 of 28; IR VDD 0.202%; record written
views-2,2026-12-25,107f478 (route-9 of signoff-8),make views (1 min),16,,,,,,,,,,,12 view files built; spi_miso clock-to-output 2.70/1.56/1.07 ns at slow/typ/fast in the timing models
power-8,2026-12-25,107f478 (route-9 of signoff-8),make power at typ_1p20V_25C (5 min),16,,,,,,,,,,,passes: idle std cells 14.6% of full load (2.779 of 19.010 mW); half-load core 47.5%; no SRAM at idle; equal to power-7
tree-6,2026-12-25,107f478 (route-9 of signoff-8),make clock-tree (3 min),16,,,,,,,,,,,passes: tree skew core_clk 0.435; usb_clk 0.253; pcie_clk 0.193 ns at the slow corner; clock network 17.8 mW typical; equal to tree-5
scan-power-3,2026-12-25,107f478 (route-9 of signoff-8),make scan-power (11 min),16,,,,,,,,,,,passes: 0101 VDD 1.19% (14.30 mV) VSS 0.86%; 0011 VDD 0.74% VSS 0.53%; 68.0 mW core at 20 MHz typical; highest shift clock inside 2% 33.6 MHz
release-1,2026-12-25,308a341 (fresh clone; layout of signoff-8; route-9),signoff run --release (61 min),16,,,,+0.225 (slack 36 of 36),0.00,met,+0.039 (fast),none,0,,SIGNOFF FAIL: 28 passed; failed mutants 25 of 30 (an open item fails at a release); record 24 of 24 within 2% of signoff-8
capture-3,2026-12-25,daf7ac2 probe on route-9 (parasitics of views-2),scan capture timing probe (slow and fast),16,,,,,,,,,,,hold misses 17 fast (worst -0.054) and 8 slow (worst -0.082) at the USB crossings' first synchronizer stages; setup 18.9 ns to spare
route-10,2026-12-25,b17216a (fresh clone),GDS; hold repair in scan capture beside shift,16,62325,14838,81522,+0.010 (flow estimate),0.00,+0.23 (pcie_clk),+0.05,none,0 (router),1632882,750 more buffers and delay cells than route-9; DEF equal to the scratch layout of the same flow
capture-4,2026-12-25,b17216a probe on route-10 (parasitics of its views),scan capture timing probe (slow and fast),16,,,,,,,,,,,no hold miss: worst +0.050 ns fast and +0.100 ns slow; setup 18.9 ns to spare
signoff-9,2026-12-25,b17216a (fresh clone; layout rebuilt by make; route-10),whole sign-off with --record (56 min),16,62298,,81522,+0.156 (slack 36 of 36),0.00,met,+0.045 (fast),none,0,1632931,SIGNOFF OPEN: 27 passed; open mutants 25 of 30; DRC no marker beyond Pad.fR; LVS 28 of 28; IR VDD 0.202%; record written
power-9,2026-12-25,b17216a (route-10 of signoff-9),make power at typ_1p20V_25C (6 min),16,,,,,,,,,,,passes: idle std cells 14.6% of full load (2.783 of 19.089 mW); half-load core 47.5% (9.147 of 19.242 mW); no SRAM at idle
tree-7,2026-12-25,b17216a (route-10 of signoff-9),make clock-tree (3 min),16,,,,,,,,,,,passes: tree skew core_clk 0.448; usb_clk 0.261; pcie_clk 0.204 ns at the slow corner; clock network 17.8 mW typical
scan-power-4,2026-12-25,b17216a (route-10 of signoff-9),make scan-power (9 min),16,,,,,,,,,,,passes: 0101 VDD 1.20% (14.36 mV) VSS 0.86%; 0011 VDD 0.74% VSS 0.53%; 68.3 mW core at 20 MHz typical; highest shift clock inside 2% 33.4 MHz
views-3,2026-12-25,b17216a (route-10),make views (1 min),16,,,,,,,,,,,12 view files built; spi_miso clock-to-output 2.70/1.56/1.07 ns at slow/typ/fast
equivalence-final-10,2026-12-25,b17216a (route-10),make equivalence-final,16,,,,,,,,,,,routed netlist equivalent to the RTL with scan_en and test_mode at 0
release-2,2026-12-25,5d9b615 (fresh clone; layout of signoff-9; route-10),signoff run --release (54 min),16,,,,+0.156 (slack 36 of 36),0.00,met,+0.045 (fast),none,0,,SIGNOFF FAIL: 28 passed; failed mutants 25 of 30 (an open item fails at a release); record 24 of 24 within 2% of signoff-9
make-signoff-2,2026-12-25,81b612f (fresh clone; route-10 again; DEF equal to signoff-9's),make signoff (61 min: layout 5; whole run 40; own checks 16),16,62298,14838,81522,+0.156 (slack 36 of 36),0.00,met,+0.045 (fast),none,0,1632931,SIGNOFF OPEN: 28 passed incl. record 24 of 24; open mutants 25 of 30; own checks 7 of 7 pass; make signoff fails on the sign-off step
breakdown-1,2026-12-25,b17216a (route-10 of a clean build; scripts/repair_buffers.py of this record),repair buffers by stage and net (under 1 min),16,62325,14838,81522,,,,,,,,16806 repair buffers: high fanout 8929 (scan enable tree 2811; seven reset trees 2792); short nets 3055; setup repair 2280; long wires 1879; memory outputs 602; scan ports 61; 12298 kept from global placement's design repair
clock-power-1,2026-12-25,b17216a (route-10 of a clean build; power-9's activity),clock power by domain and level at typ_1p20V_25C (3 min),16,,,,,,,,,,,clock cells 1.524 idle and 9.858 mW full load (power-9's clock tree exactly); register clock pins 0.919 and 5.754; memory clock pins 0 and 0.047 (estimate); idle 86.6% in the usb and pcie trunks and core_clk's branch ahead of the root gate
clock-power-2,2026-12-25,b17216a (route-10; sign-off typical extraction of signoff-9),clock power cross-check on the sign-off extraction (3 min),16,,,,,,,,,,,clock cells 1.506 and 9.743 mW; standard cells 2.765 and 18.935 mW; idle 14.6%
skew-1,2026-12-25,b17216a (route-10; tree-7's session),core_clk branches at the slow corner (1 min),16,,,,,,,,,,,tree skew 0.448 ns from 2.958 (USB status queue entry 1) to 3.406 (crossbar read data behind eight register gates 1300 um from the crossbar's unit gate)
timing-capture-1,2026-12-25,04f387d configuration on route-10 (b17216a build),"signoff run --only timing,crossings (6 min)",16,,,,+0.156 (slack 51 of 51),0.00,met,+0.045 (fast),,,,capture mode timed by sign-off for the first time: setup +19.215 ns and hold +0.093 ns (slow); hold +0.045 ns (fast); clocks sdc constrained exceptions crossings pass
mutants-patience-1,2026-12-25,9a6a55f with patience 90 (not committed),signoff run --only mutants (11 min),16,,,,,,,,,,,same draw and verdicts as signoff-9: 25 of 30 all; control 16 of 20; no survivor's proof decided (each cut at 20 s of CPU as at patience 3); raised setting not kept
f11-1,2026-12-25,44f2dfd with flow/scan_stitch.tcl removed (not committed),make place from route-10's floorplan (13 s),16,,,,,,,,,,,placement stops with an error naming flow/scan_stitch.tcl and make exits 2; before 44f2dfd the stage was skipped
route-10b,2026-12-25,04f387d (fresh clone; committed capture SDC),make layout from scratch (9 min; beside other runs),16,62325,14838,81522,,,,,,,,final.def byte-equal to route-10's: the committed capture SDC times exactly as the generated one did
survivor-trial-1,2026-12-25,4fa7f89 and d7a6dbd (RTL 9a6a55f),bench runs errors and status_hold on sign-off's mutated model with mutants 97 90 91 and none,16,,,,,,,,,,,97 fails errors (data-in phase never ends); 90 and 91 fail status_hold (TASK SET FULL behind an ABORT TASK); both runs pass with no mutant
trace-diff-1,2026-12-25,e111826 (RTL 9a6a55f) with a port tracer outside the bench,every bench run on the mutated model with no mutant and with mutants 0 10 16 19 27 105,16,,,,,,,,,,,only mutant 10 changes a port (outbound TLPs one pcie_tx_clk cycle sooner with the same bytes); the other five change no output in any cycle
bench-survivors-1,2026-12-25,4fa7f89,sign-off design and bench alone,16,,,,,,,,,,,design 14 of 14; bench 17 of 17; runs 53 s in all (errors 8.2 s; status_hold 3.3 s)
signoff-10,2026-12-25,04f387d (fresh clone; route-10b; DEF equal to route-10's),steps of make signoff with --record (whole run 64 min; own checks 25 min),16,62298,14838,81522,+0.156 (slack 51 of 51),0.00,met,+0.045 (fast),none,0,1632931,SIGNOFF OPEN: 27 passed; open mutants 25 of 30; first whole run with the capture mode (setup +19.686 and hold +0.045 ns worst); own checks 7 of 7 pass with route-10's figures; runs/signoff.csv rewritten
views-4,2026-12-25,04f387d (route-10b),make views (1 min),16,,,,,,,,,,,13 view files built; the capture constraints join the functional and shift ones
make-signoff-3,2026-12-25,74269b4 (fresh clone),make signoff (cut off),16,,,,,,,,,,,cut off by a machine shutdown during its drc and lvs checks; its logs were lost with the machine; it decides nothing and make-signoff-4 repeats it
make-signoff-4,2026-12-25,5b65b1c (fresh clone; empty build folder),make signoff (148 min: layout 11; whole run 94; own checks 43 beside release-3),16,62298,14838,81522,+0.156 (slack 51 of 51),0.00,met,+0.045 (fast),none,0,1632931,SIGNOFF OPEN: 28 passed incl. record 24 of 24; open mutants 25 of 30 (control 19 of 20); the 22 recorded figures equal signoff-10's; own checks 7 of 7 pass; make signoff fails on the sign-off step
release-3,2026-12-25,5b65b1c (fresh clone; layout of make-signoff-4; route-10b),signoff run --release (106 min beside other runs),16,,,,+0.156 (slack 51 of 51),0.00,met,+0.045 (fast),none,0,,SIGNOFF FAIL: 28 passed; failed mutants 25 of 30 (control 19 of 20; an open item fails at a release); record 24 of 24 within 2% of signoff-10
landing-checks-5,2026-12-25,9b9b9de (fresh clone; empty HOME),.ci/run (10 min beside release-3),16,,,,,,,,,,,checks: 8 passed; 0 failed
directed-1,2026-12-25,c68bcae RTL with the directed test of 0019618,make directed (2 min),16,,,,,,,,,,,DIRECTED FAIL: 31 of 233 inbound starts (offsets 139 to 169 pcie cycles after the first byte): the rest of a TLP cut by a core soft reset executed as requests (marker written; page_error; window_error); outbound 185 starts pass
directed-2,2026-12-25,b4cd305 with the directed test,make directed (2 min),16,,,,,,,,,,,DIRECTED PASS: inbound 233 starts (cut TLP dropped at 37); outbound 185 starts (cut to zeros at 135)
trace-1,2026-12-25,c68bcae (route-10's place.odb),clock-tree stage up to setup repair with the trees traced,16,,,,,,,,,,,setup repair's buffer removal rebuilt the constant scan_en tree: 349 buffers out and 239 rebuffer in; no path through it
trace-2,2026-12-25,c68bcae (route-10's place.odb),the same with -skip_buffer_removal,16,,,,,,,,,,,scan_en tree untouched (0 new and 0 gone)
dist-2,2026-12-25,working tree after c68bcae,clock tree (stopped by the tree check),16,,,,,,,,,,,reset_tree_core slew at a load 1.029 over 0.625 ns: port registers moved beside their pads
dist-3,2026-12-25,working tree after c68bcae,clock tree (stopped by the tree check),16,,,,,,,,,,,reset_tree_datapath slew at a load 0.632 over 0.625 ns on the clock-tree stage's estimate
dist-5,2026-12-25,working tree after c68bcae,global route,16,62325,14838,82027,+0.15,0.00,+0.31 (pcie_clk; usb_clk),-0.22 (func fast; shift -0.22),one gcell edge (GRT-9014),not routed,1641689,scan_en and reset trees: 11760 repair buffers (route-10 16806) and 4799 tree cells; hold missed at one scan hop so detailed routing not run
tie-0,2026-12-25,be83ec9,global route (stopped by the tree check: reset_tree_usb_core least delay 0.327 under 0.359 ns),16,43755,14840,55672,+0.22,0.00,+0.25 (pcie_clk; usb_clk),+0.10 (func fast; shift +0.10),none (352 gcell edges into the 10% reserve),not routed,1517357,before the tie clusters: 10400 repair buffers at global route with 1296 on the constant nets; 1710 tie cells; 64210 cells at global route; figures from the global route stage rerun with the check's error caught
tie-1,2026-12-25,working tree after be83ec9,detailed placement (stopped by the tie check),16,43755,14840,,,,,,,,,a load 195.1 um from its tie cell: legalization moved a flop that global placement had left over a macro
tie-2,2026-12-25,working tree after be83ec9,global route (stopped by the tree check: reset_tree_usb_core least delay 0.310 under 0.359 ns),16,43755,14840,53891,+0.29,0.00,+0.29 (usb_clk),+0.10 (func fast; shift +0.10),none (70 gcell edges into the 10% reserve),not routed,1499034,tie clusters: 9083 repair buffers at global route (tie-0 10400) and none on a tie net; 1226 tie cells (tie-0 1710); 61970 cells at global route (tie-0 64210); figures from the global route stage rerun with the check's error caught
rtl-1,2026-12-25,wip commits 12591d2 to 6dde56d (storage RTL of release 1.1),synthesis and detailed placement after each change (4 threads),16,43788,14838,56412,,,,,,,,crossing entries without enable and reset 73157 to 62370 placed; ring lanes 57231; landings and header 56224; pointer form 56416 (no gain); landing resets off 56412; hold-mux flops 7647 to 590; bench 24 of 24 and equivalence at each step
rtl-depth-1,2026-12-25,6dde56d with the outbound crossing at 32 words (not committed),bench runs and seeds 1 to 8 of full_load,16,,,53322,,,,,,,,all 24 bench runs pass at 32 words but full load misses 90 MB/s at seeds 2 4 5 8 (four-state) and 2 (two-state); at 64 words all 16 pass; depth kept at 64 (review row S3)
gate-1,2026-12-25,wip commits b353b97 to 1f95f14,synthesis and detailed placement after each group (4 threads),16,42600,14840,54518,+0.54,0.00,,,,,,own gates for the CDB words, data-out low word and pair, mailbox results, executor header and write words: 55672 to 54518 placed; hold-mux flops 557 to 128; bench, reset check, directed test and equivalence pass at each step
clk-f,2026-12-25,wip-clk fcea124 and aac9a91 on release 1.0.1's RTL,make layout and make power (4 threads),16,62325,14838,,+0.010,0.00,+0.18 (usb_clk),+0.04,none,0,,clock entry regions and unit gates with copies: idle 2.255 of 19.561 mW (11.5%); core_clk skew 0.349 ns; equivalence of the routed netlist undecided (1203 registers without partner); copies not kept
clk-g,2026-12-25,the same with unit_span above the core side,make layout (4 threads),16,62325,14838,,,,,,,,,no gate copies: equivalence passes in 26 s; core_clk skew 0.457 ns
route-11,2026-12-25,int branch with RTL 6dde56d and b4cd305 and the trees of d791aef,make layout (8 threads),16,43755,14840,64210,+0.010,0.00,+0.19 (pcie_clk; usb_clk),+0.06 (fast),none,0,1517357,first layout of the release 1.1 storage RTL: power rose to 21.685 mW full load and 3.523 mW idle (16.2%); core_clk skew 0.505 ns; 10400 repair buffers with 1284 on the one tie net
route-12,2026-12-25,int branch with the tie clusters,make layout (3 threads),16,43755,14840,61970,+0.010,0.00,+0.21 (usb_clk),+0.06 (fast),none,0,1499034,tie clusters take the 1284 buffers off the constant net; scan shift passes with 7360 tied flops counted apart
removal-demo-1,2026-12-25,route-12's global route with 1.0 ns of hold uncertainty on every clock (not committed),the tree check alone,16,,,,,,,,,,,the removal branch of the tree check fails on every reset tree (slack -0.157 to -0.345 ns) and exits 1
route-13,2026-12-25,dfed69e (int merged into main),make layout (8 threads),16,42600,14840,61797,+0.010,0.00,+0.25 (usb_clk),+0.06 (fast),none,0,1502878,release 1.1 RTL with own gates for the remaining hold muxes; clock entry regions and unit gates at their registers without copies; trees and tie clusters
directed-3,2026-12-25,d1b5d8d (the directed test with the pcie soft reset case),make directed (3 min),16,,,,,,,,,,,DIRECTED PASS: 40 pcie reset starts; the writes that wait whole in the bridge are dropped with their credits; inbound and outbound sweeps pass
directed-4,2026-12-25,the same test on a copy of the RTL with the pcie domain's reset source tied to rst_n (sign-off survivor 7; not committed),make directed (3 min),16,,,,,,,,,,,DIRECTED FAIL: all 40 pcie starts fail (a waiting write executed after the pcie reset); the directed test catches survivor 7 that the locked bench misses
landing-checks-6,2026-12-25,13ffa3f (fresh clone; empty HOME),.ci/run (11 min beside signoff-11),16,,,,,,,,,,,checks: 9 passed; 0 failed (the directed test among them)
breakdown-13,2026-12-25,dfed69e (route-13),make cell-breakdown and make repair-buffers,16,42600,14840,61797,,,,,,,1502878,9324 repair buffers (2294 high fanout; 2722 short nets; 1901 setup; 1741 long wires; 610 memory outputs; 56 scan ports); 3932 tree cells and 1210 tie clusters with no repair buffer on their nets; 3882 hold buffers
power-13,2026-12-25,route-13 with the power check of 13ffa3f,make power (20 min beside signoff-11),16,,,,,,,,,,,standard cells idle 2.141; half load 10.854; full load 18.863 mW; idle 11.4%; half-load core 57.5%; no SRAM at idle; the check of dfed69e (tie outputs at default activity) read 2.652 and 18.696 mW (14.2%)
clock-power-13,2026-12-25,route-13 with power-13's activity,make clock-power (3 min),16,,,,,,,,,,,clock cells 0.945 and 9.067 mW; ungated branches at idle with their pins: core_clk 0.490; usb 0.715; pcie 0.649 mW (route-10: 0.703; 0.890; 0.816)
tree-13,2026-12-25,route-13,make clock-tree and make clock-skew-branches (8 min),16,,,,,,,,,,,CLOCK-TREE PASS; tree skew at slow: core_clk 0.460 (2.796 outbound crossing entries to 3.256 SPI shift register); usb_clk 0.220; pcie_clk 0.215 ns; clock network 16.28 mW at full activity
signoff-11,2026-12-25,dfed69e (fresh clone; route-13's build),whole sign-off run with --record (97 min beside other runs),16,42573,14840,61797,-0.038 (slack 50 of 51),-0.038,+0.21 (usb_clk; flow),+0.029 (fast),none,0,1502960,SIGNOFF FAIL: 26 passed; slack fails on one endpoint (root gate's enable register; -0.038 ns slow); mutants 24 of 30 all (survivor 7 new) and 19 of 20 control; DRC and LVS (28 of 28) and routing pass; IR VDD 0.231% VSS 0.147%; coverage lines 98.3% branches 97.0%; runs/signoff.csv rewritten
equivalence-final-13,2026-12-25,dfed69e (route-13; signoff-11's clone),make equivalence-final (1 min),16,,,,,,,,,,,EQUIVALENT (exit 0): the routed netlist of route-13 equals the RTL with scan_en and test_mode at 0
route-14,2026-12-25,7cddbe3 (int with the receive ring's staging register and the data-pin isolation; design of 56217ae),make layout (8 threads),16,42674,14880,61364,+0.000,0.00,+0.20 (usb_clk; flow),+0.02 (flow),none,0,1493694,no sign-off run yet
power-14,2026-12-25,route-14 with the power check of 13ffa3f,make power (20 min beside signoff-11's steps),16,,,,,,,,,,,standard cells idle 2.254; half load 7.840; full load 16.692 mW; idle 13.5%; half-load core 47.1%; no SRAM at idle; full load meets the 17.5 mW release target and idle misses 12%
tree-14,2026-12-25,route-14,make clock-tree (5 min),16,,,,,,,,,,,CLOCK-TREE FAIL: core_clk tree skew 0.506 ns at slow over 0.5 (usb_clk 0.221; pcie_clk 0.218); route-13 had 0.460 with the same tree scripts
landing-checks-7,2026-12-25,56217ae (fresh clone; empty HOME),.ci/run (10 min),16,,,,,,,,,,,checks: 9 passed; 0 failed (directed test with the pcie soft reset case)
landing-checks-8,2026-12-25,64d7c85 (fresh clone; empty HOME),.ci/run (9 min),16,,,,,,,,,,,checks: 9 passed; 0 failed (after the pending rows of release 1.1)
skew-fc-1,2026-12-25,route-13 (dfed69e),estimates only,16,,,,,,,,,,,route-13's global route estimated from the extraction rules: core_clk tree skew 0.461 ns (2.798 to 3.260) against 0.460 ns extracted (2.796 to 3.256); the same branches at both ends
skew-fc-2,2026-12-25,route-13 (dfed69e),estimates only,16,,,,,,,,,,,route-13's clock-tree stage on the layer values: 0.308 ns (3.040 to 3.348); from the extraction rules 0.392 ns (2.807 to 3.199); routed 0.460 ns: the builder balanced on estimates that missed each branch by its own amount
skew-cts-0,2026-12-25,aaee27c,clock tree (2 threads),16,42600,14840,60210,+0.180,0.00,-0.01 (usb_clk),-0.24 (fast),,,1488882,route-13's clock-tree stage again: the same figures as route-13's
skew-cts-1,2026-12-25,aaee27c with estimates from the extraction rules in the clock-tree stage (not committed),clock tree (2 threads),16,42600,14840,58516,+0.210,0.00,+0.45 (usb_clk),+0.10 (fast),,,1457083,1694 fewer cells and hold met; core_clk tree skew 0.328 ns on the same estimates against 0.392 ns for skew-cts-0
skew-cts-2,2026-12-25,aaee27c with the builder's skew bound at 0.3 ns (not committed),clock tree (2 threads; stopped),16,42600,14840,,,,,-0.656,,,,the builder built the same core tree as with 0.5 ns and reported its 888.7 ps of skew as within the bound; hold repair then ended at -0.656 ns and the stage stopped on a tie cluster cell without a net (guard added in 959e33e); the bound does not reach the branches behind gates
skew-gr-1,2026-12-25,959e33e and 755d94c (working tree),global route (2 threads),16,42600,14840,59449,+0.080,0.00,+0.43 (usb_clk),+0.10 (fast),none,,1464629,balance step at the clock-tree and global-route stages: core_clk tree skew 0.300 ns on the global routes (check on their estimates)
skew-route-1,2026-12-25,755d94c,make layout (4 threads),16,42600,14840,59449,-0.080,-0.14,+0.22 (usb_clk),+0.09 (fast),none,0,1464629,core_clk tree skew 0.320 ns; 2134 hold buffers; spi_miso -0.082 and irq -0.064 ns: a hold chain and an inverter chain on the pad wires and the registers made smaller
skew-route-2,2026-12-25,755d94c with every load but the pad behind a buffer (not committed),make layout (4 threads),16,42600,14840,58934,-0.130,-0.13,+0.21 (usb_clk),+0.09 (fast),none,0,1469762,the pads sat behind placement's chains so the pad pins went behind the new buffer too: irq -0.130 ns
skew-route-3,2026-12-25,the same with the pad pins straight on their registers (not committed),make layout (4 threads),16,42600,14840,59566,-0.070,-0.12,+0.14 (usb_clk),+0.08 (fast),none,0,1466814,the repairs made the registers smaller again: spi_miso -0.066 and irq -0.050 ns
skew-route-4,2026-12-25,the same with a buf_16 on each pad pin (not committed),make layout (4 threads),16,42600,14840,59688,-0.050,-0.05,+0.22 (usb_clk),+0.09 (fast),none,0,1468904,spi_miso -0.054 ns and irq +0.072 ns; a buffer costs more than it gains on the tristate pad
skew-route-5,2026-12-25,the same with the pad pins straight on their registers kept at the larger size (not committed),make layout (4 threads),16,42600,14840,59399,-0.0002,0.00,+0.21 (usb_clk),+0.09 (fast),none,0,1466062,core_clk tree skew 0.302 ns; 2308 hold buffers; spi_miso -0.0002 ns
skew-route-6,2026-12-25,567d61d less two comment changes (skew-route-7 on 567d61d itself gave equal figures and equivalence),make layout (4 threads),16,42600,14840,58924,+0.003,0.00,+0.21 (usb_clk),+0.08 (fast),none,0,1462278,core_clk tree skew 0.296 ns (2.545 to 2.840; route-13 0.460); 2174 hold buffers (route-13 3882); clock network 15.17 mW typical (route-13 16.28); clock-tree passes; equivalence-final EQUIVALENT (exit 0)
skew-route-7,2026-12-25,567d61d,make layout (4 threads),16,42600,14840,58924,+0.003,0.00,+0.21 (usb_clk),+0.08 (fast),none,0,1462278,the commit itself built again: figures and scenes equal to skew-route-6; core_clk tree skew 0.296 ns; equivalence-final EQUIVALENT (exit 0)
landing-checks-9,2026-12-25,3909c3f (fresh clone; empty HOME),.ci/run (8 min),16,,,,,,,,,,,checks: 9 passed; 0 failed (with the tree balance merged)
route-15,2026-12-25,e22913e (the tree balance merged on route-14's RTL),make layout (8 threads; 10 min),16,42674,14880,59179,-0.370,-1.37,+0.16 (usb_clk),+0.07 (fast),none,0,1456731,the final extraction read core_clk setup -0.370 ns on an and-or cell driving 660 um of wire that global route passed at +0.090 ns; core_clk tree skew 0.279 ns (tree-15)
tree-15,2026-12-25,route-15,make clock-tree (4 min),16,,,,,,,,,,,CLOCK-TREE PASS: core_clk tree skew 0.279 ns at slow (route-14 0.506); usb_clk 0.187; pcie_clk 0.139
power-15,2026-12-25,route-15,make power (8 min),16,,,,,,,,,,,standard cells idle 2.014; half load 7.157; full load 15.403 mW; idle 13.1%; half-load core 46.6%; free roots at idle: usb 0.324 + 0.395 mW of pins (192 sinks); pcie 0.317 + 0.248 (59); core 0.183 + 0.299 (60) (clk-power-15)
eco-1,2026-12-25,route-15 with the first ECO stage (80b12dd),make finish (8 threads; 45 s),16,,,59179,+0.000 (spi_miso),0.00,+0.15 (usb_clk),+0.07 (fast),none,0,,8 cells resized on extracted parasitics; every register end +0.10 ns or more; spi_miso 0.000 (its pad takes 4 of 4.75 ns)
bench-idle-1,2026-12-25,75daa80 (the watch gates),make bench (5 min),16,,,,,,,,,,,24 of 24 runs pass (12 two-state; 12 four-state); make directed and make reset-x pass; equivalence EQUIVALENT
route-16,2026-12-25,75daa80 with the name fix of 8ed198b,make layout (8 threads; 12 min),16,42414,14888,59318,+0.000 (spi_miso),0.00,+0.23 (usb_clk),+0.10 (fast),none,0,1458720,the watch gates; global route read core_clk -0.340 ns and the final extraction 0.000; the first try stopped at the clock-tree stage on a tie cell name that placement had given
st-16,2026-12-25,route-16 with the ECO of 8b33590,signoff run --only timing (10 min),16,,,,,,,,,,,slack: func setup -0.036 ns at slow on five bank 0 read data registers where the flow read +0.053 (clock tree 0.2 ns slower and a buf_1 on 120 fF of wire 30 ps slower); electrical: bank 2 read enable slew 0.671 ns against 0.595
eco-16,2026-12-25,route-16 with the ECO of f73a2fe,make finish (8 threads; 1 min),16,,,59337,+0.000 (spi_miso),0.00,+0.23 (usb_clk),+0.10 (fast),none,0,1458894,eight buf_1 one size up on register paths under the 0.15 ns margin (+0.053 to +0.387 ns at the worst); the repair's own setting for area per period was tried and changed nothing; worst register end +0.22 ns
st-16c,2026-12-25,route-16 with the ECO of the head (slew and load in hand),signoff run --only timing (8 min),16,,,,,,,,,,,parasitics; electrical; corners and slack pass: func setup +0.097 (slow) +1.953 (typ) +2.529 (fast); hold +0.154 (slow) +0.048 (fast); shift setup +19.277 ns
power-16,2026-12-25,route-16 (ECO of f73a2fe less the slew repair),make power (9 min),16,,,,,,,,,,,standard cells idle 1.739; half load 7.132; full load 15.753 mW; idle 11.0%; half-load core 45.4%; the watch gates took idle from 2.014 (power-15) to 1.739 mW
tree-16,2026-12-25,route-16,make clock-tree (4 min),16,,,,,,,,,,,CLOCK-TREE PASS: core_clk tree skew 0.320 ns at slow; usb_clk 0.132; pcie_clk 0.175
targets-16,2026-12-25,route-16,make release-targets,16,,,,,,,,,,,RELEASE-TARGETS PASS: 59337 placed cells; 8903 repair buffers; none on the trees; full load 15.753 mW; idle 11.0%; core_clk skew 0.320 ns
landing-checks-10,2026-12-26,cd34327 (fresh clone; empty HOME),.ci/run (10 min),16,,,,,,,,,,,checks: 9 passed; 0 failed (watch gates; ECO stage); clock-gating 14647 of 14888 flops (98.4%)
make-signoff-5-layout,2026-12-26,cd34327 (fresh clone; empty build),the layout stages of make signoff SIGNOFF_RECORD=--record (8 threads),16,42414,14888,59337,,,,,,,,final.def equal to route-16's with the ECO of 0151139 byte for byte; so st-16c; power-16; tree-16 and targets-16 hold for the release layout
equivalence-final-16,2026-12-26,route-16 (ECO of 0151139),make equivalence-final (22 s),16,,,,,,,,,,,EQUIVALENT (exit 0): the routed netlist against the RTL with scan_en and test_mode at 0
views-16,2026-12-26,route-16,make views (3 min; 2 threads),16,,,,,,,,,,,hand-off views written: GDS; LEF; Liberty and SPEF of the three corners; netlists; SDC of the three modes
make-signoff-5a,2026-12-26,cd34327 (fresh clone; empty build),make signoff SIGNOFF_RECORD=--record (stopped at 01:25),16,,,,,,,,,,,stopped: the mutant check stopped in 11 s on the module run_hold; which the design description did not list; the layout equalled route-16's; the rest of its sign-off run passed up to DRC
signoff-12,2026-12-26,b314d6f (route-16 rebuilt by make-signoff-5),signoff run --record inside make signoff (94 min),16,42387,,59337,+0.097,0.00,+0.39 (usb_data outputs),+0.048 (fast),none,0,1458900,SIGNOFF OPEN: 27 checks pass; mutants 23 of 30 (survivors 0 7 10 14 17 20 24); control 18 of 20; lines 98.3%; branches 97.1%; 90.9 MB/s; 4 cycles; IR VDD 0.163% VSS 0.108%; LVS 28 of 28; DRC and routing clean; record written (22 figures)
directed-5,2026-12-26,b6f4bf4,make directed (watch_gate beside core_reset_tlp),16,,,,,,,,,,,both pass; the usb and pcie copies of root_enable fell 7 times each and were held 3 cycles each time; no watch clock edge at idle
directed-6,2026-12-26,b6f4bf4 on a copy of the RTL with signoff-12's survivor 14 applied,make directed DIRECTED_TESTS=watch_gate DIRECTED_RTL_DIR=copy,16,,,,,,,,,,,FAIL as wanted: usb and pcie copies held 1 cycle after they fell
directed-7,2026-12-26,b6f4bf4 on a copy of the RTL with signoff-12's survivor 24 applied,make directed DIRECTED_TESTS=watch_gate DIRECTED_RTL_DIR=copy,16,,,,,,,,,,,FAIL as wanted: the pcie watch clock rose 300 times in 3 us at idle
make-signoff-5,2026-12-26,b314d6f (fresh clone; empty build),make signoff SIGNOFF_RECORD=--record (153 min: layout 13; whole run 94; own checks 46 beside release-4),16,42414,14888,59337,+0.097,0.00,,+0.048 (fast),none,0,1458894,final.def equal to route-16's; signoff-12 SIGNOFF OPEN (27 pass; mutants open); own checks 9 of 9 pass: scan shift 4 x 3714 flops; power idle 11.0% half 45.4%; clock tree core_clk 0.320 ns; release targets 6 of 6; scan-shift drop VDD 1.12% VSS 0.79%; directed 233 inbound and 185 outbound starts; make signoff fails on the sign-off step (mutants)
landing-checks-11,2026-12-26,24c7650 (fresh clone; empty HOME),.ci/run (13 min; beside release-4),16,,,,,,,,,,,checks: 9 passed; 0 failed (with the watch_gate directed test and the design description fix)
release-4,2026-12-26,e5671a6 (fresh clone; make-signoff-5's layout),signoff run --release,16,,,,,,,,,,,SIGNOFF FAIL bridge_chip (not signed off): 28 passed; failed: mutants; not applicable: lock; frozen; rebuilt; levels; faults; PASS record 24 of 24 items passed; 0 s
throughput-8,2026-12-26,35b59c5,bench full_load workload in the two-state build (a copy with a 2 ms window after 0.5 ms of traffic and a 20 ms drain),16,,,,,,,,,,,109.6 MB/s with READs and WRITEs of 1 to 8 blocks; BENCH PASS; the sign-off bench check's 200 us window gives 90.9 MB/s (signoff-12)
throughput-64,2026-12-26,35b59c5,bench full_load workload as throughput-8 with 64 blocks per command,16,,,,,,,,,,,90.1 MB/s; BENCH PASS; a first try with the unchanged 200 us window and 2 ms drain failed on the drain (16 commands of 32 KiB need about 5 ms at 90 MB/s) and gave no figure
bench-old-1,2026-12-26,bench of 73d28d6 around the RTL of 35b59c5 (release 1.1),make bench-two-state (19 runs),16,,,,,,,,,,,12 earlier runs pass; all 7 new runs fail (ABORT TASK not answered within 50 us in four; data-in word after a usb soft reset cut its phase; INQUIRY page data; READ CAPACITY(16) refused)
crossings-2,2026-12-26,35b59c5 with the reset entry limited to the reset_sync chains,signoff --only crossings on a placed DEF,16,,,,,,,,,,,FAIL: 38 crossings without an entry (soft resets through reset pins into pcie flags and u_core_up_sync); crossings-1 with the old entry passed
crossings-4,2026-12-26,cc87a1e (mended RTL; final reset entry),signoff --only crossings on a placed DEF,16,,,,,,,,,,,PASS 11 of 11; crossings-5 (the final entry on 35b59c5's netlist) fails with 21 unlisted
bench-fix-2,2026-12-26,merge of the six mends before cf3477c,make bench-two-state and bench-sim (19 runs),16,,,,,,,,,,,two-state usb_reset_read failed (the reset's start missed in zero-delay simulation); four-state reset_sweep failed (ABORTED COMMAND for an INQUIRY ended 545 ns before the reset)
bench-fix-1,2026-12-26,cf3477c,make bench-two-state; make bench-sim; make directed,16,,,,,,,,,,,19 of 19 runs pass in both builds; core_reset_tlp and watch_gate pass
landing-checks-12,2026-12-26,cf3477c (fresh clone; empty HOME),.ci/run (11 min at 4 flow threads),16,,,,,,,,,,,passed
route-17,2026-12-26,cf3477c,final (8 threads),16,44346,15595,62053,-0.010 (spi_miso),-0.01,+0.180 (usb_clk),+0.090,0,0,1532961,internal paths +0.344 in the flow; st-17 (sign-off slack and electrical): setup -0.144 ns on a waiting-queue entry into a clock gate enable and 2 memory address pins over their slew limit
route-17c,2026-12-26,db46692,final (8 threads),16,44346,15595,61887,-0.010 (spi_miso),-0.01,+0.290 (usb_clk),+0.090,0,0,,ECO with 7% more late data derate and memory input buffers (323 cells up; 2 buffers); st-18 on route-17b +0.162 ns with the slew miss; st-19: slack 51 of 51 (+0.141 setup; +0.045 hold) and electrical 28 of 28; xs-19: design; size; structure; crossings pass
own-18,2026-12-26,73d28d6 (route-17c's build; final DEF equal to make-signoff-6's),the own-check steps of make signoff without the sign-off run,16,,,,,,,,,,,8 of 9 pass: scan shift (4 chains of 3891/3891/3891/3890 flops); reset-x; clock gating 98.5% (15354 of 15595); power (idle 12.9%; half load 47.2%; no SRAM at idle); utilization 39.1%/53.1%; clock tree (core_clk skew 0.359 ns); scan-power (VDD 1.17%; VSS 0.84%); directed; release-targets FAIL on idle 12.9% against 12%
power-16b,2026-12-26,b314d6f rebuilt (4 threads),make layout then make power,16,,,,,,,,,,,idle 1.739; half 7.132; full 15.753 mW: equal to power-16; for comparison with route-18
clock-power-18,2026-12-26,73d28d6 (route-17c's build),make clock-power,16,,,,,,,,,,,idle clock cells 0.901 mW; pcie clock mux free root 0.378 mW (31 cells; 47 sinks); usb free root 0.270; core_clk pad root 0.216
clock-power-16b,2026-12-26,b314d6f rebuilt,make clock-power,16,,,,,,,,,,,idle clock cells 0.774 mW; pcie clock mux free root 0.282 mW (29 cells; 46 sinks); usb free root 0.255; core_clk pad root 0.201
make-signoff-6,2026-12-26,db46692 (fresh clone; empty build),make signoff SIGNOFF_RECORD=--record (layout 8 min; whole run 62 min; own checks 34 min),16,44346,15595,61887,+0.141,0.00,,+0.045,0,0,1532190,final DEF equal to route-17c's byte for byte (the layout is called route-18); 104 min in all; own checks 8 of 9 as in own-18 (release-targets fails on idle 12.9%); make signoff fails on the sign-off step (mutants) and on release-targets
signoff-13,2026-12-26,db46692 (make-signoff-6's clone and layout),signoff run --record (62 min),16,44346,15595,61887,+0.141,0.00,,+0.045,0,0,1532190,SIGNOFF OPEN: 27 passed; open: mutants (22 of 30 over all modules; control 17 of 20); slack 51 of 51; LVS 28 of 28; DRC and routing clean; IR VDD 0.155% VSS 0.120%; coverage 98.0%/97.0%; 90.9 MB/s; 4 cycles; record written to runs/signoff.csv
landing-checks-13,2026-12-26,8f647e5 (fresh clone; empty HOME),.ci/run (11.5 min at 4 flow threads; beside make-signoff-6's own checks),16,,,,,,,,,,,checks: 9 passed; 0 failed (19 bench runs in the four-state simulator; the sign-off function checks with the extra bench)
bench-old-2,2026-12-27,88a23ee's bench around the RTL of 21357ef,bench run abort_usb_reset in the two-state build and in the four-state simulator,16,,,,,,,,,,,FAIL in both: a data word of the aborted READ after the usb soft reset in 3 READ rounds (two-state; resets 336/811/937 ns after the ABORT TASK IU was read) and 4 (four-state); the INQUIRY part passes; usb_reset_read and abort_behind_own_phase pass
bench-fix-4,2026-12-27,88a23ee's bench around the data mover of 05a9fb8,bench run abort_usb_reset in both builds,16,,,,,,,,,,,pass in both (10.2 s two-state; 2.4 s four-state); READ part 6 rounds met the phase open and 3 had its end on the bus before the reset; INQUIRY part 3 and 2
bench-fix-5,2026-12-27,05a9fb8,make bench-two-state (the 19 runs before abort_usb_reset),16,,,,,,,,,,,19 of 19 pass
route-19,2026-12-27,39896b2 (RTL 05a9fb8),make layout to GDS (8 threads; about 8 min),16,44291,15595,61386,0.000 (flow),0.00,+0.280 (usb_clk),+0.070,0,0,1528565,ECO stage: flow setup -0.330 (core_clk) and -0.180 (usb_clk) to 0.000 and +0.280 with 152 cells one size up; no memory input buffered; 8579 repair buffers
signoff-14,2026-12-27,54d4d50 (route-19's build; extra bench without abort_usb_reset),signoff run without --record (88 min beside own-19 and landing-checks-14),16,44264,15595,61386,+0.007,0.00,,+0.010,0,0,1528600,SIGNOFF FAIL: 28 passed; record failed against route-18's figures (wire length 6.594e6 against 6.455e6 um; excepted endpoints 17479 against 17491); mutants open 22 of 30 (control 17 of 20) with signoff-13's survivors; setup +0.007 on u_core/u_xbar/clockgate$_20/GATE; hold +0.010 into u_bank5 A_DIN[36] (fast)
own-19,2026-12-27,39896b2 (route-19's build),the own-check steps of make signoff without the sign-off run,16,,,,,,,,,,,9 of 9 pass: idle 11.9% (1.753 of 14.673 mW); half load 46.2%; clock gating 98.5%; core_clk tree skew 0.265 ns; scan-shift VDD 1.18%; release targets all met (61386 cells; 8579 repair buffers); the pending row of the release targets was then removed
landing-checks-14,2026-12-27,22feb23 (fresh clone; empty HOME),.ci/run (13.6 min at 4 flow threads; beside make-signoff-7),16,,,,,,,,,,,checks: 9 passed; 0 failed (20 bench runs in the four-state simulator; the sign-off function checks with the extra bench)
make-signoff-7,2026-12-27,22feb23 (fresh clone; empty build),make signoff SIGNOFF_RECORD=--record (layout 9 min; whole run 87 min beside landing-checks-14; own checks 36 min),16,44264,15595,61386,+0.007,0.00,,+0.010,0,0,1528600,final DEF equal to route-19's byte for byte; 132 min in all; own checks 9 of 9 as in own-19; make signoff fails on the sign-off step alone (SIGNOFF OPEN)
signoff-15,2026-12-27,22feb23 (make-signoff-7's clone and layout),signoff run --record (87 min),16,44264,15595,61386,+0.007,0.00,,+0.010,0,0,1528600,SIGNOFF OPEN: 27 passed; open: mutants (22 of 30 over all modules; control 17 of 20; survivors as in signoff-13); slack 51 of 51; LVS 28 of 28; DRC and routing clean; IR VDD 0.150% VSS 0.110%; coverage 98.0%/97.0%; 90.9 MB/s; 4 cycles; record written to runs/signoff.csv
landing-checks-15,2026-12-27,af569fb (fresh clone; empty HOME),.ci/run (12.6 min at 4 flow threads),16,,,,,,,,,,,checks: 9 passed; 0 failed (20 bench runs in the four-state simulator; the sign-off function checks with the extra bench)
