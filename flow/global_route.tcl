# Hold margin of the repair after global routing
# On run 11 this step's fast-corner hold read up to 0.095 ns above the sign-off's on 99% of the
# endpoints it buffered. The routed repair in flow/eco.tcl takes the rest.
set ::env(HOLD_SLACK_MARGIN) 0.10
