run,date,commit,stage reached,TAG_ENTRIES,synthesized cells,registers,placed cells,core_clk setup WNS ns,core_clk setup TNS ns,worst other setup WNS ns,core_clk hold WNS ns,overflow,DRC count,cell area um2,note
trial-1,2026-12-23,working tree before the first RTL commit,detailed placement,32,72823,17752,85873,0.57,0.00,1.03 (pcie_tx_clk),-0.71,not routed,not routed,1737333,first synthesis of the whole chip; four-slot TLP store
trial-2,2026-12-23,fd7943b,detailed placement,16,52545,12791,62603,0.51,0.00,0.90 (pcie_tx_clk),-0.71,not routed,not routed,1255855,two-slot TLP store and 16 tag entries; landing checks in a clean clone took 34.5 min
bench-1,2026-12-24,033c765,bench (RTL),16,,,,,,,,,,,all eleven bench runs pass; full_load 94.7 MB/s (90.9 in the sign-off check); status latency 4 cycles
gating-1,2026-12-24,95e0462 plus unit edits in progress,detailed placement,16,,12928,,0.50,0.00,0.92 (usb_clk),-0.62,not routed,not routed,1275336,per-word clock gates: 93.0% of flops behind a gate (51.5% before)
equiv-1,2026-12-24,working tree after 0852cab,equivalence,16,,,,,,,,,,,placed netlist proved equivalent to the RTL in 50 s on four threads
landing-1,2026-12-24,3d15f0c,detailed placement,16,,14800,72955,0.38,0.00,1.06 (pcie_tx_clk),-0.71,not routed,not routed,1459273,clean-clone landing checks: 7 passed in 7 min; 94.6% of flops behind a gate; placed netlist equivalent to the RTL
landing-2,2026-12-24,7aeb181,detailed placement with four scan chains,16,,14800,72998,0.39,0.00,1.10 (pcie_tx_clk),-0.66,not routed,not routed,1459781,clean-clone landing checks: 7 passed; chains stitched; placed netlist equivalent to the RTL with scan_en held at 0
global-route-1,2026-12-24,netlist of the working tree at 00:30 (after 0852cab),global route (overflow),16,,,68480,-2.43,-2.49,+0.34 (usb_clk),+0.11 (func slow),211% peak demand beside the CQ memory,not routed,1343000,clock trees and hold repair; stopped at global route; see global_route_overflow.rst
