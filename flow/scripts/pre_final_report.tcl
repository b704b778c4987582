# The platform gives M8 and M9 no resistance, and the drop analysis stops on
# the grid's straps there (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# On the six-point die the database holds obstructions over the notch on
# every layer, which OpenROAD makes from the outline and marks as its own
# (system reserved). The flow's final report deletes every obstruction
# before it writes the DEF, and stops on these (ODB-1111), so they are kept.
if {[info commands ::thurso_obstruction_destroy] eq ""} {
  rename ::odb::dbObstruction_destroy ::thurso_obstruction_destroy
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::thurso_obstruction_destroy $obstruction
  }
}
