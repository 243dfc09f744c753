===========================
ECO patches
===========================

A functional change to a released layout is kept here as patches to the
RTL, the model, the testbench and the cases, which make applies to a copy
under build/ while the released sources stay as they are. The folder holds
no patch between changes.

Revision 1 (the saturation flag) was released this way as 1.2, from commit
f25d64c, and has since been folded into the sources.
