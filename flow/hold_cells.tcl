# HOLD CELLS
# The kit's hold buffers are weak cells with the most delay for their area, so hold repair alone may use them. With
# BUFx2 alone the tree stage of a trial build placed 1,488 hold buffers, and 608 with these.
set hold_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells $hold_cells]
