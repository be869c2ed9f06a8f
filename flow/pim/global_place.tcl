# synchronizer pairs first, then the scan chains, which are stitched by location
source $::env(PIM_FLOW)/pim/synchronizers.tcl
source $::env(PIM_FLOW)/pim/scan_stitch.tcl

# supply pins of new cells
# port buffers, lockup latches and their ties come without supply connections, which the
# flow would add only at the final report
global_connect

# cells fixed before global placement are released once the rest is placed around them,
# so that legalization can make room when repair upsizes one of them; the rows of capture
# flops and the channel-end boxes are packed without a spare site
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
