# Run a stage script that has been read whole before its first command
# OpenROAD executes the script named on its command line while it reads it: when run V's route.tcl was changed
# on disk during its detailed route, the session went on into the new text after the old one's last command and
# stopped ("invalid command name"), and the routed database was lost. Tcl's source reads the file whole first,
# so the long stages run their script through this file, named in STAGE_SCRIPT.
if {![info exists ::env(STAGE_SCRIPT)] || ![file isfile $::env(STAGE_SCRIPT)]} {
  puts "whole: ERROR STAGE_SCRIPT does not name a script"
  exit 1
}
source $::env(STAGE_SCRIPT)
