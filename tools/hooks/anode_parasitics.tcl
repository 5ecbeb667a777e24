# Router settings for the anode partition's wire estimates

# Read the kit's extraction rules, so that estimates on placement and global routes foretell the
# extraction after detailed routing. Without them the tree reads about 0.6 ns later than extracted,
# and hold repair at the SRAM inputs comes out short after routing.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
