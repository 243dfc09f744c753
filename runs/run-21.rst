Run 21: revision 2 from the sources, flow of release 1.3
========================================================

1 Purpose
---------

Revision 2 was folded into the sources (commit e9a9e53), so the block is laid
out again from rtl/ with the flow of release 1.3 unchanged. The run is the
start of the recovery's trials (specification, section 15.4): it shows what
the flow gives on the new netlist before any measure.

2 What was run
--------------

``make eco`` at commit a94be47, 8 threads, from synthesis to the ECO stage
(6 minutes), then the sign-off's power check alone
(``signoff run signoff/pomelo_psa.toml --only power``) on the workload.
Cells and hold buffers were counted in the final DEF, the standard-cell area
from the kit's LEF sizes (as the sign-off's placement check gives it), and
the hold buffers classed by the pin that each chain drives.

3 Results
---------

=============================  ============  ============
Figure                         Run 21        S16 (1.3)
=============================  ============  ============
Power, workload                198.1 mW      200.6 mW
Clock power                    19.47 mW      20.91 mW
Leakage                        2.44 mW       2.51 mW
Standard-cell area             16,585 um2    16,750 um2
Routed wire                    923,710 um    988,477 um
Global-route overflow          868           841
Hold buffers                   2,911         3,206
Tree cells                     1,833         2,025
SLVT share                     17.0%         24.1%
=============================  ============  ============

The hold buffers end at 1,501 D pins (922 ends, 603 buffers on the 148
digitizer port registers) and at 1,329 scan inputs (813 ends). Every
scan-input buffer lies on a shift link between two leaves. The tree has 1,035
leaf buffers, of which 591 drive 24 registers, and 677 gated roots, nearly
all ``BUFx24``, of which 622 drive eight flip-flops or fewer.

4 Not checked
-------------

No whole sign-off was run on this layout. The figures differ from S16's on a
new placement of a slightly changed netlist, so the run does not reproduce
release 1.3, and the targets are judged on the run of record alone.
