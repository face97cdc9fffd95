# Buffer trees for scan_en and test_mode

# The constraints hold both at 0 by case analysis, and repair leaves the nets of
# such ports unbuffered unless told, which would leave scan_en on every flop.
repair_design -case_ports
