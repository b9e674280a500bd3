# Shift constraints with the scan enable held low: the channel FIFO reads are then captured through their data pins,
# and the constraint check must refuse their hold exception
source constraints/shift.sdc
set_case_analysis 0 [get_ports scan_en]
