# The power run's inputs, as sign-off names them
set ::so::libs [list "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
set ::so::spef "parasitics/typ_1p20V_25C.spef"
