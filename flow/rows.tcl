# Placement rows

# Cut the rows 10 um clear of every macro, so that no cell sits against a
# macro edge where its pins would compete with the macro's pin access.
cut_rows -halo_width_x 10 -halo_width_y 10
