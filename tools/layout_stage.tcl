# One layout stage under laypnr's --no-guess: the run ends on the checks
# that LAYOUT_CHECKS names for the stage, and stops at anything dropped or
# guessed on the way, such as a constraint that matches nothing.

check_run $::env(LAYOUT_CHECKS)
source $::env(LAYOUT_SCRIPT)
