# ----------------------------------------------------------------------------
# xcheck_top_no_reset.sed: pattern receiver skid count without its reset
# ----------------------------------------------------------------------------

/\\u_playback\.u_rx\.skid_count_q\[0\]_reg /,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
