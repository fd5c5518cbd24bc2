# Global placement end

# Pad the hit inputs
source [file join [file dirname [info script]] hit_delays.tcl]

# Make the spare gates
source [file join [file dirname [info script]] .. common spares.tcl]
