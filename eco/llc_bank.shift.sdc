# Bank partition at 900 MHz, scan shift mode

# Shift runs at 100 MHz as before, so only the file's place differs.
set sdc_mode shift
source [file join [file dirname [info script]] .. constraints llc_bank.sdc]
