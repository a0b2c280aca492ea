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

# Input holds: sign-off picks the register nearest the mean arrival at each corner on its own
# extraction, so its reference for the port delays can lie earlier than the flow's. On the first
# top of release 1.6 (r16-t1) it lay 8.8 ps earlier at FF, and syn2_valid missed hold by 0.7 ps
# where the flow had 10.1 ps. The flow times the hold of every core input but the scan ports 10 ps
# early; those keep tens of ps.
set core_inputs [concat $::west_in [get_ports llr*_ready] $::syn_in $::fill_in]
set_input_delay {*}$::core -min -10 $core_inputs
utl::report "flow margins: [llength $core_inputs] core data inputs timed for hold 10 ps early"
