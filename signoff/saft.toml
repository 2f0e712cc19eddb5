# Two layouts: the base layers with their spare cells (variant base) and the metal-only ECO on them
# (variant eco, run with -D variant=eco). Each variant's file adds its RTL and, for the ECO, the
# frozen layers.
include = ["signoff/saft.limits.toml", "signoff/saft.$variant.toml"]
name = "saft-$variant"

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/saft/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/saft/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/saft/$variant/6_final.gds"

# The kit's extra DRC rules are left out, as at a release. `make drc-extra` runs them on their own:
# on the release layout, run 09, all of them gave no marker, the deck of LU.c and LU.c1 taking
# 3 h 26 min (run records, Run 09).
[decks]
extra_rules = false

# Image banks, one per lane
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Even and odd record banks
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Warp tables
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Runs beyond the twelve of design.json, with the same testbench: an apply during an order flush, and a
# core reset inside a read answered from the ring node's buffer
[[extra_bench]]
top = "saft_tb"
files = ["tb/saft_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=flush_apply", "+test=ring_answer"]

# Scan flops and chains are added in the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for muxed scan flops after synthesis and stitched into eight chains after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop reset synchronizers in each clock that they reach; rst_n also enters ring_clk as data through the two-flop synchronizer u_core_state_ring, from which the ring node clears its request and read buffer, and the ring_clk reset synchronizer's asynchronously asserted output reaches only the status bits of a request header, whose value as it leaves decides what the node does with the rest of the packet"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so that the tester drives every flop's reset directly"

# Ring to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring/request"]
reason = "the ring's request level enters clk through the core's two-flop request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring/request_write", "u_ring/request_address", "u_ring/request_data"]
reason = "the access fields are held while request is high and are read only after the synchronized request"

# Core to ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_registers/acknowledge"]
reason = "the core's acknowledge level enters ring_clk through the node's two-flop acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers/acknowledge_data"]
reason = "the read value is held while acknowledge is high and is taken only after the synchronized acknowledge"
