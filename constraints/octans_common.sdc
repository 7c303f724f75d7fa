# Octans constraints of every mode

# Add on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive every input as from the board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with the board, in pF as the kit's Liberty counts
set_load 5.0 [all_outputs]

# Keep to the kit's fanout limit
set_max_fanout 8 [current_design]
