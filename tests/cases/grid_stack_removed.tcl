# A partition grid with one M3 to M4 via of a VDD stack removed, on which check_grid must fail
read_db $::env(GRID_DATABASE)
set net [[ord::get_db_block] findNet VDD]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] } {
      set via [$box getTechVia]
      if { $via == "NULL" } {
        set via [$box getBlockVia]
      }
      if { [[$via getBottomLayer] getName] == "M3" } {
        odb::dbSBox_destroy $box
        write_db $::env(GRID_BAD_DATABASE)
        exit 0
      }
    }
  }
}
exit 1
