# macro mirrored about its vertical axis in the same place
# The block is not a whole number of reserved groups wide, so its reserved tracks move off the chip's.
set macro [[ord::get_db_block] findInst u_trq]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setOrient MY
$macro setLocation $x $y
