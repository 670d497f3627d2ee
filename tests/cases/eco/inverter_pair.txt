# inverter pair from cluster c00 ahead of u_fit.g_stage[2].channel_q[0]_reg
net eco_pair_middle
net eco_pair_out
connect spare_c00_inv_0/A u_fit.g_stage\[1\].channel_q\[0\]
connect spare_c00_inv_0/Y eco_pair_middle
connect spare_c00_inv_1/A eco_pair_middle
connect spare_c00_inv_1/Y eco_pair_out
move u_fit.g_stage\[2\].channel_q\[0\]_reg/D eco_pair_out
