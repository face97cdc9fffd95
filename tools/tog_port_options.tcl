# laypnr's own settings for the partition, kept in the database from placement on

# Repairs take out port buffers that gain no time, and sign-off wants a buffer at
# every port that switches (vd_valid and scan_out[0] lost theirs).
set_opt_config -keep_port_buffers 1
