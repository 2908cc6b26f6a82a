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
rtl/csp_sync.sv
rtl/csp_reset_ctrl.sv
rtl/csp_ingress_fifo.sv
rtl/csp_dispatch.sv
rtl/csp_config_decoder.sv
rtl/csp_cordic_rom.sv
rtl/csp_cordic.sv
rtl/csp_tracker.sv
rtl/csp_entry_table.sv
rtl/csp_readout.sv
rtl/csp_top.sv
