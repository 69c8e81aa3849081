# Bank partition at 900 MHz, functional mode

set sdc_mode func
set core_period 1111
source [file join [file dirname [info script]] .. constraints llc_bank.sdc]

# Keep the setup uncertainty of the 870 MHz limits
# The frozen SDC takes 3% of the period, which gives 33.4 ps at 1111 ps, and
# the specification's limit holds setup uncertainty at 34.5 ps or more.
set_clock_uncertainty -setup 34.5 [get_clocks core_clk]
