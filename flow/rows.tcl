# Placement rows

# Cut the rows 30 um beside every macro and 15 um above and below it, so that
# no cell crowds a macro's pin access and the wires that run along a stack
# keep some room.
cut_rows -halo_width_x 30 -halo_width_y 15
