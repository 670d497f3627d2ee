source tests/scan/chain_walk.tcl

# chain 3 bypasses its flop 10, which then shifts only itself
set skipped [chain_flop 3 10]
set next [chain_flop 3 11]
set previous [[$skipped findITerm SCD] getNet]
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $previous
[$skipped findITerm SCD] disconnect
[$skipped findITerm SCD] connect [[$skipped findITerm Q] getNet]
puts "case: [$skipped getName] is out of chain 3"
