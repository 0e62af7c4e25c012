# Scan shift: both clocks at 25 MHz from the tester
set sdc_mode shift
source [file join [file dirname [info script]] waterfall_tdm.sdc]
