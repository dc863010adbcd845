tb/tb_pkg.sv
tb/tb_clock_reset.sv
tb/tb_desc_source.sv
tb/tb_packet_buffer.sv
tb/tb_grant_source.sv
tb/tb_axi_master.sv
tb/tb_channel_monitor.sv
tb/tb_mpcp_time.sv
tb/tb_gate_checker.sv
tb/tb_scoreboard.sv
tb/tb_reset_timing.sv
tb/harwich_dss_tb.sv
