# A floorplan with 2,000 more unplaced BUFx24 cells than it was sized for, four points of the spine.
read_db $::env(TOP_CHECK_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $master fault_buffer_$index
}
write_db $::env(TOP_FAULT_ODB)
