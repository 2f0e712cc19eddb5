Change scripts that the present layout no longer needs
======================================================

Nothing here is read by the Makefile, the flow or CI. Each folder holds the files of a change as they stood
in the commit where they ran.

| Folder | Change | Where it runs |
| --- | --- | --- |
| eco-release-1.2 | release 1.2's metal-only ECO: the first-contribution read on four spare `sg13g2_nor2b_1` (`first_read.tcl`, change script of the ECO stage `flow/spare_eco.tcl`) and the same change in RTL (`first_read.patch`, applied by `make eco-rtl` to a copy of rtl/) | as eco/first_read.tcl and eco/first_read.patch at commit `45fa6cb`, where `make signoff` builds release 1.2's base layers (run 11) and this ECO on them (run 12). Release 1.3 took the change into rtl/, so the patch no longer applies to the present RTL. |
