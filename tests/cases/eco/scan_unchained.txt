# a spare flop whose scan input hangs on logic, not on a flop of a chain
connect spare_c34_flop_0/SCD _26757_
