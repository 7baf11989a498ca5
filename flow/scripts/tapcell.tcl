# taps and row cuts
# Rows are cut over the macro channels as well as under the macros, so that no
# tap lands inside a channel blockage.
lassign $::env(MACRO_CHANNEL) channel_x channel_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $channel_x -halo_width_y $channel_y
