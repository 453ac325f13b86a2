# Core power grid: a TopMetal ring fed by the core supply pads, Metal1 rails, TopMetal1 and
# TopMetal2 straps over the logic, Metal5 and TopMetal1 over the memories

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Logic grid. The straps are wide and close because the limit on static drop is 1.6% at
# full-load power, and the macros draw their current through the same ring.
# TopMetal2 straps are 5.0 um wide, the most that the kit's rule TM2.bR leaves at the plain
# spacing: beside a TopMetal2 line wider than 5.0 um, over a run of more than 50 um, it asks
# 5.0 um of space, and the grid generator keeps only the plain 2.0 um where it adds a strap of
# the missing net in a channel between two memories. The ring's 12.0 um lines stand 5.0 um apart.
set ring_width 12.0
set ring_spacing 5.0
set strap_pitch 90.0
set top_strap_width 5.0
define_pdn_grid -name core_grid -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch $strap_pitch -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width -pitch $strap_pitch -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Memory grid: Metal5 crosses the macros' Metal4 supply pins, TopMetal1 joins it to the
# logic grid above.
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_.*} -halo {4.0 4.0 4.0 4.0} -grid_over_boundary
add_pdn_stripe -grid memory_grid -layer Metal5 -width 4.0 -pitch 20.0 -offset 6.0
add_pdn_stripe -grid memory_grid -layer TopMetal1 -width 6.0 -pitch $strap_pitch -offset 30.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid memory_grid -layers {TopMetal1 TopMetal2}

pdngen

