# IHP needs no well taps; rows stop one site and one row short of the macros
cut_rows -halo_width_x 0.48 -halo_width_y 3.78
