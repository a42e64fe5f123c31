# RELEASE 1.2 ROUTE CHECKS
# The route and its checks are those of the top's own ECO stage. Its procs are read from its script without
# running its steps.
proc source_procs {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} {
      uplevel #0 $command
    }
    set command ""
  }
}
source_procs flow/top/route_eco.tcl
