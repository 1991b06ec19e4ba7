# core area cleared, as in a database written before the floorplan
[ord::get_db_block] setCoreArea [odb::Rect]
