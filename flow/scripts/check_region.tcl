# Runs the detailed router's own checker over one region of a database, in a session of its own:
# within one session, a second check read the design as the first had loaded it (wire_patch.tcl).
read_db $::env(CHECK_ODB)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT)
