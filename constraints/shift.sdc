# Scan shift mode: both clocks at 25 MHz, chains in shift
set saft_mode shift
source constraints/saft.sdc
