# Placement rows

# Cut the rows 20 um beside every macro and 15 um above and below it, so that
# no cell crowds a macro's pin access and the wires that turn along a stack
# keep some room.
cut_rows -halo_width_x 20 -halo_width_y 15
