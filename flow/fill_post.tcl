# FILL CELLS ON THE GRID
# Fill cells join the rails by their supply pins like any other cell.
global_connect
set fills 0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  switch -glob -- [[$inst getMaster] getName] {
    FILLER* { incr fills }
    TAPCELL* { incr taps }
  }
}
if {$fills == 0 || $taps == 0} {
  utl::error FLW 975 "rows hold $fills fill cells and $taps taps"
}
utl::info FLW 976 "rows hold $fills fill cells and $taps taps"
