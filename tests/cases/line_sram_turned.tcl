# line SRAM turned away from its channel
set inst [[ord::get_db_block] findInst u_nbr.u_line_y0.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
