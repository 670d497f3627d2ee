# a spare flop stitched after u_out_fmt.g_entry[7].beat_q[14], whose next flop still takes its scan
# input from that flop
connect spare_c34_flop_0/SCD u_out_fmt.entry\[398\]
