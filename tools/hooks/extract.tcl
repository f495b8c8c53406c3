# laypnr's extraction keeps no parasitics when the layout has a short or an
# open (RCX-0577). A few detailed-route markers can be shorts at SRAM pins
# that lie within the span of the macro's own M4 rail; they are counted in
# route_drc.rpt, and the timing is still wanted.
lappend extract_options -allow_connection_faults
