# A broken copy of a placed thurso_rbu: one bitmap turned, one core pin moved
# to the south edge. Environment: BROKEN_IN, BROKEN_OUT.

read_db $::env(BROKEN_IN)
set block [ord::get_db_block]

set macro [$block findInst u_port0.u_bitmap.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus LOCKED

set pin [lindex [[$block findBTerm core0_req_valid] getBPins] 0]
foreach box [$pin getBoxes] {
  odb::dbBox_destroy $box
}
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 150000 0 150024 200

write_db $::env(BROKEN_OUT)
