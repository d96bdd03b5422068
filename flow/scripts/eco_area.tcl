# Walk engine area

# The walk engine sits east of the checkpoint table and west of the address
# queue. A partial blockage keeps its cells sparse in global placement, so
# that later changes find room there. It is removed before legalization,
# which treats any blockage over the taps as an error.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set checkpoint [$inst getBBox] }
    fakeregfile_64x64 { set queue [$inst getBBox] }
  }
}
set halo [expr {int(2 * [$block getDbUnitsPerMicron])}]
set area [odb::dbBlockage_create $block \
  [expr {[$checkpoint xMax] + $halo}] [$queue yMin] \
  [expr {[$queue xMin] - $halo}] [[$block getCoreArea] yMax]]
$area setMaxDensity [expr {100.0 * $::env(ECO_AREA_DENSITY)}]
puts "Walk engine area: at most [expr {round(100 * $::env(ECO_AREA_DENSITY))}]% dense"
