read_db $::env(REBANK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "REBANK DESIGN [$block getName]"
puts "REBANK DBU [$block getDbUnitsPerMicron]"
puts "REBANK DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# HARD MACROS
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set location [$inst getLocation]
  puts [join [list REBANK INST [$inst getName] [$master getName] [$master getWidth] [$master getHeight] \
    [$inst getPlacementStatus] [$inst getOrient] {*}$location \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  incr count
}
puts "REBANK END $count"
