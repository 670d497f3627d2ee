# nine loads on one new net
net eco_fanout
connect spare_c00_inv_0/Y eco_fanout
connect spare_c00_inv_1/A eco_fanout
connect spare_c01_inv_0/A eco_fanout
connect spare_c01_inv_1/A eco_fanout
connect spare_c02_inv_0/A eco_fanout
connect spare_c02_inv_1/A eco_fanout
connect spare_c03_inv_0/A eco_fanout
connect spare_c03_inv_1/A eco_fanout
connect spare_c04_inv_0/A eco_fanout
connect spare_c04_inv_1/A eco_fanout
