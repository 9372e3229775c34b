# MACRO FLOORPLAN SIZES (um)
set edge_margin 20.0        ;# macro to core edge
set pair_gap 60.0           ;# between two facing pairs
set lane_channel 180.0      ;# pin channel of a band pair
set memory_channel 120.0    ;# pin channel of a gray pair
set keep_out_side 400.0     ;# northeast process monitor area
set side_corridor 20.0      ;# macro column to the east and west core edges
