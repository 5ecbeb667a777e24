# Router's clock tree for the anode partition

# Build the tree with a bound on skew. Unbounded, the tree builder spends skew on the data paths,
# and the registers on port paths drift from the mean clock arrival that the port budgets count from.
clock_tree_synthesis -buf_list $::cts_buffers -root_buf $::cts_root_buffer -max_skew $::cts_max_skew
