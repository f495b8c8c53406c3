# Port groups of zrtr_cluster by clock

set inputs {direction == input}
set outputs {direction == output}

# APB, timed against apb_pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chain 17 holds the top's apb_pclk flops, chains 0 to 16 run on clk
set apb_scan_in [get_ports {scan_in[17]}]
set apb_scan_out [get_ports {scan_out[17]}]
set clk_scan_in [get_ports scan_en]
set clk_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
