# Mission mode: clk at 120.24 MHz, ring_clk at 10 MHz
set sdc_mode func
source [file join [file dirname [info script]] waterfall_tdm.sdc]
