# laypnr: options of its own for repair_timing -setup on global routes
# Before detailed routing its repair sizes every cell together, for slack and area, as soon as one
# endpoint misses the margin (RSZ-9969). On the 4.0 layout a bank loop at 3.8 ps against the 5 ps
# margin made it resize 4,875 cells, 3,603 of them to a faster threshold voltage, and full-load power
# rose from 32.2 to 34.0 mW. -few_cells changes only the cells of the failing paths.
lappend ::setup_repair_options -few_cells
