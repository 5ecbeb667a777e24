# Router settings ahead of repairs

# Turn off the cures against crosstalk, which no limit asks for. Left on, repairs buffer the resets,
# the partitions' inputs and every wire over a partition.
set_signoff_parts -noise_cures 0

# Keep a buffer at every port. Setup repair after the tree took out the buffers of the three raw
# resets in run 07, and sign-off wants a buffer between each port and its logic.
set_opt_config -keep_port_buffers 1
