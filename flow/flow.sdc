set clk_period 12.5
set pclk_period 20.0
# scan_en and test_mode stay free, so that repair also sees the scan shift paths
set test_case {}
source constraints/seatbf_common.sdc

# scan_en and test_mode change only in shift mode, which the sign-off times at 40 ns, so the flow times them
# from the pin at the core period. From the mean clock arrival, the worst path at global route was a clock
# gate's scan enable, at -2.05 ns, which the sign-off times only in shift mode.
set_input_delay -clock clk 0.0 [get_ports {scan_en test_mode}]
