# Rows stop one row height short of every macro's top and bottom edge. A
# flipped row right above the back of an SRAM row puts its N-well 2.18 um from
# the macro's own N-well, under the 1.8 um of P-well that rule NW.b1 asks
# between the two (778 violations on the back of the R row in run signoff-10).
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
cut_rows -halo_width_y [ord::dbu_to_microns [$site getHeight]]
