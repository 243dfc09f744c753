===========================
ECO patches
===========================

A functional change to a released layout is kept here as patches to the
RTL, the model, the testbench and the cases, which make applies to a copy
under build/ while the released sources stay as they are. A file
``design.json`` beside the patches describes the patched copy, and the
change gets a sign-off configuration of its own with a frozen table.

The folder holds no change at present. Both earlier changes were made this
way and have since been folded into the sources.

========  ===========================================  =========  ==========
Revision  Change                                       Release    Commit
========  ===========================================  =========  ==========
1         Saturation flag in STATUS                    1.2        f25d64c
2         Saturation flag in the packet header         1.4        0c5ed4e
========  ===========================================  =========  ==========

Each release is built again from its commit, with its patches, stage
scripts and sign-off configuration as they stood there.
