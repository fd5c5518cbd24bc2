# Global route start

source [file join [file dirname [info script]] padding.tcl]

# Time the partitions by their budgets too in the repairs after the route
source [file join [file dirname [info script]] budget_scenes.tcl]
