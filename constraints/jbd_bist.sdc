source constraints/jbd_mission.sdc

# MODE
# BIST runs with the test pins low, and every macro takes its BIST port for
# the whole run.
set_case_analysis 0 [get_ports TEST]
set_case_analysis 0 [get_ports SE]

# The BIST enables are held at 1 for the run, which selects the BIST port of
# every macro.
set sram_macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set_case_analysis 1 [get_pins -of_objects $sram_macros -filter "name =~ *BIST_EN"]

# RESET
# In this mode RSTn reaches only the reset synchronizers, so its removal is
# not checked (see the asynchronous inputs of the mission constraints).
set_false_path -hold -from [get_ports RSTn]

source constraints/jbd_board.sdc
