rtl/tex_l15_pkg.sv
rtl/tex_l15_hash.sv
rtl/tex_l15_icg.sv
rtl/tex_l15_ram_icg.sv
rtl/tex_l15_sync.sv
rtl/tex_l15_rst_sync.sv
rtl/tex_l15_ram_data.sv
rtl/tex_l15_ram_tag.sv
rtl/tex_l15_ram_filter.sv
rtl/tex_l15_miss_entry.sv
rtl/tex_l15_miss_table.sv
rtl/tex_l15_bank.sv
rtl/tex_l15_port_slice.sv
rtl/tex_l15_req_xbar.sv
rtl/tex_l15_ret_xbar.sv
rtl/tex_l15_l2_if.sv
rtl/tex_l15_post_engine.sv
rtl/tex_l15_regs.sv
rtl/tex_l15_bridge_core.sv
rtl/tex_l15_ahb_slave.sv
rtl/tex_l15.sv
macros/ICGx1_ASAP7_75t_R.sv
macros/ICGx8DC_ASAP7_75t_L.sv
macros/fakeram7_256x256.sv
macros/fakeram7_64x28.sv
macros/fakeregfile_64x64.sv
tb/tex_l15_ref_pkg.sv
tb/tex_l15_tb.sv
