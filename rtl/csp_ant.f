rtl/csp_clock_gate.sv
rtl/csp_booth_mul.sv
rtl/csp_secded_enc.sv
rtl/csp_secded_dec.sv
rtl/csp_bank.sv
rtl/csp_ant_sincos_rom.sv
rtl/csp_ant_framer.sv
rtl/csp_ant_rotator.sv
rtl/csp_ant_grouper.sv
rtl/csp_ant_update_lane.sv
rtl/csp_ant_update.sv
rtl/csp_ant_store.sv
rtl/csp_ant_readout.sv
rtl/csp_ant_report.sv
rtl/csp_ant.sv
