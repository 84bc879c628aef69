# rows stop 20 um short of each macro, to leave room for its pin access
cut_rows -halo_width_x 20 -halo_width_y 20
