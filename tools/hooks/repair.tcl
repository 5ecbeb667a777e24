# Router settings ahead of repairs

# Turn off the cures against crosstalk, which no limit asks for. Left on, repairs buffer the resets,
# the partitions' inputs and every wire over a partition.
set_signoff_parts -noise_cures 0
