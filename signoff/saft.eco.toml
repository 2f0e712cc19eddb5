# Metal-only ECO: the RTL with the patches of eco/ applied to a copy (make eco-rtl)
design = "build/eco/design.json"

[frozen]
start = "build/flow/results/ihp-sg13g2/saft/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change is made in metal on spare cells of the base layers, whose cells, pins, outline and clock tree stay as they are, and it is routed on Metal1 to Metal4, so Via4 and the layers above keep the base layers' masks"
