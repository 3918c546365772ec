set failures {}
proc item {name passed text} {
  puts "[expr {$passed ? {pass} : {FAIL}}] $name: $text"
  if {!$passed} {
    lappend ::failures $name
  }
}

proc finish {} {
  puts "$::check_name $::env(CORNER): [expr {[llength $::failures] ? "FAIL ([join $::failures {, }])" : {PASS}}]"
  exit [expr {[llength $::failures] > 0}]
}
