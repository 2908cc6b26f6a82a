name,figure,value
csp_ant,bench_reply_cycles,4003
csp_ant,cell_area_um2,4110.1
csp_ant,core_area_um2,22514.3
csp_ant,die_area_um2,23169.4
csp_ant,excepted_endpoints,0
csp_ant,exceptions,3
csp_ant,hold_slack_ns,0.008799
csp_ant,period_ns,1.176
csp_ant,power_mw,68.7874
csp_ant,setup_slack_ns,0.045575
csp_ant,synth_cells,20837
csp_ant,timed_endpoints,21964
csp_ant,wire_length_um,177855
csp_top,bench_ingress_stall_cycles,0
csp_top,cell_area_um2,12570.8
csp_top,core_area_um2,273013
csp_top,die_area_um2,275412
csp_top,excepted_endpoints,6282
csp_top,exceptions,10
csp_top,hold_slack_ns,0.010034
csp_top,max_delays_ns,1.176
csp_top,period_ns,1.176
csp_top,power_mw,565.686
csp_top,setup_slack_ns,0.077407
csp_top,synth_cells,46335
csp_top,timed_endpoints,81777
csp_top,wire_length_um,797661
