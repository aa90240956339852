# The lane's views for the top: a LEF abstract and a timing model at SS. The model is timed
# from the constraints without the port driver, which would otherwise be counted into every arc.
set build $::env(BLOCK_BUILD)
set source [open [file join [file dirname [info script]] ../../constraints/rfs_lane.func.sdc]]
set text [read $source]
close $source
set view [open $build/abstract.sdc w]
puts $view [join [lsearch -all -inline -not -glob [split $text "\n"] "set_driving_cell *"] "\n"]
close $view

set constraints $build/abstract.sdc
set input place.odb
source [file join [file dirname [info script]] setup.tcl]

# VIEWS
estimate_parasitics -placement
write_timing_model -library_name rfs_lane_ss -cell_name rfs_lane $build/abstract_ss.lib
write_abstract_lef -bloat_occupied_layers $build/abstract.lef
