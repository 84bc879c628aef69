# one timer session of a level at one mode and corner, which stops on the first thing it can't read
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check "$top/$mode/$corner"

proc fail {item detail} {
  global check
  puts "FAIL $item/$check: $detail"
  exit 1
}

proc require_files {files} {
  set missing {}
  foreach file $files {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    fail inputs "missing [join $missing {, }]"
  }
}
