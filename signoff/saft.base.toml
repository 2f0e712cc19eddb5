# Base layers: the RTL of rtl/
design = "design.json"
