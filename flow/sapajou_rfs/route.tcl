# This stage is not written yet. It stops with an error, so nothing downstream takes its place.
puts stderr "route: not yet run for sapajou_rfs"
exit 1
