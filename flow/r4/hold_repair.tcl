# setup and hold repaired apart
# Repaired together, the hold repair put its buffers for the macros' write data on the result's output, ahead of
# the repeater that the window sum shares, so that 9 of the 20 worst setup paths passed one (run R025). With 60 ps
# of setup slack to keep, it buffers the branch behind the fork that needs the delay.
if {[info commands repair_timing_together] eq {}} {
  rename repair_timing_helper repair_timing_together
}
proc repair_timing_helper {args} {
  repair_timing_together -setup {*}$args
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
}
