# Faults for the constraint checks: a name that matches nothing, and an output left unconstrained
set_false_path -from [get_ports no_such_port]
unset_output_delay -clock clk_core [get_ports corr_valid]
