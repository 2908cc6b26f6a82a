name,figure,value
csp_ant,bench_reply_cycles,4003
csp_ant,cell_area_um2,4110.1
csp_ant,core_area_um2,22514.3
csp_ant,die_area_um2,23169.4
csp_ant,excepted_endpoints,0
csp_ant,exceptions,3
csp_ant,hold_slack_ns,0.008802
csp_ant,period_ns,1.176
csp_ant,power_mw,68.7873
csp_ant,setup_slack_ns,0.045374
csp_ant,synth_cells,20837
csp_ant,timed_endpoints,21964
csp_ant,wire_length_um,177823
csp_top,bench_ingress_stall_cycles,0
csp_top,cell_area_um2,12707.6
csp_top,core_area_um2,273013
csp_top,die_area_um2,275412
csp_top,excepted_endpoints,6294
csp_top,exceptions,10
csp_top,hold_slack_ns,0.009088
csp_top,max_delays_ns,1.176
csp_top,period_ns,1.176
csp_top,power_mw,565.474
csp_top,setup_slack_ns,0.059802
csp_top,synth_cells,46926
csp_top,timed_endpoints,82333
csp_top,wire_length_um,797523
