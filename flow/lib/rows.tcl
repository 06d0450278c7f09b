# Rows and keep-outs
# The kit has no tap or end cells. Every block gets a keep-out, SRAM_HALO
# around an SRAM and BLOCK_HALO around a partition, and the rows under it
# are cut, so no cell is placed there.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [string match "RM_IHPSG13_*" [$master getName]] || ![info exists ::env(BLOCK_HALO)] } {
    set halo [expr { round($::env(SRAM_HALO) * $scale) }]
  } else {
    set halo [expr { round($::env(BLOCK_HALO) * $scale) }]
  }
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows
