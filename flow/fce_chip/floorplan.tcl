source $::env(LIB_DIR)/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Partition array
# Four partitions 50 um apart, centred in the core and 40 um above its south
# edge. The east pair is mirrored so that every partition's clock ports face
# the vertical channel. Origins sit on the 0.48 by 0.42 um track grid, so
# mirrored copies keep their pins on tracks.
set channel 50.0
set chan_master [[find_instance fce_chan {^u_chan0$}] getMaster]
set chan_width [microns [$chan_master getWidth]]
set chan_height [microns [$chan_master getHeight]]
set array_width [expr { 2 * $chan_width + $channel }]

proc on_track { value pitch } {
  return [expr { round(ceil($value / $pitch - 1e-9) * $pitch * 1000) / 1000.0 }]
}

set west [on_track [expr { ([microns [$core xMin]] + [microns [$core xMax]] - $array_width) / 2 }] 0.48]
set south [on_track [expr { [microns [$core yMin]] + 40.0 }] 0.42]
set east [on_track [expr { $west + $chan_width + $channel - 0.48 }] 0.48]
set north [on_track [expr { $south + $chan_height + $channel - 0.42 }] 0.42]

place_instance [find_instance fce_chan {^u_chan1$}] $west $south R0
place_instance [find_instance fce_chan {^u_chan0$}] $west $north R0
place_instance [find_instance fce_chan {^u_chan3$}] $east $south MY
place_instance [find_instance fce_chan {^u_chan2$}] $east $north MY

set array_east [expr { $east + $chan_width }]
set array_north [expr { $north + $chan_height }]

# Pool banks
# Banks 0 and 1 face their pins up into the pool band, with 400 um between
# them for the buses from the south; banks 2 and 3 face theirs down into it.
set pool RM_IHPSG13_1P_256x64_c2_bm_bist
set pool_width [microns [[[find_instance $pool {bank0\W}] getMaster] getWidth]]
set pool_height [microns [[[find_instance $pool {bank0\W}] getMaster] getHeight]]
set pool_band 124.0
set row0 [on_track [expr { $array_north + 30.0 }] 0.42]
set row1 [on_track [expr { $row0 + $pool_height + $pool_band }] 0.42]
place_instance [find_instance $pool {bank0\W}] $west $row0 MX
place_instance [find_instance $pool {bank1\W}] [expr { $array_east - $pool_width }] $row0 MX
place_instance [find_instance $pool {bank2\W}] $west $row1 R0
place_instance [find_instance $pool {bank3\W}] [expr { $array_east - $pool_width }] $row1 R0

# Spill buffers
# Low and high word face their pins up into the spill band at the pads.
set spill RM_IHPSG13_2P_256x32_c2_bm_bist
set spill_width [microns [[[find_instance $spill {fifo_lo}] getMaster] getWidth]]
set row2 [on_track [expr { $row1 + $pool_height + $::env(SRAM_HALO) }] 0.42]
place_instance [find_instance $spill {fifo_lo}] $west $row2 MX
place_instance [find_instance $spill {fifo_hi}] [expr { $array_east - $spill_width }] $row2 MX

# Clock generator
# Its cells are fenced into the crossing of the channels, where every
# partition's clock ports are 530 um away.
# The fence keeps clear of the keep-outs and lies on whole sites and rows,
# so that legalization can hold every cell inside it.
set margin $::env(BLOCK_HALO)
set site_x [microns [$core xMin]]
set site_y [microns [$core yMin]]
set site_width 0.48
set row_height 3.78
set x1 [expr { $site_x + ceil(($west + $chan_width + $margin - $site_x) / $site_width) * $site_width }]
set x2 [expr { $site_x + floor(($east - $margin - $site_x) / $site_width) * $site_width }]
set y1 [expr { $site_y + ceil(($south + $chan_height + $margin - $site_y) / $row_height) * $row_height }]
set y2 [expr { $site_y + floor(($north - $margin - $site_y) / $row_height) * $row_height }]
set region [odb::dbRegion_create $block clock_generator]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
set group [odb::dbGroup_create $region clock_generator]
set members 0
foreach inst [$block getInsts] {
  if { [string match "u_clkgen*" [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
puts [format "Clock generator: %d cells in %.1f %.1f to %.1f %.1f" $members $x1 $y1 $x2 $y2]
