# Memory BIST mode: the functional clocks, budgets and crossings. The BIST enables come from ring registers and are
# left free, so the collars' paths to every macro are timed at 120 MHz with the functional ones.

source constraints/func.sdc
