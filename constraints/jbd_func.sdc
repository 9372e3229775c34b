source constraints/jbd_mission.sdc

# MODE
# Functional mode holds the test pins low.
set_case_analysis 0 [get_ports TEST]
set_case_analysis 0 [get_ports SE]

source constraints/jbd_board.sdc
