# Router settings ahead of the anode partition's repairs

# Turn off the cures against crosstalk, which no limit asks for. Left on, repair buffers nets
# ahead of reset pins and into the macros (4 buffers on 2 nets).
set_signoff_parts -noise_cures 0
