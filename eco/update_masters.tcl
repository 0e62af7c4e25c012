# Withdrawn masters out of the updated database's library, which must no longer use them
set database $::env(UPDATE_DB)
read_db $database
set db [ord::get_db]
set used [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr used [[$inst getMaster] getName]
}
foreach cell [regexp -all -inline {\S+} [read [open $::env(UPDATE_KIT)/withdrawn.txt]]] {
  if {[dict exists $used $cell]} {
    utl::error FLW 720 "[dict get $used $cell] instances of withdrawn $cell in $database"
  }
  set master [$db findMaster $cell]
  if {$master ne "NULL"} {
    odb::dbMaster_destroy $master
    utl::info FLW 721 "master $cell taken out of the library"
  }
}
write_db $database
