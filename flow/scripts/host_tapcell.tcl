# Taps and end caps of ptc_host
# The end cap is the tap cell itself.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# No rows in the SRAM channels
# The floorplan marks each channel with a placement blockage. Its short rows go,
# with their taps, so that no cell can stand there.
set block [ord::get_db_block]
set channels [lmap blockage [$block getBlockages] {$blockage getBBox}]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] &&
        [$box yMax] > [$channel yMin] && [$box yMin] < [$channel yMax]} {
      odb::dbRow_destroy $row
      incr dropped
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  foreach channel $channels {
    if {$x > [$channel xMin] && $x < [$channel xMax] && $y > [$channel yMin] && $y < [$channel yMax]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "SRAM channels: $dropped rows removed"
