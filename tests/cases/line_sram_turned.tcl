# u_line_y0 turned to R0, so its pins face away from its channel
set inst [[ord::get_db_block] findInst u_nbr.u_line_y0.u_macro]
$inst setOrient R0
