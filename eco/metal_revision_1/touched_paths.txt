# Paths that metal revision 1 touches, as a label and report_checks arguments
set_flag      {-through spare_26_and0/X -to spare_26_flop0/D}
clear_flag    {-through spare_26_nor0/B -to spare_26_flop0/D}
readback      {-through spare_17_mux0/A1 -to {u_core.u_config_regs.data_q\[2\]$_DFF_PN0_/D}}
status_decode {-through spare_17_mux0/S -to {u_core.u_config_regs.data_q\[2\]$_DFF_PN0_/D}}
data_bit2     {-to {u_core.u_config_regs.data_q\[2\]$_DFF_PN0_/D}}
clamp_select  {-through _29359_/X}
chain_base    {-from {u_core.u_datapath.u_param.addr\[5\]$_DFF_PN0_/CLK} -to {u_core.u_datapath.u_param.addr\[3\]$_DFF_PN0_/SCD}}
chain_in      {-from {u_core.u_datapath.u_param.addr\[5\]$_DFF_PN0_/CLK} -to spare_26_flop0/SCD}
chain_out     {-from spare_26_flop0/CLK -to {u_core.u_datapath.u_param.addr\[3\]$_DFF_PN0_/SCD}}
