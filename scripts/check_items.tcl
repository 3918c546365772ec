# Items and verdict of a project check run in sta: each item prints "pass NAME: TEXT" or "FAIL NAME: TEXT", and the
# verdict line "CHECK CORNER: PASS" or "CHECK CORNER: FAIL (items)" ends the session with its status. The sourcing
# script sets ::check_name.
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
