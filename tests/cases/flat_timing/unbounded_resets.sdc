# Unbounded resets

# Declare both resets false, which leaves every reset path into the partitions
# unbounded. This is the bad input of make flat-timing-reset-fails, which passes
# only when flat timing fails on those paths.
set_false_path -from [get_ports {core_rst_n step_rst_n}]
