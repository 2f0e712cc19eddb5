# Base layers: release 1.1's RTL
design = "design.json"
