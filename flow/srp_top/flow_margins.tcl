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

# Weight inputs' hold: sign-off picks the register nearest the mean arrival at each corner on its
# own extraction, so its reference for the port delays can lie earlier than the flow's. On the
# first top of release 1.6 (r16-t1) it lay 8.8 ps earlier at FF. The ports into the schedulers
# (syn*), whose registers the tree clocks about 50 ps after that reference, then kept -0.7 to
# 5.0 ps at FF where every other input kept 19 ps or more. The flow times their hold 10 ps early.
set_input_delay {*}$::core -min -10 $::syn_in
utl::report "flow margins: [llength $::syn_in] weight inputs timed for hold 10 ps early"
