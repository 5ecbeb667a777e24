# Router settings for wire estimates

# Read the kit's extraction rules, so that estimates on placement and global routes foretell the
# extraction after detailed routing. Without them the clock trees read about 0.8 ns later than extracted,
# and hold repair misses the stream macros' inputs.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
