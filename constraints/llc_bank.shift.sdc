# Bank partition, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] llc_bank.sdc]
