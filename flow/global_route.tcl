# Hold margin of the repair after global routing
set ::env(HOLD_SLACK_MARGIN) 0.15
