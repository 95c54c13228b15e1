# Placeholder until the top-up is written: the route stage must not run on it
error "spare_top_up.tcl: not written"
