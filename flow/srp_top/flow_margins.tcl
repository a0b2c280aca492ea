# Flow-only margins on the top's constraints, read after them at the tree and written into every
# later stage's constraints; sign-off, flat timing and the hand-off views read constraints/ alone.
#
# Decision outputs: release 1.2 keeps each within 20 ps of its setup slack in release 1.0 (Design
# review, finding V1), which lies above the repair's own margin, so the flow leaves them as they
# come. Here each one's maximum output delay is raised by its goal less the flow's setup margin,
# plus DECISION_AIM ps for what extraction and flat timing take, so that the repair works on it.
# The goals are read from the release 1.0 reference (runs/reference_1_0, scripts/release_goals.py).
set reference [open $::env(DECISION_REFERENCE)]
set raised 0
while {[gets $reference line] >= 0} {
  if {![regexp {^SLACK (\S+) ([-0-9.]+) ps} $line -> port slack]} {
    continue
  }
  set ports [get_ports -quiet $port]
  if {![llength $ports]} {
    error "flow margins: no port $port of the decision reference"
  }
  set goal [expr {$slack - 20.0}]
  set delay [expr {722.0 + $goal - $::env(SETUP_SLACK_MARGIN) + $::env(DECISION_AIM)}]
  set_output_delay {*}$::core -max $delay $ports
  incr raised
}
close $reference
if {$raised != 12} {
  error "flow margins: $raised decision outputs in $::env(DECISION_REFERENCE), 12 expected"
}
utl::report "flow margins: $raised decision outputs aimed at their release 1.0 slack less 20 ps, plus $::env(DECISION_AIM) ps"
