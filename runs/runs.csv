run,date,commit,stage reached,TAG_ENTRIES,synthesized cells,registers,placed cells,core_clk setup WNS ns,core_clk setup TNS ns,worst other setup WNS ns,core_clk hold WNS ns,overflow,DRC count,cell area um2,note
trial-1,2026-12-23,working tree before the first RTL commit,detailed placement,32,72823,17752,85873,0.57,0.00,1.03 (pcie_tx_clk),-0.71,not routed,not routed,1737333,first synthesis of the whole chip; four-slot TLP store
trial-2,2026-12-23,fd7943b,detailed placement,16,52545,12791,62603,0.51,0.00,0.90 (pcie_tx_clk),-0.71,not routed,not routed,1255855,two-slot TLP store and 16 tag entries; landing checks in a clean clone took 34.5 min
