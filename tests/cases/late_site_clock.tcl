# ----------------------------------------------------------------------------
# late_site_clock.tcl: top SPEF with one site's clock pin delayed
# ----------------------------------------------------------------------------

# A resistive via of 300 kOhm at u_site2's clock pin, which puts that site's
# whole tree several ns behind the other taps.
set instance  u_site2
set pin       core_clk
set added_ohm 300000.0

source [file join [file dirname [info script]] resistive_pin.tcl]
