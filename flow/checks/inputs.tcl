# Every input is looked for before a session reads any, so that a missing one is named.
proc missing_files {files} {
  set problems {}
  foreach file $files {
    if {![file isfile $file]} {
      lappend problems "no file $file"
    }
  }
  return $problems
}
