# deliberate bad input: a new buffer, which no metal-only change can add
set block [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_bad_buffer]
$buffer setLocation {*}[[$block findInst spare_0_buf] getLocation]
$buffer setPlacementStatus PLACED
eco_connect eco_bad_buffer A spare_0_low
