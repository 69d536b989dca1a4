# IHP needs no well taps. Rows stop eight sites and one row short of the
# macros, so that the cells' NWell stands 3.6 um from the east and west
# edges of an SRAM, clear of its nBuLay (rules NW.b, NW.b1, NBL.c and NBL.d).
cut_rows -halo_width_x 3.84 -halo_width_y 3.78
