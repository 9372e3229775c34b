source constraints/jbd_mission.sdc

# MODE
# Functional mode holds the test pins low.
set_case_analysis 0 [get_ports TEST]
set_case_analysis 0 [get_ports SE]

# RESET
# In this mode RSTn reaches only the reset synchronizers, so its removal is
# not checked (see the asynchronous inputs of the mission constraints).
set_false_path -hold -from [get_ports RSTn]

source constraints/jbd_board.sdc
