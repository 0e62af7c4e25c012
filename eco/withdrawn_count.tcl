# Instances of each master in WITHDRAWN_DB
read_db $::env(WITHDRAWN_DB)
set block [ord::get_db_block]
set count [dict create]
foreach inst [$block getInsts] {
  dict incr count [[$inst getMaster] getName]
}
dict for {master instances} $count {
  puts "MASTER $master $instances"
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts "LIBRARY [$lib getName] [$master getName]"
  }
}
puts "INSTANCES [llength [$block getInsts]]"
