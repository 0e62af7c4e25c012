# Rows around the SRAMs

# No rows within 15 um of an SRAM's short sides, which leaves a routing channel
# between the columns and beside the west strip, and one row's clearance along the
# long sides for the pin escapes.
cut_rows -halo_width_x 15 -halo_width_y 3.78
