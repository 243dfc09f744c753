===========================
ECO patches
===========================

A functional change to a released layout is kept here as patches to the
RTL, the model, the testbench and the cases, which make applies to a copy
under build/ while the released sources stay as they are.

Revision 1 (the saturation flag in STATUS) was released this way as 1.2,
from commit f25d64c, and has since been folded into the sources.

Revision 2 (the saturation flag in the packet header) is made this way on
the layout of release 1.3, in the metal layers alone. The patches are
listed below, and design.json describes the patched copy.

===============  ==========================================================
File             Content
===============  ==========================================================
``rtl.patch``    Header bit 16 and the ID's revision field
``model.patch``  The model's header and its tests, and one more flag case
``tb.patch``     Header flag and ID checks, and the runs of the change
``cases.patch``  Cases written again by the patched model
===============  ==========================================================
