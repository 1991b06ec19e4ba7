# level SRAM clock pin cut from the tree
set inst [[ord::get_db_block] findInst u_unpack.u_level_ram.u_macro]
[$inst findITerm clk] disconnect
