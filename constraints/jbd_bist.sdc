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

source constraints/jbd_board.sdc
