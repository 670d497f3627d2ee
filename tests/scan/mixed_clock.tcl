source tests/scan/chain_walk.tcl

# flop 500 of chain 0 moves to the fabric clock
set flop [chain_flop 0 500]
set fabric [[[ord::get_db_block] findBTerm clk_fabric] getNet]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $fabric
puts "case: [$flop getName] is clocked by clk_fabric"
