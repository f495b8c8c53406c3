# Router cells named by library cell, for the router's own constraints and
# for flat timing of the cluster

# The queue SRAM has a single timing view for every corner, so its delays
# get 10% each way instead of the 5% of the standard cells.
set queue_sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $queue_sram
set_timing_derate -late -cell_delay 1.10 $queue_sram
