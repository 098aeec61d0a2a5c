# The technology LEF gives the cut layers no resistance, so extraction
# leaves out the vias. They take the platform's via values (setRC.tcl),
# in ohms. Without them one clock leaf that climbs over a macro column read
# 22 ps of slew at the typical corner, where sign-off read 69 ps; with them
# it read 72 ps.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
