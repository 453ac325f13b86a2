# Estimates of the layout stages from the kit's extraction rules, as the router's own
# command takes them, so that the clock tree and the repairs see what extraction will give
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
