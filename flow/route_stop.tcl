# DETAILED ROUTE THAT STOPS ON A PIN WITHOUT ACCESS
# A detailed route on a routed database can stop on a pin of a cell that it did not touch (DRT-1231, no access
# point), and a route run on in the same session keeps the stopped route's wiring (R009: 1,164 markers carried into
# the next attempt). So the session stops with status 3 instead and appends the pins to UNWIRE_FILE; flow/fix_loop.sh
# starts it again, and the next session unwires those pins' nets up front. FIX_LOG names the session's own log, where
# the router writes the pins. Used by the repair stage (flow/fix.tcl) and the ECO's route (eco/route.tcl).
proc route_or_stop {unwire_file label args} {
  if {![catch {detailed_route {*}$args} message]} {
    return
  }
  set stream [open $::env(FIX_LOG)]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {![llength $pins]} {
    error "$label: detailed route failed: $message"
  }
  set stream [open $unwire_file a]
  foreach {match pin} $pins {
    puts "$label: $pin has no access point; the stage starts again with its net unwired"
    puts $stream $pin
  }
  close $stream
  exit 3
}

# The net that a router marker names (net:NAME in a marker's sources): by the name as the router wrote it, else
# without its escapes. A name that neither form finds stops the session.
proc marker_net {block name label} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "$label: marker net $name not in the database"
  }
  return $net
}

# The net of a pin that a router message names. The router writes a name as it stands in the database, with the
# escapes of its brackets (u_tag_tracker.owner_q\[75\]_reg/SE), which is how findITerm finds it; a name without its
# escapes is looked up as well. A pin that neither form finds, or one without a net, stops the session. Used by the
# repair stage (flow/fix.tcl), the closure stage (flow/close.tcl) and the ECO's route (eco/route.tcl).
proc pin_net {block pin label} {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "$label: no pin $pin in the database, named as a pin without access point"
  }
  if {[$iterm getNet] eq "NULL"} {
    error "$label: no net on $pin, which has no access point"
  }
  return [$iterm getNet]
}
