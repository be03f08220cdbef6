# Rows stop short of the macros to keep cell rails clear of the macros' Metal1 obstruction and their pin edge.
cut_rows -halo_width_x 4.8 -halo_width_y 1.0
