# Functional mode: clk at 100 MHz, ring_clk at 25 MHz, scan off
set saft_mode func
source constraints/saft.sdc
