# First contributions skip the image bank read

# In each lane the read enable's register takes drain_read OR pick_valid through one sg13g2_or2_1.
# A spare sg13g2_nor2b_1 makes pick_valid AND NOT pick_first for the OR's pick_valid input, which
# is eco/first_read.patch in gates. pick_valid and pick_first are found at the D pins of the
# accept_valid and accept_first registers.
for {set lane 0} {$lane < 4} {incr lane} {
  set loop [format {u_lane\[%d\].u_unit/u_loop/} $lane]
  set enable [eco_inst "${loop}bank_read_enable\$_DFF_PN0_"]
  set valid [eco_root [eco_pin_net [eco_inst "${loop}accept_valid\$_DFF_PN0_"] D]]
  set first [eco_root [eco_pin_net [eco_inst "${loop}accept_first\$_DFF_P_"] D]]

  # The OR and its pick_valid pin
  set gate [eco_driver [eco_pin_net $enable D]]
  if {[[$gate getMaster] getName] ne "sg13g2_or2_1"} {
    error "spare_eco: lane $lane read enable is driven by a [[$gate getMaster] getName]"
  }
  set load ""
  foreach pin {A B} {
    if {[eco_root [eco_pin_net $gate $pin]] eq $valid} {
      set load [$gate findITerm $pin]
    }
  }
  if {$load eq ""} {
    error "spare_eco: lane $lane read enable OR does not take pick_valid"
  }

  eco_gate sg13g2_nor2b_1 [list A $first B_N [$load getNet]] $load
}
