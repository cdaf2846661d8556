# a metal-only patch that also resizes a spare inverter, which the stage must refuse
source eco/a/metal/patch.tcl
set inverter [[ord::get_db_block] findInst spare_decoder_invx1_0]
$inverter setDoNotTouch 0
$inverter swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
