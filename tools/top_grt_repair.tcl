# laypnr's own setting for the top's repairs on the global routes

# Its repair of slew would also buffer nets into and over the partitions against
# crosstalk, which no limit asks for.
set_signoff_parts -noise_cures 0
