# ----------------------------------------------------------------------------
# slow_site_input.tcl: top SPEF with one site data pin delayed
# ----------------------------------------------------------------------------

# A resistive via of 3 MOhm at u_site2's cfg_we pin, which puts the write
# strobe past the site's input budget at both corners, in that placement
# alone.
set instance  u_site2
set pin       cfg_we
set added_ohm 3000000.0

source [file join [file dirname [info script]] resistive_pin.tcl]
