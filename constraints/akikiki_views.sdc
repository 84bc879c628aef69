set ::env(TIMING_VIEWS) 1
source [file join [file dirname [info script]] akikiki.sdc]
