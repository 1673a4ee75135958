First synthesis of the full RTL
===============================

Run: ``make synth`` on the RTL of commit 65eb9ba (queue depth 16), slow corner with the
grade's derates. Report ``build/syn/reports/modules.txt``.

The plan expected about 10,300 flops and 8,700 um2 of cells (design review, finding 13).
Synthesis gave 48,405 cells, 14,796 flops and 7,936 um2 of cells::

    instance                    cells    flops  macros
    gen_way                     22743     6492      12
    u_umon                      15937     4391       1
    u_request                    2221     1150       0
    u_victim                     2039      275       0
    u_bus_we, u_bus_ew           1152      576       0   (each)
    total                       48405    14796      13

The cell area came in under the plan, the flops 4,500 over it. Each way slice keeps,
besides its four age entries, five fill-slot words for forwarding and the words held to
V2, and the monitor keeps the counter snapshot (1,536 flops) and a two-entry write-back
buffer of 256-bit words. None of these can be cut without losing function.

Decision: the outline is sized from this netlist at 53% utilization (391.5 x 261.4 um).
The request-queue depth went from 16 to 8 (commit 8f62b34), which came nearest the
planned 50,000 placed cells, and the planned size in the specification was corrected:

====================  ==========  ==========
Figure                Depth 16    Depth 8
====================  ==========  ==========
cells                 48,405      47,475
flops                 14,796      14,339
cell area, um2        7,936       7,690
====================  ==========  ==========
