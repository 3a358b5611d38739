# ----------------------------------------------------------------------------
# access_skip_lookup.sed: register file going from IDLE straight to EXECUTE
# ----------------------------------------------------------------------------

/^        IDLE: begin/,/^        end/s/state          <= SELECT;/state          <= EXECUTE;/
