# Colfax-L2C wire extraction of a routed database, in a session of its own
#
# Extraction drops the detailed router's patch wires from the database in
# memory, so it runs apart from any session that writes a database.
# The kit's extraction rules give the nominal wires. The slow corner reads
# them at 1.12 times their capacitance and the fast corner at 0.88 times, the
# spread at which the sign-off timing reads the same extraction, so that the
# flow's figures and its repairs see the wires that sign-off sees. The kit's
# own maximum and minimum rule sets lie 15 to 17% from nominal on capacitance
# and resistance; they are not used here.

source flow/common.tcl
set db $::env(FLOW_EXTRACT_DB)
set spef $::env(FLOW_EXTRACT_SPEF)
read_db $db
source $::env(FLOW_RC)
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $spef

# Write one copy a corner with its capacitance unit scaled
set root [file rootname $spef]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $spef r]
  set copy [open ${root}_$corner.spef w]
  set found 0
  while {[gets $in line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $copy $line
    if {$found} {
      break
    }
  }
  fcopy $in $copy
  close $in
  close $copy
  if {!$found} {
    error "extract: no '*C_UNIT 1 PF' line in $spef"
  }
  puts "extract: ${root}_$corner.spef at $scale times the nominal capacitance"
}
